// The output streamer reads closed rows in order and sends them through an
// output register with one holding register behind it. A read is started only
// while at most one of the two registers and the read in flight is taken, so
// out_ready never reaches the SRAM. Block boundaries come from the count of
// the oldest block not yet read, words that never arrived are sent as zero,
// and each row is freed once sent.
module out_rd (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         test_mode,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_first,
  output logic         out_last,

  input  logic [8:0]   close_pointer,
  input  logic [6:0]   stream_count,
  output logic         block_read,
  input  logic         write_busy,
  output logic         read_enable,
  output logic [7:0]   read_row,
  input  logic [127:0] read_data,
  input  logic [1:0]   read_mask,
  output logic         row_sent
);

  logic [8:0]   read_pointer;
  logic [6:0]   rows_left;
  logic         block_start;
  logic         block_end;

  logic         pending;
  logic         pending_first;
  logic         pending_last;
  logic [1:0]   pending_mask;
  logic [127:0] landed_data;

  logic         main_valid;
  logic         hold_valid;
  logic [127:0] hold_data;
  logic         hold_first;
  logic         hold_last;

  logic         room;
  logic         sent;
  logic         main_free;
  logic         hold_clock;
  logic         main_clock;

  // read request
  assign room = !(main_valid && hold_valid) && !(pending && (main_valid || hold_valid));
  assign read_enable = read_pointer != close_pointer && !write_busy && room;
  assign read_row = read_pointer[7:0];

  // block boundaries, from the count of the oldest block not yet read
  assign block_start = rows_left == 7'd0;
  assign block_end = block_start ? stream_count == 7'd1 : rows_left == 7'd1;
  assign block_read = read_enable && block_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      rows_left <= '0;
      pending <= 1'b0;
      pending_first <= 1'b0;
      pending_last <= 1'b0;
      pending_mask <= '0;
    end else begin
      pending <= read_enable;
      if (read_enable) begin
        read_pointer <= read_pointer + 9'd1;
        rows_left <= block_end ? 7'd0 : (block_start ? stream_count : rows_left) - 7'd1;
        pending_first <= block_start;
        pending_last <= block_end;
        pending_mask <= read_mask;
      end
    end
  end

  // zero for missing words
  assign landed_data[63:0] = pending_mask[0] ? read_data[63:0] : 64'd0;
  assign landed_data[127:64] = pending_mask[1] ? read_data[127:64] : 64'd0;

  // output and holding registers
  // Both sit behind clock gates. The holding register takes every row that
  // lands, which is safe because no read is started while it is full,
  // so out_ready reaches only the output register's gate and the two valid
  // flops.
  assign out_valid = main_valid && !port_rst;
  assign sent = out_valid && out_ready;
  assign main_free = !main_valid || sent;

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      main_valid <= !main_free || hold_valid || pending;
      hold_valid <= !main_free && (hold_valid || pending);
    end
  end

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (pending || rst),
    .test_enable (test_mode),
    .gclk        (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    if (rst) begin
      hold_data <= '0;
      hold_first <= 1'b0;
      hold_last <= 1'b0;
    end else begin
      hold_data <= landed_data;
      hold_first <= pending_first;
      hold_last <= pending_last;
    end
  end

  clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_free || rst),
    .test_enable (test_mode),
    .gclk        (main_clock)
  );

  always_ff @(posedge main_clock) begin
    if (rst) begin
      out_data <= '0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else if (hold_valid) begin
      out_data <= hold_data;
      out_first <= hold_first;
      out_last <= hold_last;
    end else begin
      out_data <= landed_data;
      out_first <= pending_first;
      out_last <= pending_last;
    end
  end

  // free the row
  always_ff @(posedge clk) begin
    if (rst) begin
      row_sent <= 1'b0;
    end else begin
      row_sent <= sent;
    end
  end

endmodule
