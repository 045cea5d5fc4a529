// Phasmid-CGRA top-level testbench
`timescale 1ns/1ps

module phasmid_tb;

  // register map
  localparam logic [11:0] RegId = 12'h000;
  localparam logic [11:0] RegCtrl = 12'h004;
  localparam logic [11:0] RegStatus = 12'h008;
  localparam logic [11:0] RegError = 12'h00C;
  localparam logic [11:0] RegIrqEn = 12'h010;
  localparam logic [11:0] RegPeriod = 12'h014;
  localparam logic [11:0] RegCfgLo = 12'h018;
  localparam logic [11:0] RegCfgHi = 12'h01C;
  localparam logic [11:0] RegCoefAddr = 12'h020;
  localparam logic [11:0] RegCoefLo = 12'h024;
  localparam logic [11:0] RegCoefHi = 12'h028;
  localparam logic [11:0] RegLoad = 12'h02C;
  localparam logic [11:0] RegWindow = 12'h030;
  localparam logic [11:0] RegTagcfg = 12'h034;
  localparam logic [11:0] RegFeed = 12'h100;

  localparam logic [31:0] IdValue = 32'h5048_4331;

  localparam int StatusRunning = 0;
  localparam int StatusStopping = 1;
  localparam int StatusCoreReset = 2;

  // configuration word kinds (bits 59:56, so bits 27:24 of CFG_HI)
  localparam int KindAluCtx = 1;
  localparam int KindSfuCtx = 2;
  localparam int KindCoef = 4;
  localparam int KindPeriod = 5;
  localparam int KindTagcfg = 6;

  localparam int ApbOk = 0;
  localparam int ApbError = 1;
  localparam int ApbAborted = 2;

  // vector files
  localparam int ProgDepth = 4096;
  localparam int BlockDepth = 256;
  localparam int RowDepth = 4096;
  localparam int SourceDepth = 8192;

  localparam int FlagDropped = 0;
  localparam int FlagNoData = 1;
  localparam int FlagInputError = 2;
  localparam int FlagTestMode = 3;

  localparam int ProgEnd = 0;
  localparam int ProgWrite = 1;
  localparam int ProgReadCheck = 2;
  localparam int ProgWriteRefused = 3;
  localparam int ProgStart = 4;
  localparam int ProgStop = 5;
  localparam int ProgPlay = 6;

  // clocks and resets
  real clk_period = 1.176;
  real pclk_period = 10.0;
  real pclk_phase;
  real core_reset_ns;
  real apb_reset_ns;
  real edge_margin = 0.15;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;

  // dut ports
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
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic [8:0]   scan_out;

  // reset synchronizer models: two flops per domain, ports open a cycle
  // after the logic leaves reset
  logic core_sync1 = 1'b1;
  logic core_sync2 = 1'b1;
  logic core_sync3 = 1'b1;
  logic apb_sync1 = 1'b1;
  logic apb_sync2 = 1'b1;
  logic apb_sync3 = 1'b1;
  wire  core_closed = !core_sync2 || !core_sync3;
  wire  apb_closed = !apb_sync2 || !apb_sync3;

  always @(posedge clk) begin
    core_sync1 <= rst_n;
    core_sync2 <= core_sync1;
    core_sync3 <= core_sync2;
  end

  always @(posedge pclk) begin
    apb_sync1 <= presetn;
    apb_sync2 <= apb_sync1;
    apb_sync3 <= apb_sync2;
  end

  phasmid_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .scan_en    (1'b0),
    .test_mode  (test_mode),
    .scan_in    (9'b0),
    .scan_out   (scan_out),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_first   (in_first),
    .in_last    (in_last),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_first  (out_first),
    .out_last   (out_last),
    .apb_paddr  (apb_paddr),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq        (irq)
  );

  apb_master apb (
    .pclk   (pclk),
    .presetn(presetn),
    .paddr  (apb_paddr),
    .psel   (apb_psel),
    .penable(apb_penable),
    .pwrite (apb_pwrite),
    .pwdata (apb_pwdata),
    .prdata (apb_prdata),
    .pready (apb_pready),
    .pslverr(apb_pslverr)
  );

  stream_source #(.Depth(SourceDepth)) source (
    .clk  (clk),
    .valid(in_valid),
    .ready(in_ready),
    .data (in_data),
    .first(in_first),
    .last (in_last)
  );

  stream_sink sink (
    .clk        (clk),
    .port_closed(core_closed),
    .valid      (out_valid),
    .ready      (out_ready),
    .data       (out_data),
    .first      (out_first),
    .last       (out_last)
  );

  // bench state
  string test_name;
  int    errors = 0;
  bit    armed = 0;
  longint cycle = 0;
  real   last_clk_rise = 0.0;
  real   last_pclk_rise = 0.0;
  real   watchdog_ns = 100000.0;

  // vector memories
  // {op, address, mask, data}
  logic [79:0]  prog_mem [0:ProgDepth-1];
  string        prog_name;
  int           prog_pc = 0;
  logic [63:0]  block_mem [0:BlockDepth-1];
  logic [127:0] row_mem [0:RowDepth-1];
  int           block_count = 0;
  int           source_words = 0;

  function automatic int block_in_start(input int b);
    return int'(block_mem[b][63:48]);
  endfunction

  function automatic int block_in_words(input int b);
    return int'(block_mem[b][47:32]);
  endfunction

  function automatic int block_out_start(input int b);
    return int'(block_mem[b][31:16]);
  endfunction

  function automatic int block_rows(input int b);
    return int'(block_mem[b][15:8]);
  endfunction

  function automatic bit block_flag(input int b, input int flag);
    return block_mem[b][flag];
  endfunction

  // scoreboard state
  int     expect_queue[$];
  int     track_block = 0;
  int     open_block = -1;
  bit     open_clean = 0;
  bit     out_in_block = 0;
  int     out_block = -1;
  int     out_row = 0;
  int     blocks_out = 0;
  int     rows_out = 0;
  int     core_closures = 0;
  bit     closure_seen = 0;
  int     mismatches = 0;
  longint first_cycles[$];
  int     first_blocks[$];

  // fail and finish
  task automatic fail(input string message);
    errors++;
    if (errors <= 30)
      $display("BENCH FAIL %s (test %s, %0.3f ns)", message, test_name, $realtime);
    if (errors > 200) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end
  endtask

  function automatic int total_errors();
    return errors + apb.errors + source.errors + sink.errors;
  endfunction

  task automatic finish_run();
    int total;
    total = total_errors();
    $display("test %s: %0d blocks, %0d rows checked, %0d core resets, %0d errors",
             test_name, blocks_out, rows_out, core_closures, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL test %s with %0d errors", test_name, total);
    $finish;
  endtask

  // clocks
  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value))
      clk_period = value;
    core_reset_ns = (24.0 * clk_period > 4.0 * pclk_period) ? 24.0 * clk_period : 4.0 * pclk_period;
    apb_reset_ns = (8.0 * clk_period > 4.0 * pclk_period) ? 8.0 * clk_period : 4.0 * pclk_period;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    pclk_phase = 0.5 + real'($urandom % 900) / 100.0;
    #(pclk_phase);
    forever #(pclk_period / 2.0) pclk = ~pclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge clk)
    last_clk_rise = $realtime;

  always @(posedge pclk)
    last_pclk_rise = $realtime;

  // watchdog
  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        $display("BENCH FAIL watchdog: test %s still running at %0.1f ns", test_name, $realtime);
        $finish;
      end
    end
  end

  // Ports closed by a reset must not take or offer a transfer.
  always @(posedge clk) begin
    if (core_closed && in_ready !== 1'b0)
      fail("in_ready not low while the core is in reset");
    if (core_closed && out_valid !== 1'b0)
      fail("out_valid not low while the core is in reset");
  end

  always @(posedge pclk) begin
    if (apb_closed && apb_pready !== 1'b0)
      fail("apb_pready not low while the APB side is in reset");
  end

  // control outputs known once the resets have acted
  always @(posedge clk) begin
    if (armed && !core_closed && $isunknown({in_ready, out_valid}))
      fail("in_ready or out_valid unknown outside reset");
  end

  always @(posedge pclk) begin
    if (armed && !apb_closed && $isunknown({apb_pready, irq}))
      fail("apb_pready or irq unknown outside reset");
  end

  // input and output monitors
  always @(posedge clk) begin
    if (armed && in_valid === 1'b1 && in_ready === 1'b1)
      note_input(source.next_index);
    if (armed && out_valid === 1'b1 && out_ready === 1'b1)
      note_output(out_data, out_first, out_last);
    if (core_closed && !closure_seen) begin
      closure_seen = 1;
      core_closures++;
      expect_queue.delete();
      open_clean = 0;
      out_in_block = 0;
    end
    if (!core_closed)
      closure_seen = 0;
  end

  task automatic note_input(input int index);
    int b;
    while (track_block < block_count
           && index >= block_in_start(track_block) + block_in_words(track_block))
      track_block++;
    if (track_block >= block_count || index < block_in_start(track_block))
      return;
    b = track_block;
    if (index == block_in_start(b)) begin
      open_block = b;
      open_clean = 1;
    end
    if (index == block_in_start(b) + block_in_words(b) - 1) begin
      if (open_block == b && open_clean && !block_flag(b, FlagDropped))
        expect_queue.push_back(b);
      open_block = -1;
    end
  endtask

  task automatic note_output(input logic [127:0] row, input logic first, input logic last);
    logic [127:0] expected;

    if (first) begin
      if (out_in_block)
        fail($sformatf("out_first inside block %0d after %0d rows, without out_last", out_block, out_row));
      out_in_block = 1;
      out_row = 0;
      if (expect_queue.size() == 0) begin
        fail("output block that no accepted input block explains");
        out_block = -1;
      end else begin
        out_block = expect_queue.pop_front();
        first_cycles.push_back(cycle);
        first_blocks.push_back(out_block);
      end
    end else if (!out_in_block) begin
      fail("output row outside a block (no out_first)");
      return;
    end

    if (out_block >= 0) begin
      if (out_row >= block_rows(out_block)) begin
        fail($sformatf("block %0d longer than its %0d rows", out_block, block_rows(out_block)));
      end else if (!block_flag(out_block, FlagNoData)) begin
        expected = row_mem[block_out_start(out_block) + out_row];
        if (row !== expected) begin
          mismatches++;
          if (mismatches <= 8)
            fail($sformatf("block %0d row %0d: got %032h expected %032h", out_block, out_row, row, expected));
          else
            errors++;
        end
      end
    end
    out_row++;
    rows_out++;

    if (last) begin
      if (out_block >= 0 && out_row != block_rows(out_block))
        fail($sformatf("block %0d ended after %0d rows, expected %0d", out_block, out_row, block_rows(out_block)));
      out_in_block = 0;
      blocks_out++;
    end else if (out_block >= 0 && out_row == block_rows(out_block)) begin
      fail($sformatf("block %0d: no out_last on row %0d", out_block, out_row - 1));
    end
  endtask

  // vector loading
  task automatic load_program(input string name);
    string path;
    for (int i = 0; i < ProgDepth; i++)
      prog_mem[i] = '0;
    path = {"tests/cases/", name, ".cfg.hex"};
    $readmemh(path, prog_mem);
    prog_name = name;
    prog_pc = 0;
    if (prog_mem[0][79:76] == 4'(ProgEnd))
      fail({"empty or missing program ", path});
  endtask

  // A case is an input stream, its block table and the expected rows.
  task automatic load_case(input string name);
    string base;
    base = {"tests/cases/", name};
    for (int i = 0; i < BlockDepth; i++)
      block_mem[i] = '0;
    for (int i = 0; i < RowDepth; i++)
      row_mem[i] = '0;
    $readmemh({base, ".blk.hex"}, block_mem);
    $readmemh({base, ".out.hex"}, row_mem);
    source.load({base, ".in.hex"});
    block_count = 0;
    while (block_count < BlockDepth && block_in_words(block_count) != 0)
      block_count++;
    if (block_count == 0)
      fail({"empty or missing case ", base});
    source_words = (block_count == 0) ? 0
                   : block_in_start(block_count - 1) + block_in_words(block_count - 1);
    track_block = 0;
    open_block = -1;
    open_clean = 0;
  endtask

  task automatic play_blocks(input int first_block, input int last_block);
    source.play(block_in_start(first_block), block_in_start(last_block) + block_in_words(last_block));
  endtask

  // APB accesses
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    int status;
    apb.write(address, data, status);
    if (status != ApbOk)
      fail($sformatf("APB write 0x%03h = 0x%08h ended with status %0d", address, data, status));
  endtask

  task automatic apb_write_status(input logic [11:0] address, input logic [31:0] data, output int status);
    apb.write(address, data, status);
  endtask

  task automatic apb_write_refused(input logic [11:0] address, input logic [31:0] data);
    int status;
    apb.write(address, data, status);
    if (status != ApbError)
      fail($sformatf("APB write 0x%03h = 0x%08h was not refused", address, data));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    int status;
    apb.read(address, data, status);
    if (status != ApbOk)
      fail($sformatf("APB read 0x%03h ended with status %0d", address, status));
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("APB read 0x%03h: got 0x%08h expected 0x%08h (mask 0x%08h)", address, data, expected, mask));
  endtask

  task automatic start_array();
    apb_write(RegCtrl, 32'h1);
  endtask

  // STOP lets started blocks finish; the array reports stopped afterwards.
  task automatic stop_array(input int max_polls);
    logic [31:0] status;
    apb_write(RegCtrl, 32'h2);
    for (int i = 0; i < max_polls; i++) begin
      apb_read(RegStatus, status);
      if (!status[StatusRunning] && !status[StatusStopping])
        return;
    end
    fail("the array did not report stopped after STOP");
  endtask

  // Runs a program section up to its end mark. The first section configures
  // the array, a second one (where present) holds checks for after the run.
  // A program may also start and stop the array and play blocks of the case.
  task automatic run_section();
    while (prog_pc < ProgDepth) begin
      int op;
      logic [11:0] address;
      logic [31:0] mask;
      logic [31:0] data;
      op = int'(prog_mem[prog_pc][79:76]);
      address = prog_mem[prog_pc][75:64];
      mask = prog_mem[prog_pc][63:32];
      data = prog_mem[prog_pc][31:0];
      prog_pc++;
      if (op == ProgEnd)
        break;
      case (op)
        ProgWrite: apb_write(address, data);
        ProgReadCheck: apb_check(address, data, mask);
        ProgWriteRefused: apb_write_refused(address, data);
        ProgStart: start_array();
        ProgStop: stop_array(400);
        ProgPlay: begin
          play_blocks(int'(data), int'(mask));
          wait_drained(40000);
        end
        default: fail($sformatf("program %s: unknown operation %0d at entry %0d", prog_name, op, prog_pc - 1));
      endcase
    end
  endtask

  task automatic run_program(input string name);
    load_program(name);
    run_section();
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(RegStatus, status);
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    for (int i = 0; i < 100; i++) begin
      read_status(status);
      if (!status[StatusCoreReset])
        return;
    end
    fail("STATUS kept reporting the core in reset");
  endtask

  task automatic check_errors(input logic [5:0] expected, input logic [5:0] mask);
    apb_check(RegError, {26'b0, expected}, {26'b0, mask});
  endtask

  task automatic clear_errors();
    apb_write(RegError, 32'h3F);
    check_errors(6'h00, 6'h3F);
  endtask

  // Waits until the source has sent everything and every accepted block has
  // left the output.
  task automatic wait_drained(input int max_cycles);
    int count;
    count = 0;
    while (!(source.idle() && expect_queue.size() == 0 && !out_in_block)) begin
      @(posedge clk);
      count++;
      if (count > max_cycles) begin
        fail($sformatf("output not drained after %0d cycles: %0d blocks pending, source at word %0d of %0d",
                       max_cycles, expect_queue.size(), source.next_index, source.end_index));
        return;
      end
    end
    repeat (4) @(posedge clk);
  endtask

  // reset pulses
  // Reset edges are placed away from both clocks' rising edges, so that the
  // synchronizer models above see them in the same cycle as the design.
  task automatic avoid_clock_edges();
    for (int i = 0; i < 8; i++) begin
      real since_clk;
      real since_pclk;
      since_clk = $realtime - last_clk_rise;
      since_pclk = $realtime - last_pclk_rise;
      if (since_clk > edge_margin && since_clk < clk_period - edge_margin
          && since_pclk > edge_margin && since_pclk < pclk_period - edge_margin)
        return;
      #(2.0 * edge_margin);
    end
  endtask

  task automatic quiet_point();
    @(negedge clk);
    avoid_clock_edges();
  endtask

  task automatic hold_reset(input real length);
    #(length);
    avoid_clock_edges();
  endtask

  task automatic pulse_core_reset();
    quiet_point();
    rst_n = 1'b0;
    hold_reset(core_reset_ns);
    rst_n = 1'b1;
  endtask

  task automatic wait_ports_open();
    repeat (6) @(posedge pclk);
    repeat (4) @(posedge clk);
  endtask

  // Both resets from time 0, at their minimum length.
  task automatic bring_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(core_reset_ns > apb_reset_ns ? core_reset_ns : apb_reset_ns);
    quiet_point();
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_ports_open();
    armed = 1;
    sink.armed = 1;
  endtask

  // After a core reset the array has lost its configuration.
  task automatic restart_program(input string name);
    wait_core_ready();
    run_program(name);
    start_array();
  endtask

  task automatic write_coef_row(input logic [7:0] row, input logic [47:0] value);
    apb_write(RegCoefAddr, {24'b0, row});
    apb_write(RegCoefLo, value[31:0]);
    apb_write(RegCoefHi, {16'b0, value[47:32]});
  endtask

  task automatic read_coef_row(input logic [7:0] row, output logic [47:0] value);
    logic [31:0] high;
    logic [31:0] low;
    apb_write(RegCoefAddr, {24'b0, row});
    apb_read(RegCoefHi, high);
    apb_read(RegCoefLo, low);
    value = {high[15:0], low};
  endtask

  task automatic check_irq();
    logic [31:0] error_bits;
    logic [31:0] enables;
    apb_read(RegError, error_bits);
    apb_read(RegIrqEn, enables);
    @(posedge pclk);
    if (irq !== |(error_bits[5:0] & enables[5:0]))
      fail($sformatf("irq is %b with ERROR 0x%02h and IRQ_EN 0x%02h", irq, error_bits[5:0], enables[5:0]));
  endtask

  // common steps
  task automatic wait_blocks(input int target, input int max_cycles);
    int count;
    count = 0;
    while (blocks_out < target) begin
      @(posedge clk);
      count++;
      if (count > max_cycles) begin
        fail($sformatf("only %0d of %0d blocks out after %0d cycles", blocks_out, target, max_cycles));
        return;
      end
    end
  endtask

  task automatic wait_source_idle(input int max_cycles);
    int count;
    count = 0;
    while (!source.idle()) begin
      @(posedge clk);
      count++;
      if (count > max_cycles) begin
        fail($sformatf("input stream stalled at word %0d", source.next_index));
        return;
      end
    end
  endtask

  function automatic int next_header(input int index);
    for (int b = 0; b < block_count; b++)
      if (block_in_start(b) >= index)
        return b;
    return -1;
  endfunction

  task automatic report_throughput();
    real worst;
    real mean;
    real per;
    longint span;
    int rows;
    worst = 0.0;
    span = 0;
    rows = 0;
    if (first_cycles.size() < 2) begin
      fail("too few output blocks for the throughput figure");
      return;
    end
    for (int i = 1; i < first_cycles.size(); i++) begin
      per = real'(first_cycles[i] - first_cycles[i - 1]) / real'(block_rows(first_blocks[i]));
      $display("block %0d: %0d subcarriers, first row %0d cycles after block %0d's, %0.2f cycles per subcarrier",
               first_blocks[i], block_rows(first_blocks[i]), first_cycles[i] - first_cycles[i - 1],
               first_blocks[i - 1], per);
      if (per > worst)
        worst = per;
      span += first_cycles[i] - first_cycles[i - 1];
      rows += block_rows(first_blocks[i]);
    end
    mean = real'(span) / real'(rows);
    $display("mean %0.2f cycles per subcarrier over %0d subcarriers", mean, rows);
    if (worst == real'(int'(worst)))
      $display("FIGURE cycles_per_subcarrier %0d", int'(worst));
    else
      $display("FIGURE cycles_per_subcarrier %0.2f", worst);
  endtask

  // The program's period, as the APB side holds it.
  task automatic read_period(output int period);
    logic [31:0] value;
    apb_read(RegPeriod, value);
    period = int'(value[5:0]) + 1;
  endtask

  // 1, 2: sustained MMSE workload
  task automatic test_workload();
    watchdog_ns = 120000.0;
    bring_up();
    run_program("mmse");
    load_case("workload");
    start_array();
    play_blocks(0, block_count - 1);
    wait_drained(80000);
    check_errors(6'h00, 6'h3F);
    report_throughput();
  endtask

  task automatic test_slow_sink();
    watchdog_ns = 150000.0;
    bring_up();
    sink.mode = sink.ModeOneIn;
    sink.one_in = 32;
    run_program("mmse");
    load_case("slow_sink");
    start_array();
    play_blocks(0, block_count - 1);
    wait_drained(120000);
    check_errors(6'h00, 6'h3F);
  endtask

  // 3, 4: directed programs against the array model
  task automatic run_directed(input string name, input bit first);
    if (!first) begin
      pulse_core_reset();
      wait_ports_open();
    end
    restart_program(name);
    load_case(name);
    play_blocks(0, block_count - 1);
    wait_drained(40000);
    run_section();
  endtask

  task automatic test_links();
    watchdog_ns = 60000.0;
    bring_up();
    source.gap_percent = 30;
    sink.mode = sink.ModeRandom;
    sink.ready_percent = 50;
    run_directed("links", 1);
  endtask

  // A script starts, stops and plays blocks itself.
  task automatic run_script(input string name, input bit first);
    if (!first) begin
      pulse_core_reset();
      wait_ports_open();
    end
    wait_core_ready();
    load_case(name);
    run_program(name);
  endtask

  task automatic test_arith();
    watchdog_ns = 400000.0;
    bring_up();
    source.gap_percent = 10;
    run_script("arith_alu", 1);
    run_script("arith_div", 0);
    run_script("arith_cmp", 0);
    run_script("arith_poly", 0);
    run_script("arith_round", 0);
    run_script("arith_sat", 0);
  endtask

  // 5: core reset alone in mid-traffic, at each phase of a stream transfer
  task automatic reset_at_phase(input int phase);
    bit hit;
    int count;
    hit = 0;
    count = 0;
    while (!hit) begin
      real since;
      @(negedge clk);
      count++;
      case (phase)
        0: hit = in_valid && in_ready;
        1: hit = in_valid && !in_ready;
        2: hit = out_valid && out_ready && !out_first;
        3: hit = out_valid && !out_ready;
        default: hit = !in_valid && !out_valid;
      endcase
      since = $realtime - last_pclk_rise;
      if (since < edge_margin || since > pclk_period - edge_margin)
        hit = 0;
      if (count > 20000) begin
        $display("note: stream phase %0d not reached, resetting anyway", phase);
        avoid_clock_edges();
        hit = 1;
      end
    end
    rst_n = 1'b0;
  endtask

  task automatic test_reset_core();
    logic [31:0] period_before;
    logic [31:0] period_after;
    watchdog_ns = 200000.0;
    bring_up();
    run_program("pass");
    start_array();
    load_case("resets");
    source.gap_percent = 20;
    sink.mode = sink.ModeRandom;
    sink.ready_percent = 60;
    play_blocks(0, block_count - 1);

    for (int i = 0; i < 10; i++) begin
      int status;
      int target;
      wait_blocks(blocks_out + 1, 20000);
      apb_read(RegPeriod, period_before);

      // reset, at its minimum length
      reset_at_phase(i % 5);
      source.gap_percent = 0;
      if (i % 2 == 0) begin
        target = next_header(source.next_index + 1);
        if (target >= 0)
          source.play(block_in_start(target), source_words);
      end
      hold_reset(core_reset_ns);
      rst_n = 1'b1;

      // The first APB access after release is a core command. It either
      // completes or is refused while the core still shows in reset.
      apb_write_status(RegPeriod, period_before ^ 32'h1, status);
      apb_read(RegPeriod, period_after);
      if (status == ApbOk && period_after[5:0] !== (period_before[5:0] ^ 6'h1))
        fail("PERIOD write after a core reset completed but did not take effect");
      if (status == ApbError && period_after[5:0] !== period_before[5:0])
        fail("PERIOD write after a core reset was refused but took effect");
      if (status == ApbAborted)
        fail("APB access after a core reset was aborted");

      source.gap_percent = 20;
      restart_program("pass");
    end

    source.gap_percent = 0;
    sink.ready_percent = 90;
    wait_drained(60000);
    check_errors(6'h00, 6'h3F);
    if (blocks_out < 12)
      fail($sformatf("only %0d blocks came through the reset sequence", blocks_out));
  endtask

  // 6: core reset in each cycle of a crossing command
  task automatic test_reset_cross();
    localparam logic [7:0] RowA = 8'h11;
    localparam logic [7:0] RowB = 8'h22;
    logic [47:0] value_a;
    logic [47:0] value_b;
    real duration;
    int steps;

    watchdog_ns = 250000.0;
    bring_up();
    apb_write(RegIrqEn, 32'h2A);
    value_b = 48'h0B0B_1111_2222;
    write_coef_row(RowB, value_b);
    value_a = 48'h0A0A_3333_4444;
    write_coef_row(RowA, value_a);
    duration = apb.last_end_ns - apb.last_start_ns;
    steps = int'((duration + 2.0 * pclk_period) / clk_period) + 1;
    $display("coefficient write takes %0.1f ns, %0d reset positions", duration, steps);

    for (int k = 0; k < steps; k++) begin
      logic [47:0] next_value;
      logic [47:0] found;
      logic [31:0] early_data;
      logic [31:0] late_data;
      int status_hit;
      int status_after;
      bit is_write;

      is_write = (k % 2) == 0;
      next_value = {16'(16'h5000 + k), 16'(16'h6000 + k), 16'(16'h7000 + k)};
      apb_write(RegCoefAddr, {24'b0, RowA});
      apb_write(RegCoefLo, next_value[31:0]);

      fork
        begin
          if (is_write)
            apb.write(RegCoefHi, {16'b0, next_value[47:32]}, status_hit);
          else
            apb.read(RegCoefHi, early_data, status_hit);
        end
        begin
          @(posedge pclk);
          repeat (k) @(negedge clk);
          avoid_clock_edges();
          rst_n = 1'b0;
          hold_reset(core_reset_ns);
          rst_n = 1'b1;
        end
      join

      // first cycle after release
      apb.read(RegCoefHi, late_data, status_after);

      wait_core_ready();
      read_coef_row(RowA, found);
      if (is_write && status_hit == ApbOk && found !== next_value)
        fail($sformatf("position %0d: completed write lost, row holds %012h", k, found));
      if (is_write && status_hit != ApbOk && found !== next_value && found !== value_a)
        fail($sformatf("position %0d: refused write left %012h", k, found));
      if (!is_write && found !== value_a)
        fail($sformatf("position %0d: read changed the row to %012h", k, found));
      if (!is_write && status_hit == ApbOk && early_data[15:0] !== value_a[47:32])
        fail($sformatf("position %0d: read returned %04h", k, early_data[15:0]));
      if (status_after == ApbOk && late_data[15:0] !== found[47:32])
        fail($sformatf("position %0d: first read after release returned %04h, row holds %04h",
                       k, late_data[15:0], found[47:32]));
      if (status_after == ApbAborted || status_hit == ApbAborted)
        fail($sformatf("position %0d: access aborted without an APB reset", k));
      value_a = found;

      read_coef_row(RowB, found);
      if (found !== value_b)
        fail($sformatf("position %0d: row B reads %012h", k, found));
      apb_check(RegIrqEn, 32'h2A, 32'h3F);
    end
  endtask

  // 7: APB reset alone in mid-command, with traffic on both streams
  task automatic test_reset_apb();
    localparam logic [7:0] Row = 8'h33;
    logic [47:0] value;
    real duration;
    int steps;

    watchdog_ns = 150000.0;
    bring_up();
    run_program("pass");
    start_array();
    load_case("resets");
    source.gap_percent = 10;
    sink.mode = sink.ModeRandom;
    sink.ready_percent = 80;
    play_blocks(0, block_count - 1);

    value = 48'h0C0C_5555_6666;
    write_coef_row(Row, value);
    duration = apb.last_end_ns - apb.last_start_ns;
    steps = int'((duration + pclk_period) / (pclk_period / 2.0)) + 1;

    for (int k = 0; k < steps; k++) begin
      logic [47:0] next_value;
      logic [47:0] found;
      logic [31:0] status_bits;
      int status_hit;

      next_value = {16'(16'h1000 + k), 16'(16'h2000 + k), 16'(16'h3000 + k)};
      apb_write(RegIrqEn, 32'h3F);
      apb_write(RegCfgLo, 32'hC0DE_0000 | k);
      apb_write(RegCoefAddr, {24'b0, Row});
      apb_write(RegCoefLo, next_value[31:0]);

      fork
        apb.write(RegCoefHi, {16'b0, next_value[47:32]}, status_hit);
        begin
          @(posedge pclk);
          #(real'(k) * pclk_period / 2.0 + pclk_period / 4.0);
          avoid_clock_edges();
          presetn = 1'b0;
          hold_reset(apb_reset_ns);
          presetn = 1'b1;
        end
      join

      // first cycle after release
      apb_check(RegIrqEn, 32'h0, 32'h3F);
      apb_check(RegCfgLo, 32'h0, 32'hFFFF_FFFF);
      apb_check(RegCoefAddr, 32'h0, 32'hFF);
      apb_check(RegPeriod, 32'd31, 32'h3F);
      apb_check(RegWindow, 32'd1024, 32'hFFFF);
      read_status(status_bits);
      if (!status_bits[StatusRunning] || status_bits[StatusCoreReset])
        fail($sformatf("APB reset changed the core's state: STATUS 0x%02h", status_bits[3:0]));

      read_coef_row(Row, found);
      if (status_hit == ApbOk && found !== next_value)
        fail($sformatf("position %0d: completed write lost, row holds %012h", k, found));
      if (status_hit != ApbOk && found !== next_value && found !== value)
        fail($sformatf("position %0d: interrupted write left %012h", k, found));
      value = found;
    end

    source.gap_percent = 0;
    sink.ready_percent = 100;
    wait_drained(60000);
    check_errors(6'h00, 6'h3F);
    if (core_closures != 1)
      fail("an APB reset disturbed the core's streams");
  endtask

  // 8: both resets together, from a random start state
  // Accesses to a design that has not been reset may never complete, so
  // they run until presetn aborts them.
  task automatic random_apb_traffic();
    while (presetn) begin
      logic [31:0] data;
      int status;
      logic [11:0] address;
      address = {($urandom % 2) != 0 ? 4'h1 : 4'h0, 6'($urandom % 16), 2'b00};
      if (($urandom % 2) != 0)
        apb.write(address, $urandom, status);
      else
        apb.read(address, data, status);
    end
  endtask

  task automatic test_reset_both();
    watchdog_ns = 150000.0;
    rst_n = 1'b1;
    presetn = 1'b1;
    load_case("resets");

    for (int i = 0; i < SourceDepth - source_words && i < 400; i++)
      source.words[source_words + i] = {2'b00, 1'($urandom % 40 == 0), 1'($urandom % 40 == 0),
                                        $urandom, $urandom, $urandom, $urandom};
    source.gap_percent = 30;
    source.play(source_words, source_words + 400);
    sink.mode = sink.ModeRandom;
    sink.ready_percent = 50;

    for (int i = 0; i < 3; i++) begin
      int target;

      if (i == 0) begin
        fork
          random_apb_traffic();
        join_none
        repeat (50 + $urandom % 300) @(posedge clk);
      end else begin
        wait_blocks(blocks_out + 1 + $urandom % 2, 20000);
        repeat ($urandom % 200) @(posedge clk);
      end

      // both resets, at the longer minimum length
      quiet_point();
      rst_n = 1'b0;
      presetn = 1'b0;
      target = (i == 0) ? 0 : next_header(source.next_index + 1);
      if (target >= 0)
        source.play(block_in_start(target), source_words);
      source.gap_percent = 0;
      hold_reset(core_reset_ns > apb_reset_ns ? core_reset_ns : apb_reset_ns);
      rst_n = 1'b1;
      presetn = 1'b1;
      armed = 1;
      sink.armed = 1;

      // first cycle after release
      wait (!apb.busy);
      apb_check(RegId, IdValue, 32'hFFFF_FFFF);
      apb_check(RegIrqEn, 32'h0, 32'h3F);
      restart_program("pass");
      source.gap_percent = 20;
    end

    source.gap_percent = 0;
    sink.ready_percent = 90;
    wait_drained(60000);
    check_errors(6'h00, 6'h3F);
    if (blocks_out < 4)
      fail($sformatf("only %0d blocks came through the reset sequence", blocks_out));
  endtask

  // 9: framing errors on the input stream
  task automatic test_framing();
    watchdog_ns = 120000.0;
    bring_up();
    run_program("pass");
    start_array();
    load_case("framing");
    source.gap_percent = 15;
    sink.mode = sink.ModeRandom;
    sink.ready_percent = 70;
    for (int b = 0; b < block_count; b++) begin
      if (block_flag(b, FlagTestMode)) begin
        test_mode_blocks(b);
        break;
      end
      play_blocks(b, b);
      wait_drained(30000);
      repeat (8) @(posedge clk);
      if (block_flag(b, FlagInputError)) begin
        check_errors(6'h01, 6'h01);
        apb_write(RegError, 32'h1);
      end
      check_errors(6'h00, 6'h3F);
    end
  endtask

  // The blocks from first to the end are written with test_mode high while
  // the array is stopped, so no SRAM may take them. test_mode also opens every
  // clock gate, which can change any context, so all of them are written
  // again before the array restarts.
  task automatic test_mode_blocks(input int first);
    stop_array(400);
    quiet_point();
    test_mode = 1'b1;
    play_blocks(first, block_count - 1);
    wait_source_idle(5000);
    repeat (4) @(posedge clk);
    @(negedge clk);
    test_mode = 1'b0;
    run_program("blank");
    run_program("pass");
    start_array();
    wait_drained(30000);
    check_errors(6'h00, 6'h3F);
  endtask

  // 10: run control and writes while running
  task automatic refused_writes();
    apb_write_refused(RegPeriod, 32'h3E);
    apb_write_refused(RegFeed + 12'h004, 32'h2);
    apb_write_refused(RegLoad, 32'h0000_FF03);
    apb_write(RegCfgLo, 32'h0000_0001);
    apb_write_refused(RegCfgHi, 32'h8000_0000 | (KindAluCtx << 24));
    apb_write_refused(RegCfgHi, 32'h8000_0000 | (KindSfuCtx << 24));
    apb_write_refused(RegCfgHi, 32'h8000_0000 | (KindCoef << 24));
    apb_write_refused(RegCfgHi, 32'h8000_0000 | (KindPeriod << 24));
    apb_write_refused(RegCfgHi, 32'h8000_0000 | (KindTagcfg << 24));
  endtask

  task automatic test_run_control();
    logic [31:0] status;
    logic [31:0] period_value;
    logic [31:0] feed_value;
    logic [31:0] cfg_high;
    logic [31:0] window_value;
    int period;
    int stop_block;
    int seen_blocks;
    longint start_cycle;
    bit stopping_seen;

    watchdog_ns = 150000.0;
    bring_up();
    run_program("pass");
    load_case("run_control");
    read_status(status);
    if (status[1:0] !== 2'b00)
      fail($sformatf("STATUS 0x%02h before START", status[3:0]));
    read_period(period);
    apb_read(RegPeriod, period_value);
    apb_read(RegFeed + 12'h004, feed_value);
    apb_write(RegCfgLo, 32'h0);
    apb_write(RegCfgHi, 32'h0);
    apb_read(RegCfgHi, cfg_high);

    start_array();
    for (int i = 0; i < 20 && !status[StatusRunning]; i++)
      read_status(status);
    if (!status[StatusRunning])
      fail("STATUS does not show running after START");
    play_blocks(0, block_count - 1);
    wait_blocks(1, 20000);

    // refused while running, with no effect
    refused_writes();
    apb_check(RegPeriod, period_value, 32'h3F);
    apb_check(RegFeed + 12'h004, feed_value, 32'h3);
    apb_check(RegCfgHi, cfg_high, 32'hFFFF_FFFF);
    apb_write(RegCfgHi, 32'h0);
    apb_write(RegError, 32'h3F);
    apb_read(RegWindow, window_value);
    apb_write(RegWindow, window_value);
    start_array();

    // STOP while a block is being fed: it finishes, the next one waits
    stop_block = first_cycles.size() + 1;
    if (stop_block + 2 > block_count)
      fail("run_control: the traffic ran ahead of the test");
    wait (first_cycles.size() >= stop_block);
    apb_write(RegCtrl, 32'h2);
    stopping_seen = 0;
    status = 32'h1;
    for (int i = 0; i < 400 && (status[StatusRunning] || status[StatusStopping]); i++) begin
      read_status(status);
      if (status[StatusStopping] && !stopping_seen) begin
        stopping_seen = 1;
        apb_write_refused(RegPeriod, period_value);
      end
    end
    if (status[StatusRunning] || status[StatusStopping])
      fail("the array did not report stopped after STOP");
    if (first_cycles.size() < stop_block + 1)
      fail($sformatf("stopped reported before block %0d had closed", stop_block));
    wait (!out_in_block);
    seen_blocks = first_cycles.size();
    repeat (2000) @(posedge clk);
    if (first_cycles.size() != seen_blocks || out_in_block)
      fail("a block started while the array was stopped");

    // accepted while stopped
    apb_write(RegPeriod, period_value);
    apb_write(RegFeed + 12'h004, feed_value);

    // START acts at a block boundary: the next block is fed whole
    start_cycle = cycle;
    start_array();
    wait_blocks(seen_blocks + 1, 20000);
    if (first_cycles[seen_blocks] - start_cycle < longint'(period) * block_rows(first_blocks[seen_blocks]))
      fail($sformatf("block %0d came out %0d cycles after START, too soon to have been fed whole",
                     first_blocks[seen_blocks], first_cycles[seen_blocks] - start_cycle));
    wait_drained(60000);
    check_errors(6'h00, 6'h3F);
    stop_array(400);

    // Sign-off takes twelve runs at most, so the stop_drain sequence also
    // ends this run, after a core reset.
    stop_after_rows(0);
  endtask

  // 11: a stray result word costs one block only
  task automatic test_collector();
    watchdog_ns = 120000.0;
    bring_up();
    run_program("pass32");
    start_array();
    load_case("collector_one");
    play_blocks(0, block_count - 1);
    wait_drained(40000);
    check_errors(6'h00, 6'h3F);
    stop_array(400);

    run_program("collector_bad");
    start_array();
    load_case("collector_bad");
    play_blocks(0, block_count - 1);
    wait_drained(40000);
    stop_array(400);
    check_errors(6'h02, 6'h02);
    clear_errors();

    run_program("collector_fix");
    start_array();
    load_case("collector_after");
    play_blocks(0, block_count - 1);
    wait_drained(40000);
    check_errors(6'h00, 6'h3F);
  endtask

  // 12: registers, coefficient store, LOAD and a POLY program, interrupt
  task automatic test_apb();
    logic [31:0] value;
    int status;

    watchdog_ns = 150000.0;
    bring_up();

    // values after reset
    apb_check(RegId, IdValue, 32'hFFFF_FFFF);
    apb_check(RegId | 12'h3, IdValue, 32'hFFFF_FFFF);
    apb_check(RegStatus, 32'h0, 32'hF);
    apb_check(RegError, 32'h0, 32'h3F);
    apb_check(RegIrqEn, 32'h0, 32'h3F);
    apb_check(RegPeriod, 32'd31, 32'h3F);
    apb_check(RegWindow, 32'd1024, 32'hFFFF);
    apb_check(RegCtrl, 32'h0, 32'hFFFF_FFFF);
    apb_check(RegLoad, 32'h0, 32'hFFFF_FFFF);
    apb_check(RegTagcfg, 32'h0, 32'hFFFF_FFFF);
    for (int i = 0; i < 64; i++)
      apb_check(RegFeed + 12'(4 * i), 32'h0, 32'h3);

    // writes that are ignored without an error
    apb_write(RegId, 32'h0);
    apb_write(RegStatus, 32'hF);
    apb_write(RegTagcfg, 32'hFFFF_FFFF);
    apb_check(RegId, IdValue, 32'hFFFF_FFFF);
    apb_check(RegStatus, 32'h0, 32'hF);
    apb_check(RegTagcfg, 32'h0, 32'hFFFF_FFFF);

    // read-write registers
    apb_write(RegIrqEn, 32'hFFFF_FFFF);
    apb_check(RegIrqEn, 32'h3F, 32'h3F);
    apb_write(RegIrqEn, 32'h0000_0015);
    apb_check(RegIrqEn, 32'h15, 32'h3F);
    apb_write(RegPeriod, 32'hFFFF_FFE5);
    apb_check(RegPeriod, 32'h25, 32'h3F);
    apb_write(RegCfgLo, 32'hA5A5_5A5A);
    apb_check(RegCfgLo, 32'hA5A5_5A5A, 32'hFFFF_FFFF);
    apb_write(RegCfgHi, 32'h8012_3456 & ~(32'hF << 24));
    apb_check(RegCfgHi, 32'h8012_3456 & ~(32'hF << 24), 32'hFFFF_FFFF);
    apb_write(RegCoefAddr, 32'hFFFF_FF5C);
    apb_check(RegCoefAddr, 32'h5C, 32'hFF);
    apb_write(RegCoefLo, 32'h1357_9BDF);
    apb_check(RegCoefLo, 32'h1357_9BDF, 32'hFFFF_FFFF);
    apb_write(RegWindow, 32'hFFFF_1234);
    apb_check(RegWindow, 32'h1234, 32'hFFFF);
    for (int i = 0; i < 64; i++)
      apb_write(RegFeed + 12'(4 * i), 32'((i * 7 + 1) % 4) | 32'hFFFF_FFFC);
    for (int i = 0; i < 64; i++)
      apb_check(RegFeed + 12'(4 * i), 32'((i * 7 + 1) % 4), 32'h3);

    // unlisted addresses
    for (int i = 0; i < 4; i++) begin
      logic [11:0] address;
      address = (i == 0) ? 12'h038 : (i == 1) ? 12'h0FC : (i == 2) ? 12'h200 : 12'hFFC;
      apb.read(address, value, status);
      if (status != ApbError || value !== 32'h0)
        fail($sformatf("unlisted address 0x%03h read 0x%08h with status %0d", address, value, status));
      apb.write(address, 32'hFFFF_FFFF, status);
      if (status != ApbError)
        fail($sformatf("unlisted address 0x%03h write not refused", address));
    end
    apb_check(RegIrqEn, 32'h15, 32'h3F);
    apb_check(RegCfgLo, 32'hA5A5_5A5A, 32'hFFFF_FFFF);

    // interrupt from an input framing error
    load_case("poly");
    apb_write(RegIrqEn, 32'h0);
    play_blocks(0, 0);
    wait_source_idle(2000);
    repeat (8) @(posedge clk);
    check_errors(6'h01, 6'h3F);
    check_irq();
    apb_write(RegIrqEn, 32'h1);
    check_irq();
    apb_write(RegIrqEn, 32'h3E);
    check_irq();
    apb_write(RegIrqEn, 32'h3F);
    check_irq();
    apb_write(RegError, 32'h1);
    check_errors(6'h00, 6'h3F);
    check_irq();
    apb_write(RegIrqEn, 32'h0);

    // coefficient store, LOAD and POLY
    run_program("poly");
    start_array();
    play_blocks(1, block_count - 1);
    wait_drained(40000);
    run_section();
  endtask

  // 13: STOP after clean traffic stages no word
  // Each block is run alone and ended by a STOP written d cycles after its
  // row was taken, for d = 0 to 63. The write starts on a pclk edge, so the
  // STOP reaches the tiles in steps of about 8.5 cycles, not one.
  bit irq_watch = 0;
  bit irq_seen = 0;

  always @(posedge pclk) begin
    if (irq_watch && irq === 1'b1)
      irq_seen = 1;
  end

  task automatic stop_after_rows(input bit first);
    logic [31:0] error_bits;
    int done;

    if (!first) begin
      pulse_core_reset();
      wait_ports_open();
    end
    wait_core_ready();
    run_program("stop_drain");
    load_case("stop_drain");
    apb_write(RegIrqEn, 32'h2);
    irq_watch = 1;
    done = blocks_out;

    for (int d = 0; d < block_count; d++) begin
      start_array();
      play_blocks(d, d);
      wait_blocks(done + d + 1, 5000);
      repeat (d) @(posedge clk);
      stop_array(400);

      // Writes in flight at the STOP can stage a word that reaches the
      // collector after the STOP word has come back, so ERROR is read later.
      repeat (32) @(posedge clk);
      apb_read(RegError, error_bits);
      if (error_bits[5:0] !== 6'h00 || irq_seen) begin
        fail($sformatf("STOP written %0d cycles after the row: ERROR 0x%02h, irq %s",
                       d, error_bits[5:0], irq_seen ? "raised" : "low"));
        apb_write(RegError, 32'h3F);
        repeat (4) @(posedge pclk);
        irq_seen = 0;
      end
    end

    irq_watch = 0;
    apb_write(RegIrqEn, 32'h0);
    wait_drained(2000);
    check_errors(6'h00, 6'h3F);
    if (blocks_out != done + block_count)
      fail($sformatf("%0d of %0d blocks came out", blocks_out - done, block_count));
  endtask

  task automatic test_stop_drain();
    watchdog_ns = 60000.0;
    bring_up();
    stop_after_rows(1);
  endtask

  // test selection
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case (test_name)
      "workload": test_workload();
      "slow_sink": test_slow_sink();
      "links": test_links();
      "arith": test_arith();
      "reset_core": test_reset_core();
      "reset_cross": test_reset_cross();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      "framing": test_framing();
      "run_control": test_run_control();
      "collector": test_collector();
      "apb": test_apb();
      "stop_drain": test_stop_drain();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
