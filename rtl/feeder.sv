// The feeder reads a full input bank one subcarrier at a time into two sets
// of staging registers and presents the feed word of table entry s in slot s.
// One set is presented for a whole period while the other is filled, and the
// sets change at the period boundary, so subcarriers follow each other with
// no gap, also across blocks. The slot counter is that of tile 0 two cycles
// ahead, because the word goes through the strip register and the tile's own
// feed register before tile 0 uses it.
module feeder (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,

  input  logic             run_feed,
  input  logic             start_pulse,
  input  logic [5:0]       period_m1,
  input  logic             ft_we,
  input  logic [5:0]       ft_index,
  input  logic [1:0]       ft_row,

  input  logic [1:0]       bank_full,
  input  logic [1:0][6:0]  header_count,
  input  logic [1:0][15:0] header_noise,
  output logic [1:0]       bank_done,

  output logic             read_enable,
  output logic             read_bank,
  output logic [8:0]       read_word,
  input  logic [127:0]     read_data,

  input  logic [8:0]       rows_free,
  input  logic             queue_full,
  input  logic [7:0]       reserve_row,
  output logic             reserve,
  output logic [6:0]       reserve_count,
  output logic             block_fed,
  output logic             busy,

  output logic             feed_valid,
  output logic [7:0]       feed_tag,
  output logic [175:0]     feed_data
);

  logic [63:0][1:0] feed_table;

  logic [5:0]       slot_q;
  logic [5:0]       slot_after;
  logic [5:0]       slot_next;
  logic             period_end;
  logic             turn;
  logic [1:0]       row_q;

  logic             running;
  logic             block_active;
  logic             bank_select;
  logic [6:0]       subcarriers_left;
  logic [8:0]       word_address;
  logic [2:0]       word_index;
  logic [7:0]       next_tag;
  logic             fill_select;
  logic             block_was_active;
  logic             room;
  logic             start_block;
  logic             last_word;

  logic             first_word;

  logic             land_valid;
  logic             land_set;
  logic [2:0]       land_word;

  logic [1:0][4:0][127:0] set_word;
  logic [1:0][15:0]       set_noise;
  logic [1:0][7:0]        set_tag;
  logic [1:0]             set_ends_block;
  logic [1:0]             set_busy;
  logic [1:0]             set_ready;

  logic             present_valid;
  logic             present_select;
  logic             next_present;

  // feed table
  always_ff @(posedge clk) begin
    if (rst) begin
      feed_table <= '0;
    end else if (ft_we) begin
      feed_table[ft_index] <= ft_row;
    end
  end

  // slot counter
  // start_pulse names slot 0 in its own cycle, and that period never carries
  // a subcarrier, so the row looked up a cycle early serves every slot. The
  // lookup does not wait for start_pulse, which only picks entry 1 at the end.
  assign period_end = !start_pulse && slot_q == period_m1;
  assign slot_after = slot_q == period_m1 ? 6'd0 : slot_q + 6'd1;
  assign slot_next = start_pulse ? 6'd1 : slot_after;
  assign turn = period_end || start_pulse;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_q <= '0;
      row_q <= '0;
    end else begin
      slot_q <= slot_next;
      row_q <= start_pulse ? feed_table[1] : feed_table[slot_after];
    end
  end

  // run state
  // The feeder runs from the first start_pulse until run_feed falls and the
  // last block has left, so no block is fed ahead of the tiles' START word.
  assign busy = block_active || reserve || |set_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else begin
      running <= start_pulse || (running && (run_feed || busy));
    end
  end

  // block start
  // The room check is registered, so it waits a cycle after a block ends
  // for bank_select to name the next bank.
  always_ff @(posedge clk) begin
    if (rst) begin
      block_was_active <= 1'b0;
      room <= 1'b0;
    end else begin
      block_was_active <= block_active;
      room <= bank_full[bank_select]
           && !queue_full
           && 9'(header_count[bank_select]) <= rows_free;
    end
  end

  assign start_block = !block_active
                    && !block_was_active
                    && !reserve
                    && running
                    && run_feed
                    && room;

  // bank reads, five words a subcarrier
  assign read_enable = block_active && (word_index != 3'd0 || !set_busy[fill_select]);
  assign read_bank = bank_select;
  assign read_word = word_address;
  assign last_word = word_index == 3'd4;
  assign first_word = read_enable && word_index == 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_active <= 1'b0;
      bank_select <= 1'b0;
      subcarriers_left <= '0;
      word_address <= '0;
      word_index <= '0;
      next_tag <= '0;
      fill_select <= 1'b0;
      reserve <= 1'b0;
      reserve_count <= '0;
      bank_done <= '0;
    end else begin
      reserve <= start_block;
      bank_done <= '0;

      if (start_block) begin
        block_active <= 1'b1;
        reserve_count <= header_count[bank_select];
        subcarriers_left <= header_count[bank_select];
        word_address <= '0;
        word_index <= '0;
        next_tag <= reserve_row;
      end

      if (read_enable) begin
        word_address <= word_address + 9'd1;
        word_index <= last_word ? 3'd0 : word_index + 3'd1;
        if (last_word) begin
          fill_select <= !fill_select;
          next_tag <= next_tag + 8'd1;
          subcarriers_left <= subcarriers_left - 7'd1;
          if (subcarriers_left == 7'd1) begin
            block_active <= 1'b0;
            bank_select <= !bank_select;
            bank_done[bank_select] <= 1'b1;
          end
        end
      end
    end
  end

  // read landing
  always_ff @(posedge clk) begin
    if (rst) begin
      land_valid <= 1'b0;
      land_set <= 1'b0;
      land_word <= '0;
    end else begin
      land_valid <= read_enable;
      land_set <= fill_select;
      land_word <= word_index;
    end
  end

  // staging registers
  // Each word and each set's tag and noise sit behind their own clock gate,
  // since they are loaded once a subcarrier and held for a whole period.
  for (genvar set = 0; set < 2; set++) begin : g_set
    logic        meta_clock;
    logic [15:0] noise;
    logic [7:0]  tag;
    logic        ends_block;

    clock_gate u_meta_gate (
      .clk         (clk),
      .enable      ((first_word && fill_select == set) || rst),
      .test_enable (test_mode),
      .gclk        (meta_clock)
    );

    always_ff @(posedge meta_clock) begin
      if (rst) begin
        noise <= '0;
        tag <= '0;
        ends_block <= 1'b0;
      end else begin
        noise <= header_noise[bank_select];
        tag <= next_tag;
        ends_block <= subcarriers_left == 7'd1;
      end
    end

    assign set_noise[set] = noise;
    assign set_tag[set] = tag;
    assign set_ends_block[set] = ends_block;

    for (genvar word = 0; word < 5; word++) begin : g_word
      logic         word_clock;
      logic [127:0] value;

      clock_gate u_gate (
        .clk         (clk),
        .enable      ((land_valid && land_set == set && land_word == word) || rst),
        .test_enable (test_mode),
        .gclk        (word_clock)
      );

      always_ff @(posedge word_clock) begin
        if (rst) begin
          value <= '0;
        end else begin
          value <= read_data;
        end
      end

      assign set_word[set][word] = value;
    end
  end

  // set state and presentation
  always_ff @(posedge clk) begin
    if (rst) begin
      set_busy <= '0;
      set_ready <= '0;
      present_valid <= 1'b0;
      present_select <= 1'b0;
      next_present <= 1'b0;
      block_fed <= 1'b0;
    end else begin
      block_fed <= 1'b0;

      if (first_word) begin
        set_busy[fill_select] <= 1'b1;
      end
      if (land_valid && land_word == 3'd4) begin
        set_ready[land_set] <= 1'b1;
      end

      // A start_pulse while a subcarrier is shown cuts it short, and the
      // period that it opens carries no subcarrier.
      if (turn) begin
        if (present_valid) begin
          set_busy[present_select] <= 1'b0;
          set_ready[present_select] <= 1'b0;
          block_fed <= set_ends_block[present_select];
        end
        if (!start_pulse && set_ready[next_present]) begin
          present_valid <= 1'b1;
          present_select <= next_present;
          next_present <= !next_present;
        end else begin
          present_valid <= 1'b0;
        end
      end
    end
  end

  // feed word
  assign feed_valid = present_valid && !start_pulse;
  assign feed_tag = set_tag[present_select];
  assign feed_data[127:0] = set_word[present_select][row_q];
  assign feed_data[159:128] = set_word[present_select][4][{row_q, 5'd0} +: 32];
  assign feed_data[175:160] = set_noise[present_select];

endmodule
