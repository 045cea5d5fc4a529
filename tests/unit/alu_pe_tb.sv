// Unit testbench of alu_pe against its own reference

module alu_pe_tb;

  localparam int OWN_PE = 1;
  localparam int RANDOM_PROGRAMS = 400;

  logic         clk = 1'b0;
  logic         rst;
  logic         test_mode;
  logic         ctx_we;
  logic [2:0]   ctx_index;
  logic         ctx_half;
  logic [31:0]  ctx_data;
  logic         run_next;
  logic [5:0]   slot_next;
  logic [175:0] feed_data;
  logic [31:0]  west_data;
  logic [31:0]  east_data;
  logic [15:0]  sfu_result;
  logic         rf_we;
  logic [2:0]   rf_index;
  logic [15:0]  rf_data;
  logic         wb_valid;
  logic [2:0]   wb_kind;
  logic [1:0]   wb_pe;
  logic [2:0]   wb_index;
  logic [15:0]  wb_data;
  logic         conflict;

  always #5 clk = ~clk;

  alu_pe dut (.*);

  // Reference state

  typedef struct packed {
    logic        valid;
    logic [2:0]  kind;
    logic [1:0]  pe;
    logic [2:0]  index;
    logic [15:0] data;
  } writeback_t;

  logic [63:0] model_context [8];
  logic [15:0] model_rf [8];
  longint      model_acc;
  writeback_t  expected [8];
  bit          issue_now;
  logic [63:0] issue_fields;
  int          issue_offset;
  bit          conflict_now;
  longint      cycle;
  int          errors;
  int          checks;
  int          writeback_checks;

  // What the sequence asks of the next cycle

  bit          drive_rst;
  bit          drive_run_next;
  int          drive_slot_next;
  bit          drive_ctx_we;
  int          drive_ctx_index;
  bit          drive_ctx_half;
  logic [31:0] drive_ctx_data;
  bit          drive_cfg_rf;
  int          drive_cfg_rf_index;
  logic [15:0] drive_cfg_rf_data;
  int          special_share;

  // Coverage

  int op_count [16];
  int a_kind_count [8];
  int b_kind_count [8];
  int d_kind_count [8];
  int step_count [3][4];
  int conflict_count;
  int clear_count;
  int writeout_count;
  int long_writeout_count;
  int tie_positive_count;
  int tie_negative_count;
  int sat16_count;
  int sat32_count;
  int sra_wide_count;
  int sla_wide_count;
  int high_lane_count;
  int reset_run_count;
  int half_only_count;

  // Arithmetic as the specification defines it

  function automatic longint rsh(longint x, int n);
    longint half;
    if (n == 0) begin
      return x;
    end
    half = longint'(1) << (n - 1);
    if (x >= 0) begin
      if ((x & ((half << 1) - 1)) == half) begin
        tie_positive_count++;
      end
      return (x + half) >>> n;
    end
    if ((-x & ((half << 1) - 1)) == half) begin
      tie_negative_count++;
    end
    return -((-x + half) >>> n);
  endfunction

  function automatic longint sat(longint x, int bits);
    longint high;
    longint low;
    high = (longint'(1) << (bits - 1)) - 1;
    low = -(longint'(1) << (bits - 1));
    if (x > high) begin
      if (bits == 16) sat16_count++;
      else sat32_count++;
      return high;
    end
    if (x < low) begin
      if (bits == 16) sat16_count++;
      else sat32_count++;
      return low;
    end
    return x;
  endfunction

  function automatic longint signed16(logic [15:0] x);
    return longint'($signed(x));
  endfunction

  function automatic int stepped(int index, int step, int offset, int width);
    int amount;
    case (step)
      1: amount = offset;
      2: amount = offset / 2;
      3: amount = offset / 4;
      default: amount = 0;
    endcase
    return (index + amount) % (1 << width);
  endfunction

  function automatic longint source_value(int kind, int index, logic [11:0] imm);
    case (kind)
      1: return signed16(model_rf[index % 8]);
      2: begin
        if (index >= 11) begin
          high_lane_count++;
          return 0;
        end
        return signed16(feed_data[16 * index +: 16]);
      end
      3: return signed16(west_data[16 * (index % 2) +: 16]);
      4: return signed16(east_data[16 * (index % 2) +: 16]);
      5: return signed16(sfu_result);
      6: return longint'($signed(imm));
      default: return 0;
    endcase
  endfunction

  // One operation issued in the current cycle

  task automatic execute(logic [63:0] c, int offset);
    int          op;
    int          a_kind;
    int          b_kind;
    int          d_kind;
    int          psh;
    int          osh;
    longint      a;
    longint      b;
    longint      p;
    longint      t;
    longint      d;
    bit          writes;
    bit          first;
    bit          group_end;
    int          group_size;
    writeback_t  result;

    op = int'(c[14:11]);
    a_kind = int'(c[17:15]);
    b_kind = int'(c[26:24]);
    d_kind = int'(c[35:33]);
    psh = int'(c[45:43]);
    osh = int'(c[50:46]);
    group_size = c[53:52] == 0 ? 0 : 1 << int'(c[53:52]);
    first = c[51] && (group_size == 0 ? offset == 0 : offset % group_size == 0);
    group_end = group_size != 0 && offset % group_size == group_size - 1;
    a = source_value(a_kind, stepped(int'(c[21:18]), int'(c[23:22]), offset, 4), {{2{c[63]}}, c[63:54]});
    b = source_value(b_kind, stepped(int'(c[30:27]), int'(c[32:31]), offset, 4), {{2{c[63]}}, c[63:54]});
    p = a * b;
    d = 0;
    writes = 1'b1;

    op_count[op]++;

    // MACN and MSUN negate the term of every odd offset
    if (op == 14) op = offset % 2 == 1 ? 2 : 1;
    if (op == 15) op = offset % 2 == 1 ? 1 : 2;
    a_kind_count[a_kind]++;
    b_kind_count[b_kind]++;
    if (offset != 0) begin
      step_count[0][c[23:22]]++;
      step_count[1][c[32:31]]++;
      step_count[2][c[42:41]]++;
    end

    case (op)
      1, 2, 3: begin
        t = op == 3 ? rsh(a * 32768, psh) : rsh(p, psh);
        if (op == 2) begin
          model_acc = first ? sat(-t, 32) : sat(model_acc - t, 32);
        end else begin
          model_acc = first ? t : sat(model_acc + t, 32);
        end
        if (first) clear_count++;
        writes = group_end || offset == int'(c[10:7]);
        if (writes) begin
          d = sat(rsh(model_acc, osh), 16);
        end
      end
      4: d = sat(rsh(p, osh), 16);
      5: d = sat(a + b, 16);
      6: d = sat(a - b, 16);
      7: begin
        if (osh > 15) begin
          d = 0;
          if (a != 0) sra_wide_count++;
        end else begin
          d = rsh(a, osh);
        end
      end
      8: begin
        if (osh > 15 && a != 0) sla_wide_count++;
        d = sat(a * (longint'(1) << osh), 16);
      end
      9: d = a < b ? a : b;
      10: d = a > b ? a : b;
      11: d = a < b ? 1 : 0;
      12: d = sat(rsh(model_acc, osh), 16);
      13: d = a;
      default: writes = 1'b0;
    endcase

    result.valid = writes && d_kind >= 1 && d_kind <= 5;
    result.kind = 3'(d_kind);
    result.pe = c[37:36];
    result.index = 3'(stepped(int'(c[40:38]), int'(c[42:41]), offset, 3));
    result.data = d[15:0];
    if (writes) begin
      d_kind_count[d_kind]++;
    end
    if (result.valid && op >= 1 && op <= 3) begin
      writeout_count++;
      if (c[10:7] != 0) long_writeout_count++;
    end
    expected[cycle[2:0] + 3'd5] = result;
  endtask

  // Stimulus values

  function automatic logic [15:0] operand_value();
    case ($urandom_range(0, 99) < special_share ? $urandom_range(0, 11) : 12)
      0: return 16'h0000;
      1: return 16'h0001;
      2: return 16'hffff;
      3: return 16'h7fff;
      4: return 16'h8000;
      5: return 16'h4000;
      6: return 16'hc000;
      7: return 16'h0003;
      8: return 16'hfffd;
      9: return 16'h0180;
      10: return 16'hfe80;
      11: return 16'(1 << $urandom_range(0, 14));
      default: return 16'($urandom);
    endcase
  endfunction

  // One cycle: check, issue, drive, then advance the model to the next cycle

  task automatic tick();
    writeback_t  want;
    writeback_t  empty;
    bit          write_rf;
    int          write_index;
    logic [15:0] write_data;
    int          count;
    int          lowest;

    empty = '0;
    want = expected[cycle[2:0]];
    expected[cycle[2:0]] = empty;
    if (cycle > 0) begin
      checks++;
      if (want.valid) writeback_checks++;
    end
    if (cycle > 0 && wb_valid !== want.valid
        || (want.valid && {wb_kind, wb_pe, wb_index, wb_data} !== {want.kind, want.pe, want.index, want.data})) begin
      errors++;
      if (errors <= 20) begin
        $display("cycle %0d: wb got v%0d k%0d pe%0d i%0d %h, expected v%0d k%0d pe%0d i%0d %h", cycle,
                 wb_valid, wb_kind, wb_pe, wb_index, wb_data,
                 want.valid, want.kind, want.pe, want.index, want.data);
      end
    end
    if (cycle > 0 && conflict !== conflict_now) begin
      errors++;
      if (errors <= 20) begin
        $display("cycle %0d: conflict got %0d, expected %0d", cycle, conflict, conflict_now);
      end
    end

    for (int lane = 0; lane < 11; lane++) begin
      feed_data[16 * lane +: 16] = operand_value();
    end
    west_data = {operand_value(), operand_value()};
    east_data = {operand_value(), operand_value()};
    sfu_result = operand_value();

    if (issue_now) begin
      execute(issue_fields, issue_offset);
    end

    // A configuration write to the register file beats the write-back.
    write_rf = want.valid && want.kind == 3'd1 && want.pe == 2'(OWN_PE);
    write_index = int'(want.index);
    write_data = want.data;
    if (drive_cfg_rf) begin
      write_rf = 1'b1;
      write_index = drive_cfg_rf_index;
      write_data = drive_cfg_rf_data;
    end

    rst = drive_rst;
    test_mode = 1'b0;
    ctx_we = drive_ctx_we;
    ctx_index = 3'(drive_ctx_index);
    ctx_half = drive_ctx_half;
    ctx_data = drive_ctx_data;
    run_next = drive_run_next;
    slot_next = 6'(drive_slot_next);
    rf_we = write_rf;
    rf_index = 3'(write_index);
    rf_data = write_data;

    // decode of the next slot, with the contexts as they stand now
    count = 0;
    lowest = 0;
    for (int entry = 7; entry >= 0; entry--) begin
      int start;
      int length;
      start = int'(model_context[entry][6:1]);
      length = int'(model_context[entry][10:7]) + 1;
      if (model_context[entry][0] && drive_slot_next >= start && drive_slot_next < start + length) begin
        count++;
        lowest = entry;
      end
    end
    issue_now = !drive_rst && drive_run_next && count > 0;
    issue_fields = model_context[lowest];
    issue_offset = drive_slot_next - int'(model_context[lowest][6:1]);
    conflict_now = !drive_rst && drive_run_next && count > 1;
    if (conflict_now) conflict_count++;

    if (drive_rst) begin
      for (int entry = 0; entry < 8; entry++) begin
        model_context[entry] = '0;
        model_rf[entry] = '0;
        expected[entry] = empty;
      end
      model_acc = 0;
    end else begin
      if (write_rf) begin
        model_rf[write_index] = write_data;
      end
      if (drive_ctx_we) begin
        model_context[drive_ctx_index][32 * drive_ctx_half +: 32] = drive_ctx_data;
      end
    end

    drive_ctx_we = 1'b0;
    drive_cfg_rf = 1'b0;
    cycle++;
    @(negedge clk);
  endtask

  // Sequence steps

  task automatic idle(int cycles);
    drive_run_next = 1'b0;
    for (int i = 0; i < cycles; i++) begin
      drive_slot_next = $urandom_range(0, 63);
      tick();
    end
  endtask

  task automatic write_context(int entry, logic [63:0] value);
    for (int half = 0; half < 2; half++) begin
      drive_run_next = 1'b0;
      drive_ctx_we = 1'b1;
      drive_ctx_index = entry;
      drive_ctx_half = 1'(half);
      drive_ctx_data = value[32 * half +: 32];
      tick();
    end
  endtask

  task automatic write_register(int index, logic [15:0] value);
    drive_run_next = 1'b0;
    drive_cfg_rf = 1'b1;
    drive_cfg_rf_index = index;
    drive_cfg_rf_data = value;
    tick();
  endtask

  // Runs the counter from slot 0 for a number of cycles, with configuration
  // register writes sprinkled in, then stops and drains.
  task automatic run(int period, int cycles, int reset_at);
    int slot;
    slot = 0;
    for (int i = 0; i < cycles; i++) begin
      drive_run_next = 1'b1;
      drive_slot_next = slot;
      if ($urandom_range(0, 19) == 0) begin
        drive_cfg_rf = 1'b1;
        drive_cfg_rf_index = $urandom_range(0, 7);
        drive_cfg_rf_data = operand_value();
      end
      if (reset_at >= 0 && (i == reset_at || i == reset_at + 1)) begin
        drive_rst = 1'b1;
        reset_run_count++;
      end
      tick();
      drive_rst = 1'b0;
      slot = slot == period - 1 ? 0 : slot + 1;
    end
    idle(8);
  endtask

  function automatic logic [63:0] make_context(int start, int len_m1, int op, int a_kind, int a_idx, int a_step,
                                               int b_kind, int b_idx, int b_step, int d_kind, int d_pe,
                                               int d_idx, int d_step, int psh, int osh, bit clr, int imm);
    logic [63:0] c;
    c = '0;
    c[0] = 1'b1;
    c[6:1] = 6'(start);
    c[10:7] = 4'(len_m1);
    c[14:11] = 4'(op);
    c[17:15] = 3'(a_kind);
    c[21:18] = 4'(a_idx);
    c[23:22] = 2'(a_step);
    c[26:24] = 3'(b_kind);
    c[30:27] = 4'(b_idx);
    c[32:31] = 2'(b_step);
    c[35:33] = 3'(d_kind);
    c[37:36] = 2'(d_pe);
    c[40:38] = 3'(d_idx);
    c[42:41] = 2'(d_step);
    c[45:43] = 3'(psh);
    c[50:46] = 5'(osh);
    c[51] = clr;
    c[63:54] = 10'(imm);
    return c;
  endfunction

  function automatic logic [63:0] random_context(int period);
    logic [63:0] c;
    int          pick;
    c = {$urandom, $urandom};
    c[0] = $urandom_range(0, 9) < 8;
    c[6:1] = 6'($urandom_range(0, period - 1));
    c[10:7] = 4'($urandom_range(0, 3) == 0 ? $urandom_range(0, 15) : $urandom_range(0, 4));
    pick = $urandom_range(0, 19);
    c[14:11] = 4'(pick < 16 ? pick : pick - 15);
    if ($urandom_range(0, 1) == 0) begin
      c[37:33] = {2'(OWN_PE), 3'd1};
    end
    pick = $urandom_range(0, 7);
    c[50:46] = 5'(pick < 4 ? $urandom_range(0, 16) : pick < 6 ? $urandom_range(13, 17) : pick == 6 ? 31 : $urandom);
    return c;
  endfunction

  // Directed programs

  task automatic program_dot_product();
    // four-term dot product of feed lanes 0..3 with registers 0..3, written to register 6
    for (int index = 0; index < 4; index++) begin
      write_register(index, operand_value());
    end
    write_context(0, make_context(2, 3, 1, 2, 0, 1, 1, 0, 1, 1, OWN_PE, 6, 0, 1, 15, 1, 0));
    write_context(1, make_context(8, 0, 12, 0, 0, 0, 0, 0, 0, 2, 0, 1, 0, 0, 14, 0, 0));
    write_context(2, make_context(14, 0, 13, 1, 6, 0, 0, 0, 0, 4, 0, 5, 0, 0, 0, 0, 0));
    for (int entry = 3; entry < 8; entry++) begin
      write_context(entry, '0);
    end
    run(16, 64, -1);
  endtask

  task automatic program_rounding();
    // ties of both signs through MUL, SRA, MAC, ACC, ACA and MSU
    write_register(0, 16'h0001);
    write_register(1, 16'hffff);
    write_register(2, 16'h0003);
    write_register(3, 16'hfffd);
    write_context(0, make_context(0, 0, 4, 1, 2, 0, 1, 0, 0, 4, 0, 0, 0, 0, 1, 0, 0));
    write_context(1, make_context(1, 0, 4, 1, 3, 0, 1, 0, 0, 4, 0, 1, 0, 0, 1, 0, 0));
    write_context(2, make_context(2, 0, 7, 6, 0, 0, 0, 0, 0, 4, 0, 2, 0, 0, 2, 0, -6));
    write_context(3, make_context(3, 0, 7, 6, 0, 0, 0, 0, 0, 4, 0, 3, 0, 0, 16, 0, -512));
    write_context(4, make_context(4, 1, 1, 6, 0, 0, 1, 0, 0, 2, 0, 0, 0, 1, 2, 1, -3));
    write_context(5, make_context(6, 0, 12, 0, 0, 0, 0, 0, 0, 3, 0, 1, 0, 0, 3, 0, 0));
    write_context(6, make_context(7, 1, 3, 6, 0, 0, 0, 0, 0, 5, 0, 0, 0, 7, 0, 1, -5));
    write_context(7, make_context(9, 0, 2, 1, 2, 0, 1, 0, 0, 5, 0, 1, 0, 1, 0, 1, 0));
    run(12, 48, -1);
  endtask

  task automatic program_saturation();
    // full-scale products that drive the accumulator past both limits
    write_register(0, 16'h8000);
    write_register(1, 16'h7fff);
    write_register(2, 16'h0001);
    write_context(0, make_context(0, 3, 1, 1, 0, 0, 1, 0, 0, 4, 0, 0, 0, 0, 0, 1, 0));
    write_context(1, make_context(4, 2, 1, 1, 0, 0, 1, 1, 0, 2, 0, 1, 0, 0, 31, 1, 0));
    write_context(2, make_context(7, 2, 2, 1, 0, 0, 1, 1, 0, 3, 0, 0, 0, 0, 16, 0, 0));
    write_context(3, make_context(10, 0, 12, 0, 0, 0, 0, 0, 0, 5, 0, 1, 0, 0, 0, 0, 0));
    write_context(4, make_context(11, 0, 5, 1, 1, 0, 1, 1, 0, 1, OWN_PE, 3, 0, 0, 0, 0, 0));
    write_context(5, make_context(12, 0, 8, 1, 1, 0, 0, 0, 0, 4, 0, 7, 0, 0, 9, 0, 0));
    write_context(6, make_context(13, 0, 6, 1, 0, 0, 1, 2, 0, 1, OWN_PE, 4, 0, 0, 0, 0, 0));
    write_context(7, make_context(14, 0, 2, 1, 0, 0, 1, 0, 0, 4, 0, 6, 0, 0, 15, 1, 0));
    run(16, 64, -1);
    // SRA by 16 of -1.0, where the rounding formula alone would give -1
    write_context(0, make_context(3, 0, 7, 1, 0, 0, 0, 0, 0, 4, 0, 0, 0, 0, 16, 0, 0));
    run(16, 20, -1);
  endtask

  task automatic program_random();
    int period;
    int writes;
    int reset_at;
    period = $urandom_range(0, 3) == 0 ? $urandom_range(8, 64) : $urandom_range(8, 20);
    writes = $urandom_range(1, 12);
    for (int i = 0; i < writes; i++) begin
      int entry;
      logic [63:0] value;
      entry = $urandom_range(0, 7);
      value = random_context(period);
      if ($urandom_range(0, 7) == 0) begin
        // one half alone keeps the other
        drive_run_next = 1'b0;
        drive_ctx_we = 1'b1;
        drive_ctx_index = entry;
        drive_ctx_half = 1'($urandom_range(0, 1));
        drive_ctx_data = $urandom;
        half_only_count++;
        tick();
      end else begin
        write_context(entry, value);
      end
    end
    reset_at = $urandom_range(0, 15) == 0 ? $urandom_range(0, 3 * period) : -1;
    run(period, $urandom_range(1, 4) * period + $urandom_range(0, period - 1), reset_at);
  endtask

  // Test sequence

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    special_share = 50;
    cycle = 0;
    errors = 0;
    checks = 0;
    model_acc = 0;
    for (int entry = 0; entry < 8; entry++) begin
      model_context[entry] = '0;
      model_rf[entry] = '0;
      expected[entry] = '0;
    end
    issue_now = 1'b0;
    conflict_now = 1'b0;
    drive_ctx_we = 1'b0;
    drive_cfg_rf = 1'b0;
    drive_run_next = 1'b0;
    drive_slot_next = 0;

    // reset, then a run with nothing configured
    @(negedge clk);
    drive_rst = 1'b1;
    tick();
    tick();
    tick();
    drive_rst = 1'b0;
    run(16, 40, -1);

    program_dot_product();
    program_rounding();
    program_saturation();
    for (int i = 0; i < RANDOM_PROGRAMS; i++) begin
      program_random();
    end

    // every kind of case must have come up
    for (int op = 0; op < 16; op++) begin
      if (op_count[op] == 0) begin
        $display("coverage: op %0d never issued", op);
        errors++;
      end
    end
    for (int kind = 0; kind < 8; kind++) begin
      if (a_kind_count[kind] == 0 || b_kind_count[kind] == 0 || d_kind_count[kind] == 0) begin
        $display("coverage: kind %0d missing (a %0d, b %0d, d %0d)", kind,
                 a_kind_count[kind], b_kind_count[kind], d_kind_count[kind]);
        errors++;
      end
    end
    for (int field = 0; field < 3; field++) begin
      for (int step = 0; step < 4; step++) begin
        if (step_count[field][step] == 0) begin
          $display("coverage: step %0d of field %0d never used", step, field);
          errors++;
        end
      end
    end
    if (conflict_count == 0 || clear_count == 0 || writeout_count == 0 || long_writeout_count == 0
        || tie_positive_count == 0 || tie_negative_count == 0 || sat16_count == 0 || sat32_count == 0
        || sra_wide_count == 0 || sla_wide_count == 0 || high_lane_count == 0 || reset_run_count == 0
        || half_only_count == 0) begin
      $display("coverage: a special case is missing");
      errors++;
    end

    $display("cycles %0d, checks %0d (%0d write-backs), conflicts %0d, clears %0d, write-outs %0d (%0d long)",
             cycle, checks, writeback_checks, conflict_count, clear_count, writeout_count, long_writeout_count);
    $display("ties +%0d -%0d, sat16 %0d, sat32 %0d, wide SRA %0d, wide SLA %0d, resets in a run %0d",
             tie_positive_count, tie_negative_count, sat16_count, sat32_count, sra_wide_count,
             sla_wide_count, reset_run_count);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
