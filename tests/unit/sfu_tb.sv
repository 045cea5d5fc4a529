// Unit testbench for the special-function PE with its own reference model
module sfu_tb;

  localparam int OP_NOP = 0;
  localparam int OP_DIV = 1;
  localparam int OP_SQRT = 2;
  localparam int OP_POLY = 3;

  logic        clk = 1'b0;
  logic        rst;
  logic        test_mode;
  logic        ctx_we;
  logic [2:0]  ctx_index;
  logic [31:0] ctx_data;
  logic        coef_we;
  logic [5:0]  coef_index;
  logic [15:0] coef_data;
  logic        run_next;
  logic [5:0]  slot_next;
  logic        opa_we;
  logic [15:0] opa_data;
  logic        opb_we;
  logic [15:0] opb_data;
  logic [15:0] result;
  logic        conflict;

  always #5 clk = !clk;

  sfu dut (.*);

  // Reference arithmetic

  function automatic int sat16(longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return int'(value);
  endfunction

  function automatic longint rsh(longint value, int shift);
    longint half;
    if (shift == 0) begin
      return value;
    end
    half = longint'(1) <<< (shift - 1);
    if (value >= 0) begin
      return (value + half) >>> shift;
    end
    return -((-value + half) >>> shift);
  endfunction

  function automatic int div_ref(int a, int b, int ds);
    longint numerator;
    longint divisor;
    longint quotient;
    longint remainder;
    if (b == 0) begin
      return a >= 0 ? 32767 : -32768;
    end
    numerator = (a < 0 ? -longint'(a) : longint'(a)) <<< ds;
    divisor = b < 0 ? -longint'(b) : longint'(b);
    quotient = numerator / divisor;
    remainder = numerator % divisor;
    if (2 * remainder >= divisor) begin
      quotient++;
    end
    if ((a < 0) != (b < 0)) begin
      quotient = -quotient;
    end
    return sat16(quotient);
  endfunction

  function automatic longint isqrt(longint value);
    longint root;
    root = longint'($sqrt(real'(value)));
    while (root * root > value) begin
      root--;
    end
    while ((root + 1) * (root + 1) <= value) begin
      root++;
    end
    return root;
  endfunction

  function automatic int sqrt_ref(int a);
    longint rounded;
    if (a <= 0) begin
      return 0;
    end
    rounded = (isqrt(longint'(a) <<< 17) + 1) >>> 1;
    return rounded > 32767 ? 32767 : int'(rounded);
  endfunction

  function automatic int poly_ref(int a, int c0, int c1, int c2);
    longint u;
    int y1;
    u = 8 * (longint'(a) & 64'h0fff);
    y1 = sat16(rsh(longint'(c2) * u, 15) + longint'(c1));
    return sat16(rsh(longint'(y1) * u, 15) + longint'(c0));
  endfunction

  function automatic int signed16(logic [15:0] value);
    return int'($signed(value));
  endfunction

  // Cycle model
  // The operation issued in cycle t reads A and B during t. A divide lands in
  // R at the end of t + 11 and a polynomial at the end of t + 5. The conflict
  // output pulses in the cycle after an overlap, a dropped divide or a clash.

  longint      cycle = 0;
  logic [31:0] model_context [8];
  int          model_coef [48];
  int          model_a;
  int          model_b;
  int          model_op;
  int          model_ds;
  bit          model_overlap;
  bit          divide_pending;
  longint      divide_due;
  int          divide_value;
  bit          poly_pending [8];
  int          poly_value [8];
  int          expected_result;
  bit          expected_conflict;

  int          count_div;
  int          count_sqrt;
  int          count_poly;
  int          count_drop;
  int          count_clash;
  int          count_overlap;
  int          count_checks;
  int          errors;
  bit          started;

  always @(posedge clk) begin
    int landing;
    int current;
    bit drop;
    bit clash;
    bit divide_write;
    bit poly_write;
    int lowest;
    int active;

    drop = 1'b0;
    clash = 1'b0;
    if (rst) begin
      started = 1'b1;
      foreach (model_context[k]) model_context[k] = '0;
      foreach (model_coef[k]) model_coef[k] = 0;
      foreach (poly_pending[k]) poly_pending[k] = 1'b0;
      model_a = 0;
      model_b = 0;
      model_op = OP_NOP;
      model_ds = 0;
      model_overlap = 1'b0;
      divide_pending = 1'b0;
      expected_result = 0;
      expected_conflict = 1'b0;
    end else begin
      // Issue
      if (model_op == OP_DIV || model_op == OP_SQRT) begin
        if (divide_pending) begin
          drop = 1'b1;
          count_drop++;
        end else begin
          divide_pending = 1'b1;
          divide_due = cycle + 11;
          if (model_op == OP_DIV) begin
            divide_value = div_ref(model_a, model_b, model_ds);
            count_div++;
          end else begin
            divide_value = sqrt_ref(model_a);
            count_sqrt++;
          end
        end
      end
      landing = int'((cycle + 5) % 8);
      current = int'(cycle % 8);
      if (model_op == OP_POLY) begin
        poly_pending[landing[2:0]] = 1'b1;
        poly_value[landing[2:0]] = poly_ref(model_a, model_coef[3 * ((model_a >> 12) & 15)],
                                               model_coef[3 * ((model_a >> 12) & 15) + 1],
                                               model_coef[3 * ((model_a >> 12) & 15) + 2]);
        count_poly++;
      end

      // Result register
      divide_write = divide_pending && divide_due == cycle;
      poly_write = poly_pending[current[2:0]];
      poly_pending[current[2:0]] = 1'b0;
      if (divide_write) begin
        expected_result = divide_value;
        divide_pending = 1'b0;
      end else if (poly_write) begin
        expected_result = poly_value[current[2:0]];
      end
      if (divide_write && poly_write) begin
        clash = 1'b1;
        count_clash++;
      end
      expected_conflict = model_overlap || drop || clash;
      if (model_overlap) begin
        count_overlap++;
      end

      // Operand registers
      if (opa_we) begin
        model_a = signed16(opa_data);
      end
      if (opb_we) begin
        model_b = signed16(opb_data);
      end

      // Decode of the next slot
      lowest = -1;
      active = 0;
      for (int k = 0; k < 8; k++) begin
        int start;
        int last;
        start = int'(model_context[k][6:1]);
        last = start + int'(model_context[k][10:7]);
        if (run_next && model_context[k][0] && int'(slot_next) >= start
            && int'(slot_next) <= last) begin
          active++;
          if (lowest < 0) begin
            lowest = k;
          end
        end
      end
      model_op = lowest < 0 ? OP_NOP : int'(model_context[lowest][12:11]);
      model_ds = lowest < 0 ? 0 : int'(model_context[lowest][17:13]);
      model_overlap = active > 1;

      // Configuration writes
      if (ctx_we) begin
        model_context[ctx_index] = ctx_data;
      end
      if (coef_we && coef_index < 48) begin
        model_coef[coef_index] = signed16(coef_data);
      end
    end
    cycle++;
  end

  // Comparison in every cycle
  always @(negedge clk) begin
    if (started) begin
      count_checks++;
      if (result !== 16'(expected_result) || conflict !== expected_conflict) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH cycle %0d: result %0d conflict %b, expected %0d %b", cycle,
                   signed16(result), conflict, expected_result, expected_conflict);
        end
      end
    end
  end

  // Stimulus helpers

  task automatic next_cycle();
    @(negedge clk);
    ctx_we = 1'b0;
    coef_we = 1'b0;
    opa_we = 1'b0;
    opb_we = 1'b0;
    run_next = 1'b0;
    slot_next = 6'd0;
  endtask

  function automatic logic [31:0] context_word(int op, int ds, int start, int len_m1);
    return {14'd0, 5'(ds), 2'(op), 4'(len_m1), 6'(start), 1'b1};
  endfunction

  task automatic write_context(int index, logic [31:0] value);
    next_cycle();
    ctx_we = 1'b1;
    ctx_index = 3'(index);
    ctx_data = value;
  endtask

  task automatic write_coef(int index, int value);
    next_cycle();
    coef_we = 1'b1;
    coef_index = 6'(index);
    coef_data = 16'(value);
  endtask

  // Issues one operation through context 0, which sits alone on slot 0.
  // Operands are written in the cycle before the issue cycle.
  task automatic issue(int op, int a, int b, int ds);
    write_context(0, context_word(op, ds, 0, 0));
    next_cycle();
    opa_we = 1'b1;
    opa_data = 16'(a);
    opb_we = 1'b1;
    opb_data = 16'(b);
    run_next = 1'b1;
    slot_next = 6'd0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) next_cycle();
  endtask

  task automatic divide(int a, int b, int ds);
    issue(OP_DIV, a, b, ds);
    idle(10);
  endtask

  task automatic square_root(int a);
    issue(OP_SQRT, a, 0, 0);
    idle(10);
  endtask

  task automatic reset_unit(int cycles);
    next_cycle();
    rst = 1'b1;
    repeat (cycles - 1) next_cycle();
    next_cycle();
    rst = 1'b0;
  endtask

  function automatic int random_operand();
    case ($urandom_range(7))
      0: return -32768;
      1: return 32767;
      2: return int'($urandom_range(15)) - 8;
      3: return signed16(16'(1 << $urandom_range(15)));
      default: return signed16(16'($urandom));
    endcase
  endfunction

  // Result timing, measured without the model
  task automatic check_timing(int op, int a, int b, int ds, int latency);
    longint issued;
    int previous;
    int value;
    issue(op, a, b, ds);
    issued = cycle + 1;
    previous = signed16(result);
    value = op == OP_DIV ? div_ref(a, b, ds) : op == OP_SQRT ? sqrt_ref(a)
          : poly_ref(a, model_coef[3 * ((a >> 12) & 15)], model_coef[3 * ((a >> 12) & 15) + 1],
                     model_coef[3 * ((a >> 12) & 15) + 2]);
    if (value == previous) begin
      $display("TIMING case gives no change: op %0d", op);
      errors++;
    end
    while (cycle < issued + longint'(latency) - 1) begin
      next_cycle();
    end
    if (signed16(result) != previous) begin
      $display("TIMING op %0d: R changed before slot s + %0d", op, latency);
      errors++;
    end
    next_cycle();
    if (signed16(result) != value) begin
      $display("TIMING op %0d: R is %0d in slot s + %0d, expected %0d", op, signed16(result),
               latency, value);
      errors++;
    end
    idle(12);
  endtask

  initial begin
    rst = 1'b1;
    test_mode = 1'b0;
    ctx_we = 1'b0;
    ctx_index = '0;
    ctx_data = '0;
    coef_we = 1'b0;
    coef_index = '0;
    coef_data = '0;
    run_next = 1'b0;
    slot_next = '0;
    opa_we = 1'b0;
    opa_data = '0;
    opb_we = 1'b0;
    opb_data = '0;
    idle(3);
    rst = 1'b0;
    idle(2);

    // Divide edge cases
    divide(0, 0, 0);
    divide(5, 0, 7);
    divide(-1, 0, 0);
    divide(-32768, 0, 31);
    divide(0, -3, 31);
    divide(-32768, -32768, 15);
    divide(-32768, 32767, 15);
    divide(-32768, -32768, 0);
    divide(-32768, 1, 0);
    divide(-16384, 1, 1);
    divide(16384, 1, 1);
    divide(-32768, 32767, 0);
    divide(32767, -32768, 0);
    divide(32767, -32768, 15);
    divide(32767, -32768, 16);
    divide(1, -32768, 31);
    divide(1, 32767, 31);
    divide(-1, 32767, 31);
    divide(1, 2, 0);
    divide(-1, 2, 0);
    divide(3, 2, 0);
    divide(-3, 2, 0);
    divide(1, -3, 0);
    divide(2, 3, 0);
    divide(1, 1, 31);
    divide(32767, 32767, 0);
    divide(32767, 32767, 31);
    for (int ds = 0; ds < 32; ds++) begin
      divide(1, 3, ds);
      divide(-7, 5, ds);
      divide(-32768, -32768, ds);
      divide(12345, -32768, ds);
    end

    // Divide near the saturation point
    for (int n = 0; n < 40000; n++) begin
      int b;
      int ds;
      longint target;
      longint magnitude;
      longint a;
      b = random_operand();
      ds = $urandom_range(31);
      target = longint'($urandom_range(4)) + 32764;
      if (b == 0) begin
        b = 1;
      end
      magnitude = longint'(b);
      if (magnitude < 0) begin
        magnitude = -magnitude;
      end
      a = (target * magnitude) >>> ds;
      a = a + longint'($urandom_range(2)) - 1;
      if ($urandom_range(1) == 1) begin
        a = -a;
      end
      if (a >= -32768 && a <= 32767) begin
        divide(int'(a), b, ds);
      end
    end

    // Random divide
    for (int n = 0; n < 120000; n++) begin
      divide(random_operand(), random_operand(), $urandom_range(31));
    end

    // Every square root
    for (int a = -32768; a < 32768; a++) begin
      square_root(a);
    end

    // Polynomial, every segment
    for (int set = 0; set < 60; set++) begin
      for (int g = 0; g < 16; g++) begin
        for (int k = 0; k < 3; k++) begin
          int value;
          case (set < 27 ? (set / (k == 0 ? 1 : k == 1 ? 3 : 9)) % 3 : 3)
            0: value = -32768;
            1: value = 32767;
            2: value = 0;
            default: value = random_operand();
          endcase
          write_coef(3 * g + k, value);
        end
      end
      write_context(1, context_word(OP_POLY, 0, 8, 15));
      for (int g = 0; g < 16; g++) begin
        for (int n = 0; n < 16; n++) begin
          int u;
          case (n)
            0: u = 0;
            1: u = 1;
            2: u = 2047;
            3: u = 2048;
            4: u = 4095;
            default: u = $urandom_range(4095);
          endcase
          next_cycle();
          opa_we = 1'b1;
          opa_data = 16'((g << 12) | u);
          run_next = 1'b1;
          slot_next = 6'(8 + n);
        end
      end
      idle(8);
    end

    // Busy drop: a second divide in each slot of the first one's span
    for (int gap = 1; gap <= 12; gap++) begin
      write_context(2, context_word(OP_DIV, 4, 30, 0));
      write_context(3, context_word(OP_SQRT, 0, 30 + gap, 0));
      next_cycle();
      opa_we = 1'b1;
      opa_data = 16'(1000 + gap);
      opb_we = 1'b1;
      opb_data = 16'(-77);
      for (int s = 30; s <= 30 + gap; s++) begin
        next_cycle();
        run_next = 1'b1;
        slot_next = 6'(s);
      end
      idle(14);
    end

    // Clash: a polynomial landing with a divide, and one a slot either side
    for (int offset = 5; offset <= 7; offset++) begin
      write_coef(3 * 2, 1234);
      write_context(2, context_word(OP_DIV, 9, 40, 0));
      write_context(3, context_word(OP_POLY, 0, 40 + offset, 0));
      next_cycle();
      opa_we = 1'b1;
      opa_data = 16'h2345;
      opb_we = 1'b1;
      opb_data = 16'd3000;
      for (int s = 40; s <= 40 + offset; s++) begin
        next_cycle();
        run_next = 1'b1;
        slot_next = 6'(s);
      end
      idle(14);
    end

    // Overlapping windows, a window cut at the end of the period, a disabled context
    write_context(4, context_word(OP_POLY, 0, 50, 5));
    write_context(5, context_word(OP_SQRT, 0, 52, 15));
    write_context(6, context_word(OP_DIV, 3, 60, 15) & ~32'd1);
    write_context(7, context_word(OP_POLY, 0, 62, 3));
    for (int round = 0; round < 3; round++) begin
      for (int s = 48; s < 64; s++) begin
        next_cycle();
        opa_we = 1'b1;
        opa_data = 16'($urandom);
        run_next = 1'b1;
        slot_next = 6'(s);
      end
      for (int s = 0; s < 4; s++) begin
        next_cycle();
        run_next = 1'b1;
        slot_next = 6'(s + 44);
      end
    end
    idle(14);

    // Result timing
    check_timing(OP_DIV, 300, 7, 2, 12);
    check_timing(OP_SQRT, 20000, 0, 0, 12);
    check_timing(OP_POLY, 32'h2fff, 0, 0, 6);

    // Reset in flight
    issue(OP_DIV, 1, 3, 20);
    idle(5);
    reset_unit(2);
    idle(14);
    check_timing(OP_SQRT, 1, 0, 0, 12);

    // Random traffic on a running schedule
    begin
      int period;
      int slot;
      bit running;
      period = 16;
      slot = 0;
      running = 1'b0;
      for (int n = 0; n < 300000; n++) begin
        next_cycle();
        if ($urandom_range(999) == 0) begin
          rst = 1'b1;
          running = 1'b0;
        end else begin
          rst = 1'b0;
        end
        if ($urandom_range(199) == 0) begin
          running = !running;
          period = 8 + $urandom_range(56);
          slot = period - 1;
        end
        if ($urandom_range(39) == 0) begin
          ctx_we = 1'b1;
          ctx_index = 3'($urandom);
          ctx_data = {14'($urandom), 5'($urandom), 2'($urandom), 4'($urandom), 6'($urandom_range(period - 1)),
                      1'($urandom_range(3) != 0)};
        end
        if ($urandom_range(7) == 0) begin
          coef_we = 1'b1;
          coef_index = 6'($urandom);
          coef_data = 16'(random_operand());
        end
        if ($urandom_range(2) == 0) begin
          opa_we = 1'b1;
          opa_data = 16'(random_operand());
        end
        if ($urandom_range(2) == 0) begin
          opb_we = 1'b1;
          opb_data = 16'(random_operand());
        end
        slot = slot == period - 1 ? 0 : slot + 1;
        run_next = running;
        slot_next = running ? 6'(slot) : 6'd0;
      end
      next_cycle();
      rst = 1'b0;
      idle(14);
    end

    $display("checked %0d cycles: %0d DIV, %0d SQRT, %0d POLY, %0d dropped, %0d clashes, %0d overlaps",
             count_checks, count_div, count_sqrt, count_poly, count_drop, count_clash, count_overlap);
    if (count_drop < 11 || count_clash < 1 || count_overlap < 1) begin
      $display("FAIL: a conflict case was not reached");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d mismatches", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
