// Stream side alone, with a fixed-latency stand-in for the tile array.
`timescale 1ns / 1ps

module stream_tb;

  localparam int TILES = 8;
  localparam int LATENCY = 40;

  typedef struct packed {
    logic [127:0] data;
    logic         first;
    logic         last;
  } word_t;

  typedef struct packed {
    logic [127:0] data;
    logic         first;
    logic         last;
    logic         either;
  } row_t;

  typedef struct packed {
    longint       due;
    logic [7:0]   tag;
    logic         word;
    logic [63:0]  data;
    logic         final_word;
  } result_t;

  logic clk = 1'b0;
  always #1 clk = !clk;

  logic rst;
  logic port_rst;

  // host side
  logic        run_feed;
  logic        start_pulse;
  logic [5:0]  period_m1;
  logic        ft_we;
  logic [5:0]  ft_index;
  logic [1:0]  ft_row;
  logic [15:0] window;
  logic        array_idle;
  logic        err_input;
  logic        err_collect;

  // streams
  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic         in_first;
  logic         in_last;
  logic         out_valid;
  logic         out_ready;
  logic [127:0] out_data;
  logic         out_first;
  logic         out_last;

  // between the units
  logic [1:0]       bank_full;
  logic [1:0][6:0]  header_count;
  logic [1:0][15:0] header_noise;
  logic [1:0]       bank_done;
  logic             input_read_enable;
  logic             input_read_bank;
  logic [8:0]       input_read_word;
  logic [127:0]     input_read_data;
  logic [8:0]       rows_free;
  logic             queue_full;
  logic [7:0]       reserve_row;
  logic             reserve;
  logic [6:0]       reserve_count;
  logic             block_fed;
  logic             feeder_busy;
  logic             feed_valid;
  logic [7:0]       feed_tag;
  logic [175:0]     feed_data;
  logic [TILES-1:0]        tile_valid;
  logic [TILES-1:0][7:0]   tile_tag;
  logic [TILES-1:0][175:0] tile_data;
  logic             res_valid;
  logic [7:0]       res_tag;
  logic             res_word;
  logic [63:0]      res_data;
  logic [8:0]       close_pointer;
  logic             write_busy;
  logic             output_read_enable;
  logic [7:0]       output_read_row;
  logic [127:0]     output_read_data;
  logic [1:0]       output_read_mask;
  logic [6:0]       stream_count;
  logic             block_read;
  logic             row_sent;

  in_wr u_in_wr (
    .clk          (clk),
    .rst          (rst),
    .port_rst     (port_rst),
    .test_mode    (1'b0),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .in_first     (in_first),
    .in_last      (in_last),
    .bank_full    (bank_full),
    .header_count (header_count),
    .header_noise (header_noise),
    .bank_done    (bank_done),
    .read_enable  (input_read_enable),
    .read_bank    (input_read_bank),
    .read_word    (input_read_word),
    .read_data    (input_read_data),
    .err_input    (err_input)
  );

  feeder u_feeder (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (1'b0),
    .run_feed      (run_feed),
    .start_pulse   (start_pulse),
    .period_m1     (period_m1),
    .ft_we         (ft_we),
    .ft_index      (ft_index),
    .ft_row        (ft_row),
    .bank_full     (bank_full),
    .header_count  (header_count),
    .header_noise  (header_noise),
    .bank_done     (bank_done),
    .read_enable   (input_read_enable),
    .read_bank     (input_read_bank),
    .read_word     (input_read_word),
    .read_data     (input_read_data),
    .rows_free     (rows_free),
    .queue_full    (queue_full),
    .reserve_row   (reserve_row),
    .reserve       (reserve),
    .reserve_count (reserve_count),
    .block_fed     (block_fed),
    .busy          (feeder_busy),
    .feed_valid    (feed_valid),
    .feed_tag      (feed_tag),
    .feed_data     (feed_data)
  );

  feed_strip #(.TILES(TILES)) u_feed_strip (
    .clk        (clk),
    .rst        (rst),
    .feed_valid (feed_valid),
    .feed_tag   (feed_tag),
    .feed_data  (feed_data),
    .tile_valid (tile_valid),
    .tile_tag   (tile_tag),
    .tile_data  (tile_data)
  );

  collector u_collector (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (1'b0),
    .res_valid     (res_valid),
    .res_tag       (res_tag),
    .res_word      (res_word),
    .res_data      (res_data),
    .reserve       (reserve),
    .reserve_count (reserve_count),
    .reserve_row   (reserve_row),
    .rows_free     (rows_free),
    .queue_full    (queue_full),
    .block_fed     (block_fed),
    .window        (window),
    .feeder_busy   (feeder_busy),
    .close_pointer (close_pointer),
    .stream_count  (stream_count),
    .block_read    (block_read),
    .write_busy    (write_busy),
    .read_enable   (output_read_enable),
    .read_row      (output_read_row),
    .read_data     (output_read_data),
    .read_mask     (output_read_mask),
    .row_sent      (row_sent),
    .array_idle    (array_idle),
    .err_collect   (err_collect)
  );

  out_rd u_out_rd (
    .clk           (clk),
    .rst           (rst),
    .port_rst      (port_rst),
    .test_mode     (1'b0),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_first     (out_first),
    .out_last      (out_last),
    .close_pointer (close_pointer),
    .stream_count  (stream_count),
    .block_read    (block_read),
    .write_busy    (write_busy),
    .read_enable   (output_read_enable),
    .read_row      (output_read_row),
    .read_data     (output_read_data),
    .read_mask     (output_read_mask),
    .row_sent      (row_sent)
  );

  // scoreboard state
  word_t   input_queue[$];
  row_t    expected[$];
  result_t results[$];
  result_t strays[$];

  longint  cycle = 0;
  int      errors = 0;
  int      good_subcarriers = 0;
  int      expected_err_input = 0;
  int      expected_err_collect = 0;
  int      seen_err_input = 0;
  int      seen_err_collect = 0;
  int      sink_mode = 0;
  int      gap_mode = 0;
  int      conflicts = 0;
  bit      break_expect = 0;

  bit      drop_word1[int];
  bit      duplicate_word0[int];
  bit      late_word1[int];
  int      edge_word1[int];
  int      zero_rows = 0;
  bit      stray_word0[int];

  logic [1:0] table_model[64];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // result words of one subcarrier, as the stand-in computes them
  function automatic logic [127:0] result_of(input logic [3:0][127:0] h, input logic [127:0] y,
                                             input logic [15:0] noise);
    logic [63:0] word0;
    logic [63:0] word1;
    word0 = h[0][63:0] ^ h[1][127:64] ^ y[63:0] ^ {noise, 48'd0};
    word1 = h[2][63:0] ^ h[3][127:64] ^ y[127:64] ^ {48'd0, noise} ^ {h[0][127:120], 56'd0};
    return {word1, word0};
  endfunction

  // block builders
  function automatic logic [127:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic logic [127:0] header_word(input int count, input logic [15:0] noise);
    logic [127:0] word;
    word = random_word();
    word[31:16] = noise;
    word[15:8] = 8'd0;
    word[7:0] = 8'(count);
    return word;
  endfunction

  task automatic push_word(input logic [127:0] data, input logic first, input logic last);
    word_t word;
    word.data = data;
    word.first = first;
    word.last = last;
    input_queue.push_back(word);
  endtask

  task automatic good_block(input int count);
    logic [15:0] noise;
    logic [3:0][127:0] h;
    logic [127:0] y;
    row_t row;
    noise = 16'($urandom_range(16, 16383));
    push_word(header_word(count, noise), 1'b1, 1'b0);
    for (int sub = 0; sub < count; sub++) begin
      for (int r = 0; r < 4; r++) begin
        h[r] = random_word();
        push_word(h[r], 1'b0, 1'b0);
      end
      y = random_word();
      push_word(y, 1'b0, sub == count - 1);
      row.data = result_of(h, y, noise);
      if (drop_word1.exists(good_subcarriers) || late_word1.exists(good_subcarriers)) begin
        row.data[127:64] = 64'd0;
      end
      row.either = edge_word1.exists(good_subcarriers);
      row.first = sub == 0;
      row.last = sub == count - 1;
      expected.push_back(row);
      good_subcarriers++;
    end
  endtask

  // a block whose framing is bad: words are data words after a header
  task automatic bad_block(input int count, input int words, input bit last_at_end);
    push_word(header_word(count, 16'h0100), 1'b1, 1'b0);
    for (int index = 1; index <= words; index++) begin
      push_word(random_word(), 1'b0, last_at_end && index == words);
    end
    expected_err_input++;
  endtask

  // input driver
  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      void'(input_queue.pop_front());
    end
    if (in_valid && !in_ready) begin
      in_valid <= 1'b1;
    end else if (input_queue.size() > 0 && (gap_mode == 0 || $urandom_range(0, 3) != 0)) begin
      in_valid <= 1'b1;
      in_data <= input_queue[0].data;
      in_first <= input_queue[0].first;
      in_last <= input_queue[0].last;
    end else begin
      in_valid <= 1'b0;
    end
  end

  // stream protocol: a word is held while it waits
  logic         last_in_wait;
  logic [127:0] last_in_data;
  always @(posedge clk) begin
    last_in_wait <= in_valid && !in_ready;
    last_in_data <= in_data;
    if (last_in_wait && (!in_valid || in_data != last_in_data)) begin
      fail("input word changed while waiting");
    end
  end

  // sink
  always @(posedge clk) begin
    case (sink_mode)
      0: out_ready <= 1'b1;
      1: out_ready <= (cycle % 32) == 31;
      default: out_ready <= $urandom_range(0, 1) == 1;
    endcase
  end

  // output checker
  longint block_times[$];
  int     block_sizes[$];
  int     rows_in_block = 0;
  always @(posedge clk) begin
    if (out_valid && out_ready) begin
      if (expected.size() == 0) begin
        fail("output row with none expected");
      end else begin
        if (expected[0].either && out_data[127:64] === 64'd0
            && out_data[63:0] === expected[0].data[63:0]) begin
          zero_rows++;
        end else if (out_data !== expected[0].data || out_first !== expected[0].first
            || out_last !== expected[0].last) begin
          fail($sformatf("row %h first %b last %b, expected %h first %b last %b",
                         out_data, out_first, out_last, expected[0].data,
                         expected[0].first, expected[0].last));
        end
        void'(expected.pop_front());
      end
      if (out_first) begin
        block_times.push_back(cycle);
        rows_in_block = 0;
      end
      rows_in_block++;
      if (out_last) begin
        block_sizes.push_back(rows_in_block);
      end
    end
  end

  // no transfer while the ports are closed
  always @(posedge clk) begin
    if (port_rst && (in_ready || out_valid)) begin
      fail("port open during reset");
    end
  end

  // error pulses
  always @(posedge clk) begin
    if (err_input) begin
      seen_err_input++;
    end
    if (err_collect) begin
      seen_err_collect++;
    end
  end

  // streamer held off by a collector write
  always @(posedge clk) begin
    if (u_out_rd.read_pointer != close_pointer && u_out_rd.room && write_busy) begin
      conflicts++;
    end
  end

  // feed strip: tile k sees tile 0's word k cycles later
  logic [TILES-1:0][184:0] strip_history;
  always @(posedge clk) begin
    if (rst) begin
      strip_history <= '0;
    end else begin
      strip_history <= {strip_history[TILES-2:0], {tile_valid[0], tile_tag[0], tile_data[0]}};
      for (int tile = 1; tile < TILES; tile++) begin
        if ({tile_valid[tile], tile_tag[tile], tile_data[tile]} !== strip_history[tile-1]) begin
          fail($sformatf("tile %0d feed differs from tile 0 delayed", tile));
        end
      end
    end
  end

  // stand-in array: tile 0's feed register and slot counter
  logic         start_seen = 1'b0;
  bit           tile_running = 0;
  int           tile_slot = 0;
  logic         feed0_valid = 1'b0;
  logic [7:0]   feed0_tag;
  logic [175:0] feed0_data;
  always @(posedge clk) begin
    feed0_valid <= tile_valid[0];
    feed0_tag <= tile_tag[0];
    feed0_data <= tile_data[0];
    start_seen <= start_pulse;
    if (start_seen) begin
      tile_slot <= 0;
      tile_running <= 1;
    end else if (tile_running) begin
      tile_slot <= (tile_slot == int'(period_m1)) ? 0 : tile_slot + 1;
    end
  end

  // out-of-order words, kept sorted by due cycle
  task automatic push_stray(input result_t entry);
    int index = 0;
    while (index < strays.size() && strays[index].due <= entry.due) begin
      index++;
    end
    strays.insert(index, entry);
  endtask

  // stand-in array: one subcarrier per period, two result words after LATENCY
  logic [3:0][127:0] seen_h;
  logic [3:0][31:0]  seen_y;
  logic [3:0]        seen_rows;
  logic [15:0]       seen_noise;
  logic              period_valid;
  logic [7:0]        period_tag;
  int                fed_subcarriers = 0;
  bit                in_flight[256];
  longint            period_starts[$];
  bit                period_valids[$];
  always @(posedge clk) begin
    if (!rst && !tile_running && feed0_valid === 1'b1) begin
      fail("feed word before the START word");
    end
  end

  always @(posedge clk) begin
    automatic int slot = tile_slot;
    automatic int row;
    automatic logic [127:0] result;
    automatic result_t entry;
    if (tile_running) begin
      row = int'(table_model[slot]);
      if (slot == 0) begin
        period_valid = feed0_valid;
        period_tag = feed0_tag;
        seen_rows = '0;
        period_starts.push_back(cycle);
        period_valids.push_back(feed0_valid);
      end else if (feed0_valid !== period_valid || (period_valid && feed0_tag !== period_tag)) begin
        fail($sformatf("valid or tag changed within a period at slot %0d", slot));
      end
      if (feed0_valid) begin
        if (seen_rows[row] && (seen_h[row] !== feed0_data[127:0] || seen_y[row] !== feed0_data[159:128])) begin
          fail("one row fed twice with different data");
        end
        seen_h[row] = feed0_data[127:0];
        seen_y[row] = feed0_data[159:128];
        seen_rows[row] = 1'b1;
        seen_noise = feed0_data[175:160];
      end
      if (slot == int'(period_m1) && period_valid) begin
        if (seen_rows != 4'hf) begin
          fail("feed table does not cover all rows");
        end
        if (in_flight[period_tag]) begin
          fail($sformatf("tag %0d fed while still in flight", period_tag));
        end
        result = result_of(seen_h, seen_y, seen_noise);
        entry.due = cycle + longint'(LATENCY);
        entry.tag = period_tag;
        entry.word = 1'b0;
        entry.data = result[63:0];
        entry.final_word = drop_word1.exists(fed_subcarriers) || late_word1.exists(fed_subcarriers)
                           || edge_word1.exists(fed_subcarriers);
        results.push_back(entry);
        if (edge_word1.exists(fed_subcarriers)) begin
          // near the end of the window: accepted, or refused and counted twice
          entry.due = cycle + int'(window) + edge_word1[fed_subcarriers];
          entry.word = 1'b1;
          entry.data = result[127:64];
          entry.final_word = 1'b0;
          push_stray(entry);
        end else if (late_word1.exists(fed_subcarriers)) begin
          // arrives while the block's window has run out and its rows are scanned
          entry.due = cycle + 11 * (int'(period_m1) + 1) + int'(window) + 8;
          entry.word = 1'b1;
          entry.data = result[127:64];
          entry.final_word = 1'b0;
          push_stray(entry);
          expected_err_collect += 2;
        end else if (!drop_word1.exists(fed_subcarriers)) begin
          entry.due++;
          entry.word = 1'b1;
          entry.data = result[127:64];
          entry.final_word = !duplicate_word0.exists(fed_subcarriers);
          results.push_back(entry);
        end else begin
          expected_err_collect++;
        end
        if (duplicate_word0.exists(fed_subcarriers)) begin
          entry.due++;
          entry.word = 1'b0;
          entry.data = ~result[63:0];
          entry.final_word = 1'b1;
          results.push_back(entry);
          expected_err_collect++;
        end
        if (stray_word0.exists(fed_subcarriers)) begin
          entry.due = cycle + 3000;
          entry.word = 1'b0;
          entry.data = 64'hdead;
          entry.final_word = 1'b0;
          push_stray(entry);
          expected_err_collect++;
        end
        in_flight[period_tag] = 1'b1;
        fed_subcarriers++;
      end
    end
  end

  // stand-in array: result bus into the collector
  always @(posedge clk) begin
    res_valid <= 1'b0;
    if (results.size() > 0 && results[0].due <= cycle) begin
      res_valid <= 1'b1;
      res_tag <= results[0].tag;
      res_word <= results[0].word;
      res_data <= results[0].data;
      if (results[0].final_word) begin
        in_flight[results[0].tag] = 1'b0;
      end
      void'(results.pop_front());
    end else if (strays.size() > 0 && strays[0].due <= cycle) begin
      res_valid <= 1'b1;
      res_tag <= strays[0].tag;
      res_word <= strays[0].word;
      res_data <= strays[0].data;
      void'(strays.pop_front());
    end
  end

  // host side
  task automatic write_table(input int period, input int pattern);
    for (int slot = 0; slot < 64; slot++) begin
      @(posedge clk);
      ft_we <= 1'b1;
      ft_index <= 6'(slot);
      ft_row <= pattern == 0 ? 2'((slot * 3 + 1) % 4) : 2'(3 - slot % 4);
      table_model[slot] = pattern == 0 ? 2'((slot * 3 + 1) % 4) : 2'(3 - slot % 4);
    end
    @(posedge clk);
    ft_we <= 1'b0;
    period_m1 <= 6'(period - 1);
  endtask

  task automatic start_array();
    @(posedge clk);
    start_pulse <= 1'b1;
    @(posedge clk);
    start_pulse <= 1'b0;
    run_feed <= 1'b1;
  endtask

  task automatic drain(input string phase);
    longint limit;
    limit = cycle + 200000;
    while ((expected.size() > 0 || input_queue.size() > 0 || in_valid || !array_idle
            || results.size() > 0) && cycle < limit) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (cycle >= limit) begin
      fail($sformatf("%s did not drain: %0d rows outstanding", phase, expected.size()));
    end
  endtask

  // cycles between the first rows of successive blocks, per subcarrier
  task automatic report_rate(input string phase, input int first_block);
    real rate;
    int  subcarriers = 0;
    for (int block = first_block; block < block_times.size() - 1; block++) begin
      subcarriers += block_sizes[block];
    end
    rate = real'(block_times[block_times.size() - 1] - block_times[first_block]) / real'(subcarriers);
    $display("FIGURE cycles_per_subcarrier %0.2f (%s)", rate, phase);
  endtask

  // bubbles between the first and last subcarrier fed since period index first_period
  function automatic int bubbles_since(input int first_period);
    int first_valid = -1;
    int last_valid = -1;
    int count = 0;
    for (int index = first_period; index < period_valids.size(); index++) begin
      if (period_valids[index]) begin
        if (first_valid < 0) begin
          first_valid = index;
        end
        last_valid = index;
      end
    end
    for (int index = first_valid; index <= last_valid && first_valid >= 0; index++) begin
      count += int'(!period_valids[index]);
    end
    return count;
  endfunction

  initial begin
    int first_block;
    int first_period;
    int bubbles;

    break_expect = $test$plusargs("break_expect");
    rst = 1'b1;
    port_rst = 1'b1;
    run_feed = 1'b0;
    start_pulse = 1'b0;
    period_m1 = 6'd31;
    ft_we = 1'b0;
    ft_index = '0;
    ft_row = '0;
    window = 16'd200;
    in_valid = 1'b0;
    in_data = '0;
    in_first = 1'b0;
    in_last = 1'b0;
    res_valid = 1'b0;
    res_tag = '0;
    res_word = 1'b0;
    res_data = '0;
    out_ready = 1'b0;

    repeat (30) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    port_rst <= 1'b0;

    write_table(32, 0);
    start_array();

    // back-to-back blocks at P = 32
    push_word(random_word(), 1'b0, 1'b0);
    first_block = 0;
    first_period = period_valids.size();
    for (int block = 0; block < 6; block++) begin
      good_block(12);
    end
    if (break_expect) begin
      expected[5].data[0] = !expected[5].data[0];
    end
    drain("back-to-back");
    bubbles = bubbles_since(first_period);
    $display("back-to-back: %0d bubbles between subcarriers", bubbles);
    if (bubbles != 0) begin
      fail("bubbles between back-to-back blocks");
    end
    report_rate("back-to-back, P = 32", first_block);

    // framing errors, each followed by a good block
    bad_block(0, 3, 1);
    good_block(2);
    bad_block(97, 6, 1);
    good_block(3);
    bad_block(3, 10, 1);
    good_block(1);
    bad_block(2, 12, 1);
    good_block(2);
    bad_block(1, 5, 1);
    input_queue[input_queue.size() - 6].last = 1'b1;
    good_block(2);
    bad_block(4, 7, 0);
    good_block(4);
    gap_mode = 1;
    drain("framing");
    gap_mode = 0;
    if (seen_err_input != expected_err_input) begin
      fail($sformatf("%0d input framing errors, expected %0d", seen_err_input, expected_err_input));
    end

    // blocks of one subcarrier back to back
    first_period = period_valids.size();
    for (int block = 0; block < 24; block++) begin
      good_block(1);
    end
    drain("one-subcarrier blocks");
    $display("one-subcarrier blocks at P = 32: %0d bubbles", bubbles_since(first_period));

    // slow sink
    sink_mode = 1;
    first_block = block_times.size();
    for (int block = 0; block < 6; block++) begin
      good_block(12);
    end
    drain("slow sink");
    report_rate("slow sink, P = 32", first_block);

    // random sink
    sink_mode = 2;
    for (int block = 0; block < 5; block++) begin
      good_block(1 + block * 7);
    end
    drain("random sink");
    sink_mode = 0;

    // a missing, a late, a duplicate and a stray result word, on reused rows
    drop_word1[good_subcarriers + 12 + 3] = 1;
    late_word1[good_subcarriers + 24] = 1;
    duplicate_word0[good_subcarriers + 36 + 5] = 1;
    stray_word0[good_subcarriers + 2] = 1;
    for (int block = 0; block < 5; block++) begin
      good_block(12);
    end
    drain("result faults");
    repeat (3200) @(posedge clk);

    // a result word in each cycle around the end of the window, one block at
    // a time: a word that is sent was not counted, and a refused one was
    begin
      int errors_before;
      int zeros_before;
      int refused;
      refused = 0;
      for (int offset = -6; offset <= 10; offset++) begin
        errors_before = seen_err_collect;
        zeros_before = zero_rows;
        edge_word1[good_subcarriers] = offset;
        good_block(1);
        drain("window edge");
        if (zero_rows != zeros_before) begin
          refused++;
          expected_err_collect += seen_err_collect - errors_before;
          if (seen_err_collect == errors_before) begin
            fail($sformatf("window edge %0d: word refused without an error", offset));
          end
        end else if (seen_err_collect != errors_before) begin
          fail($sformatf("window edge %0d: word sent and counted as an error", offset));
        end
      end
      $display("window edge: %0d of 17 late words refused", refused);
    end

    // stop, then run again at P = 8 with another feed table
    run_feed <= 1'b0;
    repeat (50) @(posedge clk);
    write_table(8, 1);
    start_array();
    first_period = period_valids.size();
    first_block = block_times.size();
    for (int block = 0; block < 6; block++) begin
      good_block(5);
    end
    drain("P = 8");
    bubbles = bubbles_since(first_period);
    $display("P = 8: %0d bubbles between subcarriers", bubbles);
    if (bubbles != 0) begin
      fail("bubbles between back-to-back blocks at P = 8");
    end
    report_rate("back-to-back, P = 8", first_block);
    first_period = period_valids.size();
    for (int block = 0; block < 24; block++) begin
      good_block(1);
    end
    drain("P = 8, one-subcarrier blocks");
    $display("one-subcarrier blocks at P = 8: %0d bubbles", bubbles_since(first_period));

    // reset in mid-traffic with rows waiting at the output, then run again,
    // with run_feed raised well ahead of the START word
    sink_mode = 1;
    for (int block = 0; block < 4; block++) begin
      good_block(12);
    end
    repeat (1500) @(posedge clk);
    port_rst <= 1'b1;
    @(posedge clk);
    rst <= 1'b1;
    repeat (24) @(posedge clk);
    input_queue.delete();
    expected.delete();
    results.delete();
    strays.delete();
    in_flight = '{default: 1'b0};
    tile_running = 0;
    sink_mode = 0;
    rst <= 1'b0;
    @(posedge clk);
    port_rst <= 1'b0;
    write_table(16, 0);
    first_block = block_times.size();
    for (int block = 0; block < 4; block++) begin
      good_block(6);
    end
    repeat (300) @(posedge clk);
    start_array();
    drain("after reset");
    if (block_times.size() - first_block != 4) begin
      fail("blocks after reset do not start with out_first");
    end

    if (seen_err_collect != expected_err_collect) begin
      fail($sformatf("%0d collector errors, expected %0d", seen_err_collect, expected_err_collect));
    end
    if (conflicts == 0) begin
      fail("no collector write met a streamer read");
    end
    $display("collector writes that held the streamer: %0d", conflicts);
    $display("input errors %0d, collector errors %0d, subcarriers fed %0d",
             seen_err_input, seen_err_collect, fed_subcarriers);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
