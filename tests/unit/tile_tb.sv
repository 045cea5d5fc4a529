// Two chained tiles: configuration, run control, a short program, links and the result bus
module tile_tb #(
  parameter int ALU_PES = 3
);

  localparam int PERIOD = 32;
  localparam int PERIODS = 9;

  // Word kinds and operation codes
  localparam int KIND_NOP = 0;
  localparam int KIND_ALU_CTX = 1;
  localparam int KIND_RF = 3;
  localparam int KIND_COEF = 4;
  localparam int KIND_PERIOD = 5;
  localparam int KIND_TAGCFG = 6;
  localparam int KIND_START = 7;
  localparam int KIND_STOP = 8;
  localparam int KIND_CLRERR = 9;
  localparam int KIND_RESERVED = 12;

  localparam int OP_MAC = 1;
  localparam int OP_MOV = 13;

  localparam int SRC_RF = 1;
  localparam int SRC_FEED = 2;
  localparam int SRC_WEST = 3;
  localparam int SRC_EAST = 4;
  localparam int SRC_IMM = 6;

  localparam int DEST_RF = 1;
  localparam int DEST_EAST = 2;
  localparam int DEST_WEST = 3;
  localparam int DEST_RES = 4;
  localparam int DEST_SFU = 5;

  typedef struct {
    int start;
    int length;
    int op;
    int a_kind;
    int a_idx;
    int a_step;
    int b_kind;
    int b_idx;
    int b_step;
    int d_kind;
    int d_pe;
    int d_idx;
    int d_step;
    int psh;
    int osh;
    int clr;
    int imm;
  } context_t;

  typedef struct packed {
    logic [7:0]  tag;
    logic        word;
    logic [63:0] data;
  } result_t;

  // Clock and cycle count
  logic clk = 1'b0;
  int   cycle = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Tile 0 inputs
  logic         rst_n = 1'b0;
  logic         cfg_valid = 1'b0;
  logic [63:0]  cfg_data = '0;
  logic         feed_valid = 1'b0;
  logic [7:0]   feed_tag = '0;
  logic [175:0] feed_data = '0;

  // Feed strip register ahead of tile 1
  // Tile 1 takes its tag from the link, so its feed gets a valid bit that is
  // always set and an inverted tag, to show that neither is used.
  logic         strip_valid;
  logic [7:0]   strip_tag;
  logic [175:0] strip_data;

  always @(posedge clk) begin
    strip_valid <= 1'b1;
    strip_tag <= ~feed_tag;
    strip_data <= feed_data;
  end

  // Nets between and around the tiles
  logic         cfg_mid_valid;
  logic [63:0]  cfg_mid_data;
  logic         cfg_echo_valid;
  logic [63:0]  cfg_echo_data;
  logic         res_mid_valid;
  logic [7:0]   res_mid_tag;
  logic         res_mid_word;
  logic [63:0]  res_mid_data;
  logic         res_end_valid;
  logic [7:0]   res_end_tag;
  logic         res_end_word;
  logic [63:0]  res_end_data;
  logic         east_mid_valid;
  logic [7:0]   east_mid_tag;
  logic [31:0]  east_mid_data;
  logic         east_end_valid;
  logic [7:0]   east_end_tag;
  logic [31:0]  east_end_data;
  logic [31:0]  west_mid_data;
  logic [31:0]  west_end_data;
  logic [1:0]   scan_out0;
  logic [1:0]   scan_out1;
  logic [2:0]   err0;
  logic [2:0]   err1;

  phasmid_tile #(
    .ALU_PES(ALU_PES)
  ) t0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (2'b00),
    .scan_out       (scan_out0),
    .cfg_in_valid   (cfg_valid),
    .cfg_in_data    (cfg_data),
    .cfg_out_valid  (cfg_mid_valid),
    .cfg_out_data   (cfg_mid_data),
    .res_in_valid   (1'b0),
    .res_in_tag     (8'd0),
    .res_in_word    (1'b0),
    .res_in_data    (64'd0),
    .res_out_valid  (res_mid_valid),
    .res_out_tag    (res_mid_tag),
    .res_out_word   (res_mid_word),
    .res_out_data   (res_mid_data),
    .west_in_valid  (1'b0),
    .west_in_tag    (8'd0),
    .west_in_data   (32'd0),
    .east_out_valid (east_mid_valid),
    .east_out_tag   (east_mid_tag),
    .east_out_data  (east_mid_data),
    .east_in_data   (west_mid_data),
    .west_out_data  (west_end_data),
    .feed_valid     (feed_valid),
    .feed_tag       (feed_tag),
    .feed_data      (feed_data),
    .tile_err       (err0)
  );

  phasmid_tile #(
    .ALU_PES(ALU_PES)
  ) t1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (2'b00),
    .scan_out       (scan_out1),
    .cfg_in_valid   (cfg_mid_valid),
    .cfg_in_data    (cfg_mid_data),
    .cfg_out_valid  (cfg_echo_valid),
    .cfg_out_data   (cfg_echo_data),
    .res_in_valid   (res_mid_valid),
    .res_in_tag     (res_mid_tag),
    .res_in_word    (res_mid_word),
    .res_in_data    (res_mid_data),
    .res_out_valid  (res_end_valid),
    .res_out_tag    (res_end_tag),
    .res_out_word   (res_end_word),
    .res_out_data   (res_end_data),
    .west_in_valid  (east_mid_valid),
    .west_in_tag    (east_mid_tag),
    .west_in_data   (east_mid_data),
    .east_out_valid (east_end_valid),
    .east_out_tag   (east_end_tag),
    .east_out_data  (east_end_data),
    .east_in_data   (32'd0),
    .west_out_data  (west_mid_data),
    .feed_valid     (strip_valid),
    .feed_tag       (strip_tag),
    .feed_data      (strip_data),
    .tile_err       (err1)
  );

  // Check counting
  int passed = 0;
  int failed = 0;
  int words_seen = 0;
  bit break_expectation = 1'b0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endfunction

  // Number helpers
  function automatic logic [15:0] rsh_sat16(input longint value, input int amount);
    longint rounded;
    if (amount == 0) begin
      rounded = value;
    end else if (value >= 0) begin
      rounded = (value + (64'sd1 <<< (amount - 1))) >>> amount;
    end else begin
      rounded = -((-value + (64'sd1 <<< (amount - 1))) >>> amount);
    end
    if (rounded > 32767) begin
      return 16'h7fff;
    end else if (rounded < -32768) begin
      return 16'h8000;
    end
    return 16'(rounded);
  endfunction

  function automatic logic [15:0] imm16(input int imm);
    logic [9:0] field;
    field = 10'(imm);
    return {{6{field[9]}}, field};
  endfunction

  // Configuration words
  function automatic logic [63:0] cfg_word(input bit all, input int hops, input int kind, input int pe,
                                           input int index, input bit half, input logic [47:0] data);
    logic [63:0] word;
    word = '0;
    word[63] = all;
    word[62:60] = 3'(hops);
    word[59:56] = 4'(kind);
    word[55:54] = 2'(pe);
    word[53:51] = 3'(index);
    word[50] = half;
    word[47:0] = data;
    return word;
  endfunction

  function automatic logic [63:0] encode(input context_t ctx);
    logic [63:0] bits;
    bits = '0;
    bits[0] = 1'b1;
    bits[6:1] = 6'(ctx.start);
    bits[10:7] = 4'(ctx.length - 1);
    bits[14:11] = 4'(ctx.op);
    bits[17:15] = 3'(ctx.a_kind);
    bits[21:18] = 4'(ctx.a_idx);
    bits[23:22] = 2'(ctx.a_step);
    bits[26:24] = 3'(ctx.b_kind);
    bits[30:27] = 4'(ctx.b_idx);
    bits[32:31] = 2'(ctx.b_step);
    bits[35:33] = 3'(ctx.d_kind);
    bits[37:36] = 2'(ctx.d_pe);
    bits[40:38] = 3'(ctx.d_idx);
    bits[42:41] = 2'(ctx.d_step);
    bits[45:43] = 3'(ctx.psh);
    bits[50:46] = 5'(ctx.osh);
    bits[51] = 1'(ctx.clr);
    bits[63:54] = 10'(ctx.imm);
    return bits;
  endfunction

  function automatic context_t mov(input int start, input int length, input int a_kind, input int a_idx,
                                   input int a_step, input int d_kind, input int d_idx, input int d_step,
                                   input int imm);
    context_t ctx;
    ctx = '{default: 0};
    ctx.start = start;
    ctx.length = length;
    ctx.op = OP_MOV;
    ctx.a_kind = a_kind;
    ctx.a_idx = a_idx;
    ctx.a_step = a_step;
    ctx.d_kind = d_kind;
    ctx.d_idx = d_idx;
    ctx.d_step = d_step;
    ctx.imm = imm;
    return ctx;
  endfunction

  // Drivers, always at the falling edge
  task automatic at_cycle(input int target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  task automatic drive_cfg(input logic [63:0] word);
    cfg_valid = 1'b1;
    cfg_data = word;
  endtask

  task automatic idle_cfg();
    cfg_valid = 1'b0;
    cfg_data = '0;
  endtask

  task automatic send(input logic [63:0] word);
    @(negedge clk);
    drive_cfg(word);
    @(negedge clk);
    idle_cfg();
  endtask

  task automatic load_context(input int hops, input int pe, input int index, input context_t ctx);
    logic [63:0] bits;
    bits = encode(ctx);
    send(cfg_word(1'b0, hops, KIND_ALU_CTX, pe, index, 1'b0, {16'd0, bits[31:0]}));
    send(cfg_word(1'b0, hops, KIND_ALU_CTX, pe, index, 1'b1, {16'd0, bits[63:32]}));
  endtask

  // Feed and expectation tables
  logic [175:0] feed_word [PERIODS][PERIOD];
  bit           period_valid [PERIODS];
  logic [7:0]   period_tag [PERIODS];
  int           base [PERIODS];
  logic [184:0] feed_at [int];
  result_t      expected0 [int];
  result_t      expected1 [int];

  function automatic logic [15:0] lane(input int n, input int s, input int k);
    return feed_word[n][s][16*k +: 16];
  endfunction

  always @(negedge clk) begin
    if (feed_at.exists(cycle)) begin
      {feed_valid, feed_tag, feed_data} = feed_at[cycle];
    end else begin
      feed_valid = 1'b0;
      feed_tag = '0;
      feed_data = '0;
    end
  end

  // Result bus monitors
  // Every valid word must be expected in exactly its cycle, and every
  // expected word must appear.
  task automatic watch(input int tile, input logic valid, input result_t seen, ref result_t expected [int]);
    if (valid) begin
      if (expected.exists(cycle)) begin
        words_seen++;
        check(seen == expected[cycle],
              $sformatf("tile %0d result word %h, expected %h", tile, seen, expected[cycle]));
        expected.delete(cycle);
      end else begin
        check(1'b0, $sformatf("tile %0d unexpected result word %h", tile, seen));
      end
    end else if (expected.exists(cycle)) begin
      check(1'b0, $sformatf("tile %0d missing result word %h", tile, expected[cycle]));
      expected.delete(cycle);
    end
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      watch(0, res_mid_valid, '{res_mid_tag, res_mid_word, res_mid_data}, expected0);
      watch(1, res_end_valid, '{res_end_tag, res_end_word, res_end_data}, expected1);
    end
  end

  // Program
  // Tile 0 moves feed lanes into result word 0, accumulates a dot product into
  // word 1 and sends feed lane 8 east. Tile 1 sends feed lane 9 west, which
  // tile 0 stages as another word, and stages the eastbound value under the
  // tag it took from the link.
  localparam int IMM_LANE1 = 'h123;
  localparam int IMM_LANE2 = -5;
  localparam int IMM_LANE3 = 'h1ff;
  localparam int IMM_OPA = 'h155;
  localparam int IMM_EAST_PE0 = -'h122;
  localparam int IMM_EAST_PE1 = 'h111;
  localparam int IMM_RF = -'h133;
  localparam int IMM_COLLIDE = -'h1ab;
  localparam logic [15:0] CFG_RF_VALUE = 16'h4444;

  // With two PEs the work of PE 2 moves to PE 1 (and PE 0 for the operand A
  // write), into slots and contexts that those PEs leave free.
  localparam int THIRD = (ALU_PES > 2) ? 2 : 1;
  localparam int OPA_PE = (ALU_PES > 2) ? 2 : 0;
  localparam int OPA_CTX = (ALU_PES > 2) ? 0 : 4;

  task automatic load_program_a();
    context_t ctx;

    // tile 0
    load_context(0, 0, 0, mov(1, 4, SRC_FEED, 0, 1, DEST_RES, 0, 1, 0));
    load_context(0, 0, 1, mov(12, 1, SRC_FEED, 8, 0, DEST_EAST, 0, 0, 0));
    ctx = '{default: 0};
    ctx.start = 5;
    ctx.length = 4;
    ctx.op = OP_MAC;
    ctx.a_kind = SRC_FEED;
    ctx.a_idx = 0;
    ctx.a_step = 1;
    ctx.b_kind = SRC_FEED;
    ctx.b_idx = 4;
    ctx.b_step = 1;
    ctx.d_kind = DEST_RES;
    ctx.d_idx = 4;
    ctx.osh = 15;
    ctx.clr = 1;
    load_context(0, 1, 0, ctx);
    load_context(0, 1, 1, mov(20, 1, SRC_FEED, 10, 0, DEST_SFU, 1, 0, 0));
    load_context(0, THIRD, 3, mov(9, 1, SRC_IMM, 0, 0, DEST_RES, 5, 0, IMM_LANE1));
    load_context(0, THIRD, 4, mov(10, 1, SRC_IMM, 0, 0, DEST_RES, 6, 0, IMM_LANE2));
    load_context(0, THIRD, 5, mov(11, 1, SRC_IMM, 0, 0, DEST_RES, 7, 0, IMM_LANE3));
    load_context(0, THIRD, 6, mov(12, 4, SRC_EAST, 1, 0, DEST_RES, 0, 1, 0));
    load_context(0, OPA_PE, OPA_CTX, mov(20, 1, SRC_IMM, 0, 0, DEST_SFU, 0, 0, IMM_OPA));

    // tile 1
    load_context(1, 0, 0, mov(17, 4, SRC_WEST, 0, 0, DEST_RES, 0, 1, 0));
    load_context(1, THIRD, 1, mov(5, 1, SRC_FEED, 9, 0, DEST_WEST, 1, 0, 0));
  endtask

  task automatic load_program_b();
    context_t ctx;
    load_context(0, 0, 2, mov(24, 1, SRC_IMM, 0, 0, DEST_EAST, 1, 0, IMM_EAST_PE0));
    load_context(0, 1, 2, mov(24, 1, SRC_IMM, 0, 0, DEST_EAST, 1, 0, IMM_EAST_PE1));
    ctx = mov(2, 1, SRC_IMM, 0, 0, DEST_RF, 2, 0, IMM_RF);
    ctx.d_pe = 0;
    load_context(0, THIRD, 7, ctx);
    load_context(0, 0, 3, mov(14, 2, SRC_RF, 2, 1, DEST_SFU, 0, 0, 0));
    load_context(1, 1, 0, mov(4, 1, SRC_IMM, 0, 0, DEST_RES, 3, 0, IMM_COLLIDE));
  endtask

  // Expected words of one period
  logic [15:0] east_lane0_before;
  logic [15:0] west_lane1_before;

  task automatic expect_period(input int n);
    longint  sum;
    result_t word;
    int      delay;

    if (period_valid[n]) begin
      delay = break_expectation ? 1 : 0;

      word.tag = period_tag[n];
      word.word = 1'b0;
      word.data = {lane(n, 4, 3), lane(n, 3, 2), lane(n, 2, 1), lane(n, 1, 0)};
      expected0[base[n] + 11 + delay] = word;
      expected1[base[n] + 12] = word;

      sum = 0;
      for (int k = 0; k < 4; k++) begin
        sum += longint'($signed(lane(n, 5 + k, k))) * longint'($signed(lane(n, 5 + k, 4 + k)));
      end
      word.word = 1'b1;
      word.data = {imm16(IMM_LANE3), imm16(IMM_LANE2), imm16(IMM_LANE1), rsh_sat16(sum, 15)};
      expected0[base[n] + 18] = word;
      expected1[base[n] + 19] = word;

      word.word = 1'b0;
      word.data = {lane(n, 5, 9), lane(n, 5, 9), lane(n, 5, 9), west_lane1_before};
      expected0[base[n] + 22] = word;
      expected1[base[n] + 23] = word;

      word.data = {lane(n, 12, 8), lane(n, 12, 8), lane(n, 12, 8), east_lane0_before};
      expected1[base[n] + 28] = word;
    end
    east_lane0_before = lane(n, 12, 8);
    west_lane1_before = lane(n, 5, 9);
  endtask

  // One run from START to STOP
  // The feed pins carry slot s in the cycle before tile 0 is in slot s.
  task automatic run(input int first, input int count, input bit second_run);
    int start_cycle;
    int n;
    int s;
    int last;

    @(negedge clk);
    start_cycle = cycle;
    for (int i = 0; i < count; i++) begin
      n = first + i;
      base[n] = start_cycle + 2 + i * PERIOD;
      for (int j = 0; j < PERIOD; j++) begin
        feed_at[base[n] + j - 1] = {period_valid[n], period_tag[n], feed_word[n][j]};
      end
      expect_period(n);
    end
    last = first + count - 1;

    drive_cfg(cfg_word(1'b1, 0, KIND_START, 0, 0, 1'b0, '0));
    @(negedge clk);
    idle_cfg();
    check(!t0.running, "tile 0 running with START in its bus register");
    @(negedge clk);
    check(t0.running && t0.slot == 0, "tile 0 not in slot 0 after START");
    check(!t1.running, "tile 1 running a cycle early");
    @(negedge clk);
    check(t1.running && t1.slot == 0, "tile 1 not in slot 0 a cycle after tile 0");

    for (int c = base[first] + 1; c < base[last] + PERIOD + 2; c++) begin
      at_cycle(c);
      n = first + (c - base[first]) / PERIOD;
      s = (c - base[first]) % PERIOD;
      if (n > last) begin
        n = last;
        s = s + PERIOD;
      end

      // run state and slots
      if (s < PERIOD) begin
        check(t0.running && t0.slot == 6'(s), $sformatf("tile 0 slot %0d, expected %0d", t0.slot, s));
      end else begin
        check(!t0.running, "tile 0 still running after STOP");
      end
      if (s >= 1 && s <= PERIOD) begin
        check(t1.running && t1.slot == 6'(s - 1), $sformatf("tile 1 slot %0d, expected %0d", t1.slot, s - 1));
      end else if (s > PERIOD) begin
        check(!t1.running, "tile 1 still running after STOP");
      end

      // eastbound valid and tag follow the tag register, whose valid bit
      // the STOP word that ended the previous run has cleared
      if (s == 1) begin
        check(east_mid_valid == (n > first && period_valid[n - 1])
              && (!east_mid_valid || east_mid_tag == period_tag[n - 1]), "tile 0 eastbound tag changed early");
      end
      if (s == 6) begin
        check(east_end_valid == (n > first && period_valid[n - 1])
              && (!east_end_valid || east_end_tag == period_tag[n - 1]), "tile 1 eastbound tag changed early");
      end
      if (s == 2) begin
        check(east_mid_valid == period_valid[n] && (!period_valid[n] || east_mid_tag == period_tag[n]),
              "tile 0 eastbound tag");
      end
      if (s == 7) begin
        check(east_end_valid == period_valid[n] && (!period_valid[n] || east_end_tag == period_tag[n]),
              "tile 1 eastbound tag from the link");
      end

      // SFU operand writes
      if (s == 25) begin
        check(t0.opa_we && t0.opa_data == imm16(IMM_OPA), "tile 0 SFU operand A write");
        check(t0.opb_we && t0.opb_data == lane(n, 20, 10), "tile 0 SFU operand B write");
      end else if (s == 19 && second_run) begin
        check(t0.opa_we && t0.opa_data == (n == first ? 16'd0 : imm16(IMM_RF)),
              $sformatf("tile 0 register 2 read back through operand A: %h", t0.opa_data));
      end else if (s == 20 && second_run) begin
        check(t0.opa_we && t0.opa_data == CFG_RF_VALUE,
              $sformatf("tile 0 register 3 read back through operand A: %h", t0.opa_data));
      end else if (s < PERIOD) begin
        check(!t0.opa_we && !t0.opb_we, "tile 0 stray SFU operand write");
      end

      idle_cfg();
      if (!second_run) begin
        // writes while running
        if (n == first + 1 && s == 3) begin
          drive_cfg(cfg_word(1'b0, 1, KIND_ALU_CTX, 0, 6, 1'b0, 48'h1));
        end
        if (n == first + 1 && s == 5) begin
          check(t1.u_config.write_refused && t1.ctx_we == '0, "tile 1 context write while running");
          check(!t0.u_config.write_refused && err0 == 3'b000, "tile 0 refused a word for tile 1");
          drive_cfg(cfg_word(1'b1, 0, KIND_PERIOD, 0, 0, 1'b0, 48'd9));
        end
        if (n == first + 1 && s == 7) begin
          drive_cfg(cfg_word(1'b0, 1, KIND_RF, 1, 2, 1'b0, 48'h0abc));
        end
        if (n == first + 1 && s == 9) begin
          check(t1.rf_we[1] && t1.rf_index[1] == 3'd2 && t1.rf_data[1] == 16'h0abc,
                "tile 1 RF word while running");
          check(err0 == 3'b100 && err1 == 3'b100, "write-while-running bits");
        end
        if (n == first + 1 && s == 11) begin
          check(t0.period == 6'(PERIOD - 1) && t1.period == 6'(PERIOD - 1), "period changed while running");
          drive_cfg(cfg_word(1'b1, 0, KIND_CLRERR, 0, 0, 1'b0, '0));
        end
        if (n == first + 1 && s == 15) begin
          check(err0 == 3'b000 && err1 == 3'b000, "errors left after CLRERR");
        end
      end else begin
        // a configuration RF word meets a PE write to the same port
        if (n == first && s == 6) begin
          drive_cfg(cfg_word(1'b0, 0, KIND_RF, 0, 3, 1'b0, {32'd0, CFG_RF_VALUE}));
        end
        if (n == first && s == 7) begin
          check(t0.rf_we[0] && t0.rf_index[0] == 3'd3 && t0.rf_data[0] == CFG_RF_VALUE,
                "configuration RF word against a PE write");
        end
        if (n == first && s == 12) begin
          check(err0 == 3'b000, "error bit from a configuration RF word");
        end

        // tile 1 stages a word into the slot of tile 0's word 0
        if (n == first && s == 13) begin
          check(err1 == {2'b00, period_valid[n]}, "collision bit in tile 1");
        end

        // two PEs write one link lane
        if (s == 30) begin
          check(east_mid_data[31:16] == imm16(IMM_EAST_PE0), "lowest PE wins the link lane");
        end
        if (n == first && s == 31) begin
          check(err0 == 3'b010, "slot-conflict bit on two link writes");
        end
      end

      // STOP is in the bus register of tile 0 in its last slot
      if (n == last && s == PERIOD - 2) begin
        drive_cfg(cfg_word(1'b1, 0, KIND_STOP, 0, 0, 1'b0, '0));
      end
    end
    idle_cfg();
  endtask

  // Sequence
  initial begin
    logic [63:0] word;
    logic [63:0] echo;

    if ($test$plusargs("break_expectation")) begin
      break_expectation = 1'b1;
    end

    for (int n = 0; n < PERIODS; n++) begin
      period_valid[n] = (n != 2) && (n != 6);
      period_tag[n] = 8'(16 * n + 5);
      for (int s = 0; s < PERIOD; s++) begin
        for (int k = 0; k < 11; k++) begin
          feed_word[n][s][16*k +: 16] = 16'($urandom_range(0, 32767) - 16384);
        end
      end
    end

    // reset
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check(!cfg_mid_valid && !res_mid_valid && !east_mid_valid && err0 == 3'b000 && scan_out0 == 2'b00,
          "tile 0 outputs after reset");
    check(!t0.running && t0.period == 6'd7, "tile 0 stopped with the least period after reset");

    // hop field: one hop reaches tile 1 only
    word = cfg_word(1'b0, 1, KIND_PERIOD, 0, 0, 1'b0, 48'd20);
    @(negedge clk);
    drive_cfg(word);
    @(negedge clk);
    idle_cfg();
    echo = word;
    echo[62:60] = 3'd0;
    check(cfg_mid_valid && cfg_mid_data == echo, "tile 0 passes the word with one hop less");
    @(negedge clk);
    echo[62:60] = 3'd7;
    check(cfg_echo_valid && cfg_echo_data == echo, "tile 1 passes the word with the hop count wrapped");
    @(negedge clk);
    check(t0.period == 6'd7 && t1.period == 6'd20, "word with one hop taken by tile 1 alone");

    send(cfg_word(1'b0, 0, KIND_PERIOD, 0, 0, 1'b0, 48'd12));
    @(negedge clk);
    check(t0.period == 6'd12 && t1.period == 6'd20, "word with no hop taken by tile 0 alone");
    send(cfg_word(1'b0, 0, KIND_PERIOD, 0, 0, 1'b0, 48'd3));
    @(negedge clk);
    check(t0.period == 6'd7, "period under 7 taken as 7");
    send(cfg_word(1'b1, 5, KIND_PERIOD, 0, 0, 1'b0, 48'(PERIOD - 1)));
    send(cfg_word(1'b1, 0, KIND_NOP, 0, 0, 1'b0, 48'd5));
    send(cfg_word(1'b1, 0, KIND_RESERVED, 0, 0, 1'b0, 48'd5));
    @(negedge clk);
    check(t0.period == 6'(PERIOD - 1) && t1.period == 6'(PERIOD - 1), "broadcast period");

    // coefficient writes past entry 47 are dropped
    @(negedge clk);
    drive_cfg(cfg_word(1'b1, 0, KIND_COEF, 0, 0, 1'b0, {26'd0, 6'd47, 16'h1234}));
    @(negedge clk);
    drive_cfg(cfg_word(1'b1, 0, KIND_COEF, 0, 0, 1'b0, {26'd0, 6'd50, 16'h1234}));
    check(t0.coef_we && t0.coef_index == 6'd47 && t0.coef_data == 16'h1234, "coefficient write");
    @(negedge clk);
    idle_cfg();
    check(!t0.coef_we, "coefficient entry 50 written");

    // register writes for a PE past the last one are dropped
    @(negedge clk);
    drive_cfg(cfg_word(1'b0, 0, KIND_RF, 3, 1, 1'b0, 48'h5555));
    @(negedge clk);
    idle_cfg();
    check(t0.rf_we == '0, "RF word for PE 3 written");

    // tag settings and program
    send(cfg_word(1'b0, 0, KIND_TAGCFG, 0, 0, 1'b0, 48'h000));
    send(cfg_word(1'b0, 1, KIND_TAGCFG, 0, 0, 1'b0, 48'h104));
    load_program_a();
    repeat (2) @(negedge clk);
    check(t1.tag_slot == 6'd4 && t1.tag_src && t0.tag_slot == 6'd0 && !t0.tag_src, "tag settings");
    check(err0 == 3'b000 && err1 == 3'b000, "errors while configuring");

    east_lane0_before = '0;
    west_lane1_before = '0;
    run(0, 5, 1'b0);
    repeat (4) @(negedge clk);
    check(err0 == 3'b000 && err1 == 3'b000, "errors after the first run");

    load_program_b();
    repeat (4) @(negedge clk);
    run(5, 4, 1'b1);
    repeat (4) @(negedge clk);
    check(err0 == 3'b010, "tile 0 errors after the second run");
    check(err1 == 3'b001, "tile 1 errors after the second run");

    // reset while running
    send(cfg_word(1'b1, 0, KIND_START, 0, 0, 1'b0, '0));
    repeat (5) @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check(!t0.running && !t1.running && err0 == 3'b000 && err1 == 3'b000, "state after a reset while running");
    check(!res_end_valid && !east_end_valid && !cfg_echo_valid, "tile 1 outputs after a reset while running");

    repeat (4) @(negedge clk);
    check(expected0.size() == 0 && expected1.size() == 0, "result words never seen");
    $display("%0d result words matched", words_seen);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tile_tb failed");
    end
    $finish;
  end

endmodule
