// The collector writes each result word from tile 7 into the output buffer
// at row tag, keeps an arrival bit per word and row, and closes blocks in
// the order they were reserved. Rows from close_pointer up to the reserve
// pointer are open, and a word outside them or already seen is dropped and
// counted. A scan pointer walks over complete rows, so a block is complete
// when the scan passes its end. When the window runs out first, the scan
// steps over the remaining rows, noting that a word was missing, and words
// for that block are refused from then on, so the arrival bits that the
// streamer uses as its zero mask agree with the error.
module collector #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  input  logic         res_valid,
  input  logic [7:0]   res_tag,
  input  logic         res_word,
  input  logic [63:0]  res_data,

  input  logic         reserve,
  input  logic [6:0]   reserve_count,
  output logic [7:0]   reserve_row,
  output logic [8:0]   rows_free,
  output logic         queue_full,
  input  logic         block_fed,
  input  logic [15:0]  window,
  input  logic         feeder_busy,

  output logic [8:0]   close_pointer,
  output logic [6:0]   stream_count,
  input  logic         block_read,
  output logic         write_busy,
  input  logic         read_enable,
  input  logic [7:0]   read_row,
  output logic [127:0] read_data,
  output logic [1:0]   read_mask,
  input  logic         row_sent,

  output logic         array_idle,
  output logic         err_collect
);

  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  logic         result_valid;
  logic [7:0]   result_tag;
  logic         result_word;
  logic [63:0]  result_data;

  logic         write_valid;
  logic [7:0]   write_tag;
  logic         write_word;
  logic [63:0]  write_data;

  // Row pointers carry a wrap bit, so 256 reserved rows differ from none.
  logic [8:0]   reserve_pointer;
  logic [8:0]   scan_pointer;
  logic [8:0]   free_pointer;

  logic [255:0] arrived0;
  logic [255:0] arrived1;

  // A block has a queue entry from its reservation until its last row is
  // read. Entries from queue_head to queue_tail are open.
  logic [QUEUE_DEPTH-1:0][6:0]  queue_count;
  logic [QUEUE_DEPTH-1:0][16:0] queue_deadline;
  logic [QUEUE_DEPTH-1:0]       queue_fed;
  logic [QUEUE_BITS:0]          queue_tail;
  logic [QUEUE_BITS:0]          fed_index;
  logic [QUEUE_BITS:0]          queue_head;
  logic [QUEUE_BITS:0]          stream_index;
  logic [QUEUE_BITS:0]          queue_used;

  logic [16:0]  now;
  logic [16:0]  deadline;
  logic signed [16:0] late_by;
  logic         head_open;
  logic [6:0]   head_count;
  logic         head_fed;
  logic [8:0]   head_end;
  logic         complete;
  logic         expired;
  logic         settle;
  logic         expiring;
  logic         missing;
  logic         close;

  logic [7:0]   offset;
  logic [8:0]   open_rows;
  logic         in_open;
  logic         in_head;
  logic         seen;
  logic         accept;
  logic         stray;

  logic         scan_row_done;
  logic         scan_stepped;
  logic         expiring_settled;
  logic         scan_step;
  logic [7:0]   free_row;

  // result register
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_tag <= '0;
      result_word <= 1'b0;
      result_data <= '0;
    end else begin
      result_valid <= res_valid;
      result_tag <= res_tag;
      result_word <= res_word;
      result_data <= res_data;
    end
  end

  // head block
  assign head_open = queue_head != queue_tail;
  assign head_count = queue_count[queue_head[QUEUE_BITS-1:0]];
  assign head_fed = head_open && queue_fed[queue_head[QUEUE_BITS-1:0]];
  assign late_by = $signed(now - queue_deadline[queue_head[QUEUE_BITS-1:0]]);

  // complete, expired and head_end are registered, so they describe the
  // head of the cycle before. A close is therefore followed by one settle
  // cycle in which the new head is neither closed nor expired.
  always_ff @(posedge clk) begin
    if (rst) begin
      complete <= 1'b0;
      expired <= 1'b0;
      head_end <= '0;
      settle <= 1'b0;
    end else begin
      complete <= scan_pointer - close_pointer >= 9'(head_count);
      expired <= head_fed && late_by >= 0;
      head_end <= close_pointer + 9'(head_count);
      settle <= close;
    end
  end

  assign close = head_fed && complete && !settle;

  // accept or drop
  assign offset = result_tag - close_pointer[7:0];
  assign open_rows = reserve_pointer - close_pointer;
  assign in_open = 9'(offset) < open_rows;
  assign in_head = offset < 8'(head_count);
  assign seen = result_word ? arrived1[result_tag] : arrived0[result_tag];
  assign accept = result_valid && in_open && !seen && !(expiring && in_head);
  assign stray = result_valid && !accept;

  // scan
  // The arrival bits of the scanned row are registered, so the scan steps at
  // most every other cycle, after its lookup has caught up. It steps over a
  // missing word only once expiring has been set for a cycle, because the
  // last word accepted before then is seen by the lookup only a cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_row_done <= 1'b0;
      scan_stepped <= 1'b0;
      expiring_settled <= 1'b0;
    end else begin
      scan_row_done <= arrived0[scan_pointer[7:0]] && arrived1[scan_pointer[7:0]];
      scan_stepped <= scan_step;
      expiring_settled <= expiring;
    end
  end

  assign scan_step = !scan_stepped
                  && scan_pointer != reserve_pointer
                  && (scan_row_done
                      || (expiring && expiring_settled && scan_pointer != head_end));

  assign free_row = free_pointer[7:0];

  // SRAM write stage
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_tag <= '0;
      write_word <= 1'b0;
      write_data <= '0;
    end else begin
      write_valid <= accept;
      write_tag <= result_tag;
      write_word <= result_word;
      write_data <= result_data;
    end
  end

  assign write_busy = write_valid;

  // arrival bits
  always_ff @(posedge clk) begin
    if (rst) begin
      arrived0 <= '0;
      arrived1 <= '0;
    end else begin
      if (accept && !result_word) begin
        arrived0[result_tag] <= 1'b1;
      end
      if (accept && result_word) begin
        arrived1[result_tag] <= 1'b1;
      end
      if (row_sent) begin
        arrived0[free_row] <= 1'b0;
        arrived1[free_row] <= 1'b0;
      end
    end
  end

  // row pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      reserve_pointer <= '0;
      close_pointer <= '0;
      scan_pointer <= '0;
      free_pointer <= '0;
      rows_free <= 9'd256;
    end else begin
      if (reserve) begin
        reserve_pointer <= reserve_pointer + 9'(reserve_count);
      end
      if (close) begin
        close_pointer <= close_pointer + 9'(head_count);
      end
      if (scan_step) begin
        scan_pointer <= scan_pointer + 9'd1;
      end
      if (row_sent) begin
        free_pointer <= free_pointer + 9'd1;
      end
      rows_free <= rows_free - (reserve ? 9'(reserve_count) : 9'd0) + 9'(row_sent);
    end
  end

  // block queue
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_deadline <= '0;
      queue_fed <= '0;
      queue_tail <= '0;
      fed_index <= '0;
      queue_head <= '0;
      stream_index <= '0;
    end else begin
      if (reserve) begin
        queue_count[queue_tail[QUEUE_BITS-1:0]] <= reserve_count;
        queue_fed[queue_tail[QUEUE_BITS-1:0]] <= 1'b0;
        queue_tail <= queue_tail + 1'b1;
      end
      if (block_fed) begin
        queue_fed[fed_index[QUEUE_BITS-1:0]] <= 1'b1;
        queue_deadline[fed_index[QUEUE_BITS-1:0]] <= deadline;
        fed_index <= fed_index + 1'b1;
      end
      if (close) begin
        queue_head <= queue_head + 1'b1;
      end
      if (block_read) begin
        stream_index <= stream_index + 1'b1;
      end
    end
  end

  assign queue_used = queue_tail - stream_index;
  assign queue_full = queue_used == (QUEUE_BITS+1)'(QUEUE_DEPTH);
  assign stream_count = queue_count[stream_index[QUEUE_BITS-1:0]];

  // window
  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
      deadline <= '0;
      expiring <= 1'b0;
      missing <= 1'b0;
    end else begin
      now <= now + 17'd1;
      deadline <= now + 17'(window) + 17'd1;
      if (close) begin
        expiring <= 1'b0;
        missing <= 1'b0;
      end else begin
        if (expired && !settle) begin
          expiring <= 1'b1;
        end
        if (scan_step && !scan_row_done) begin
          missing <= 1'b1;
        end
      end
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (rst) begin
      err_collect <= 1'b0;
      array_idle <= 1'b1;
    end else begin
      err_collect <= stray || (close && missing);
      array_idle <= !feeder_busy && !head_open;
    end
  end

  assign reserve_row = reserve_pointer[7:0];

  // output buffer, word 0 and word 1 of each row
  // The streamer starts no read while write_busy is high.
  sram_256x64 u_word0 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        ((write_valid && !write_word) || read_enable),
    .we        (write_valid),
    .addr      (write_valid ? write_tag : read_row),
    .wdata     (write_data),
    .rdata     (read_data[63:0])
  );

  sram_256x64 u_word1 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        ((write_valid && write_word) || read_enable),
    .we        (write_valid),
    .addr      (write_valid ? write_tag : read_row),
    .wdata     (write_data),
    .rdata     (read_data[127:64])
  );

  assign read_mask = {arrived1[read_row], arrived0[read_row]};

endmodule
