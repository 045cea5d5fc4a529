// Unit testbench for the host side: registers, crossing, run control, loader
module host_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CLK_PERIOD = 1176;
  localparam int PCLK_HALF = 5000;
  localparam int PCLK_JITTER = 200;
  localparam int PCLK_PERIOD = 2 * PCLK_HALF;
  localparam int PCLK_MAX_PERIOD = 2 * (PCLK_HALF + PCLK_JITTER);
  localparam int RST_MIN = 4 * PCLK_MAX_PERIOD;
  localparam int PRESET_MIN = 4 * PCLK_MAX_PERIOD;

  // Register addresses
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] ERROR = 12'h00C;
  localparam logic [11:0] IRQ_EN = 12'h010;
  localparam logic [11:0] PERIOD = 12'h014;
  localparam logic [11:0] CFG_LO = 12'h018;
  localparam logic [11:0] CFG_HI = 12'h01C;
  localparam logic [11:0] COEF_ADDR = 12'h020;
  localparam logic [11:0] COEF_LO = 12'h024;
  localparam logic [11:0] COEF_HI = 12'h028;
  localparam logic [11:0] LOAD = 12'h02C;
  localparam logic [11:0] WINDOW = 12'h030;
  localparam logic [11:0] TAGCFG = 12'h034;
  localparam logic [11:0] FEED = 12'h100;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  initial begin
    forever begin
      #(CLK_PERIOD / 2);
      clk = ~clk;
    end
  end

  int unsigned seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
  end

  // pclk wanders against clk so that crossings meet every phase. A test can
  // hold it steady and delay its next edge to set the phase exactly.
  bit pclk_steady = 1'b0;
  int pclk_shift = 0;

  initial begin
    process generator;
    int half;
    #1;
    generator = process::self();
    generator.srandom(seed);
    #($urandom_range(0, 2 * PCLK_HALF));
    forever begin
      half = PCLK_HALF + pclk_shift;
      pclk_shift = 0;
      if (!pclk_steady) begin
        half += $urandom_range(0, PCLK_JITTER);
      end
      #(half);
      pclk = ~pclk;
    end
  end

  // Host side, wired as the top wires it
  logic        port_rst;
  logic        rst;
  logic        p_port_rst;
  logic        p_rst;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        req_start;
  logic        req_write;
  logic [9:0]  req_addr;
  logic [63:0] req_data;
  logic        req_done;
  logic        req_error;
  logic [47:0] req_rdata;
  logic        core_in_reset;
  logic        cmd_valid;
  logic        cmd_write;
  logic [9:0]  cmd_addr;
  logic [63:0] cmd_data;
  logic        cmd_done;
  logic        cmd_error;
  logic [47:0] cmd_rdata;
  logic        status_running;
  logic        status_stopping;
  logic [5:0]  status_error;
  logic        run_feed;
  logic [5:0]  period_m1;
  logic        ft_we;
  logic [5:0]  ft_index;
  logic [1:0]  ft_row;
  logic [15:0] window;
  logic        array_idle = 1'b1;
  logic        err_input = 1'b0;
  logic        err_collect = 1'b0;
  logic [23:0] tile_err = '0;
  logic        ctrl_valid;
  logic [63:0] ctrl_word;
  logic        ctrl_start;
  logic        ctrl_ready;
  logic        echo_error;
  logic        store_valid;
  logic        store_write;
  logic [7:0]  store_row;
  logic [47:0] store_wdata;
  logic        store_done;
  logic [47:0] store_rdata;
  logic        load_start;
  logic [3:0]  load_function;
  logic [7:0]  load_mask;
  logic        load_busy;
  logic        load_valid;
  logic [63:0] load_word;
  logic        load_ready;
  logic        cfg_valid;
  logic [63:0] cfg_data;
  logic        echo_valid;
  logic [63:0] echo_data;
  logic        start_pulse;
  logic        test_mode = 1'b0;

  reset_sync u_core_reset (
    .clk         (clk),
    .rst_async_n (rst_n),
    .port_rst    (port_rst),
    .rst         (rst)
  );

  reset_sync u_apb_reset (
    .clk         (pclk),
    .rst_async_n (presetn),
    .port_rst    (p_port_rst),
    .rst         (p_rst)
  );

  apb_regs u_apb_regs (.*);
  cmd_cdc u_cmd_cdc (.*);
  core_ctrl u_core_ctrl (.*);
  cfg_tx u_cfg_tx (.*);
  coef_ld u_coef_ld (.*);

  // Wrappers used by the stream side
  logic         gate_enable = 1'b0;
  logic         gate_test = 1'b0;
  logic         gclk;
  int           gclk_edges;
  logic         wide_ce = 1'b0;
  logic         wide_we = 1'b0;
  logic [7:0]   wide_addr = '0;
  logic [127:0] wide_wdata = '0;
  logic [127:0] wide_rdata;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (gate_test),
    .gclk        (gclk)
  );

  always @(posedge gclk) begin
    gclk_edges++;
  end

  sram_256x128 u_wide_sram (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (wide_ce),
    .we        (wide_we),
    .addr      (wide_addr),
    .wdata     (wide_wdata),
    .rdata     (wide_rdata)
  );

  // Stand-in for the tiles: eight stages that decrement the tile field,
  // one plain stage, and an optional extra delay or fault on the echo
  localparam int CHAIN = 9;
  localparam int EXTRA_MAX = 8;

  logic        chain_valid [CHAIN + EXTRA_MAX];
  logic [63:0] chain_data [CHAIN + EXTRA_MAX];
  int          echo_extra = 0;
  bit          echo_corrupt = 1'b0;
  bit          echo_drop = 1'b0;

  function automatic logic [63:0] pass_tile(input logic [63:0] word);
    return {word[63], word[62:60] - 3'd1, word[59:0]};
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < CHAIN + EXTRA_MAX; s++) begin
        chain_valid[s] <= 1'b0;
        chain_data[s] <= '0;
      end
    end else begin
      chain_valid[0] <= cfg_valid;
      chain_data[0] <= pass_tile(cfg_data);
      for (int s = 1; s < CHAIN + EXTRA_MAX; s++) begin
        chain_valid[s] <= chain_valid[s - 1];
        chain_data[s] <= s < 8 ? pass_tile(chain_data[s - 1]) : chain_data[s - 1];
      end
    end
  end

  assign echo_valid = chain_valid[CHAIN - 1 + echo_extra] && !echo_drop;
  assign echo_data = chain_data[CHAIN - 1 + echo_extra] ^ {63'd0, echo_corrupt};

  // Bookkeeping
  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // Words seen on tile 0's configuration input
  logic [63:0] sent_words [$];
  longint      sent_cycle [$];
  longint      clk_cycle;
  logic [7:0]  ft_seen_index [$];
  logic [1:0]  ft_seen_row [$];
  longint      echo_error_cycle;

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
    if (cfg_valid) begin
      sent_words.push_back(cfg_data);
      sent_cycle.push_back(clk_cycle);
    end
    if (ft_we) begin
      ft_seen_index.push_back({2'b0, ft_index});
      ft_seen_row.push_back(ft_row);
    end
    if (echo_error) begin
      echo_error_cycle = clk_cycle;
    end
  end

  task automatic clear_sent();
    sent_words.delete();
    sent_cycle.delete();
  endtask

  // Port rules checked every cycle
  always @(negedge pclk) begin
    if (p_port_rst) begin
      check(!apb_pready, "apb_pready high while the APB reset is asserted");
    end
    if (p_rst) begin
      check(p_port_rst, "APB port open while its logic is in reset");
    end
  end

  always @(negedge clk) begin
    if (rst) begin
      check(port_rst, "core ports open while the core logic is in reset");
    end
  end

  always @(negedge clk) begin
    if (start_pulse) begin
      check(cfg_valid && cfg_data[59:56] == 4'd7, "start_pulse without a START word on the pins");
      check(run_feed, "start_pulse before run_feed");
    end
    if (!rst && !port_rst) begin
      check(!$isunknown({cfg_valid, run_feed, start_pulse, ft_we, period_m1, window}),
            "unknown core-side control output");
    end
  end

  // Commands taken by the core
  // Every copy must equal the command of the latest request, and the held
  // bits must have been still for the whole clk cycle before it. A change
  // inside that cycle is flagged even when the bits look like a command.
  // The state is sampled at each clk edge and judged at the falling edge,
  // once cmd_valid shows whether the core took a command.
  logic [74:0] command_started;
  logic [74:0] command_raised;
  bit          command_raised_known = 1'b0;
  longint      hold_changed_at = 0;
  longint      request_fell_at = 0;
  logic [74:0] edge_raised;
  bit          edge_raised_known;
  longint      edge_hold_changed_at;
  bit          edge_request_low;
  longint      clk_edge_at = 0;
  bit          valid_seen = 1'b0;
  int          late_copies = 0;

  always @(posedge pclk) begin
    if (!p_rst && req_start) begin
      command_started = {req_write, req_addr, req_data};
    end
  end

  always @(posedge u_cmd_cdc.p_req) begin
    command_raised = command_started;
    command_raised_known = 1'b1;
  end

  always @(negedge u_cmd_cdc.p_req) begin
    request_fell_at = $time;
  end

  always @(u_cmd_cdc.p_hold_write or u_cmd_cdc.p_hold_addr or u_cmd_cdc.p_hold_data) begin
    hold_changed_at = $time;
  end

  always @(posedge clk) begin
    clk_edge_at = $time;
    edge_raised = command_raised;
    edge_raised_known = command_raised_known;
    edge_hold_changed_at = hold_changed_at;
    edge_request_low = u_cmd_cdc.p_req === 1'b0 && request_fell_at < clk_edge_at;
  end

  always @(negedge clk) begin
    if (cmd_valid === 1'b1 && !valid_seen) begin
      check(edge_raised_known && {cmd_write, cmd_addr, cmd_data} === edge_raised,
            $sformatf("core took write %0b address %03x data %016x, which was not requested",
                      cmd_write, cmd_addr, cmd_data));
      check(edge_hold_changed_at + CLK_PERIOD <= clk_edge_at,
            $sformatf("held command changed %0d ps before the core took it", clk_edge_at - edge_hold_changed_at));
      if (edge_request_low) begin
        late_copies++;
      end
    end
    valid_seen = cmd_valid === 1'b1;
  end

  // APB master
  logic [31:0] last_rdata;
  bit          last_error;
  bit          last_aborted;
  int          last_cycles;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int cycles;
    last_aborted = 1'b0;
    @(posedge pclk);
    #100;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #100;
    apb_penable = 1'b1;
    cycles = 1;
    forever begin
      @(negedge pclk);
      if (!presetn) begin
        last_aborted = 1'b1;
        break;
      end
      if (apb_pready) begin
        last_rdata = apb_prdata;
        last_error = apb_pslverr;
        break;
      end
      cycles++;
      if (cycles > 200000) begin
        check(1'b0, $sformatf("APB access to %03x never ended", address));
        break;
      end
    end
    @(posedge pclk);
    #100;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    last_cycles = cycles;
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    apb_access(1'b1, address, data);
    check(!last_error, $sformatf("write %03x = %08x ended with pslverr", address, data));
  endtask

  task automatic write_refused(input logic [11:0] address, input logic [31:0] data);
    apb_access(1'b1, address, data);
    check(last_error, $sformatf("write %03x = %08x was not refused", address, data));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected);
    apb_access(1'b0, address, '0);
    check(!last_error, $sformatf("read %03x ended with pslverr", address));
    check(last_rdata == expected,
          $sformatf("read %03x = %08x, expected %08x", address, last_rdata, expected));
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] value);
    apb_access(1'b0, address, '0);
    check(!last_error, $sformatf("read %03x ended with pslverr", address));
    value = last_rdata;
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_idle_sender();
    wait_clk(40);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      apb_access(1'b0, STATUS, '0);
      status = last_rdata;
      tries++;
    end while ((status & mask) != value && tries < 100000);
    check((status & mask) == value, $sformatf("STATUS stuck at %08x", status));
  endtask

  function automatic logic [63:0] config_word(input bit all, input logic [2:0] tile,
                                               input logic [3:0] kind, input logic [47:0] data);
    return {all, tile, kind, 8'd0, data};
  endfunction

  task automatic send_config(input logic [63:0] word, input bit expect_refused);
    write_ok(CFG_LO, word[31:0]);
    apb_access(1'b1, CFG_HI, word[63:32]);
    check(last_error == expect_refused,
          $sformatf("CFG_HI kind %0d: pslverr %0b, expected %0b", word[59:56], last_error, expect_refused));
  endtask

  task automatic reset_both();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RST_MIN + $urandom_range(0, 5000));
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_status(32'h4, 32'h0);
  endtask

  // Register map and local registers
  task automatic test_registers();
    $display("registers");
    read_expect(ID, 32'h5048_4331);
    read_expect(STATUS, 32'h0);
    read_expect(ERROR, 32'h0);
    read_expect(IRQ_EN, 32'h0);
    read_expect(PERIOD, 32'd31);
    check(period_m1 == 6'd31, "period_m1 after reset");
    read_expect(WINDOW, 32'd1024);
    check(window == 16'd1024, "window after reset");
    read_expect(CTRL, 32'h0);
    read_expect(LOAD, 32'h0);
    read_expect(TAGCFG, 32'h0);

    write_ok(IRQ_EN, 32'hFFFF_FFFF);
    read_expect(IRQ_EN, 32'h3F);
    write_ok(IRQ_EN, 32'h0);
    write_ok(CFG_LO, 32'hDEAD_BEEF);
    read_expect(CFG_LO, 32'hDEAD_BEEF);
    write_ok(COEF_ADDR, 32'h1234_56A5);
    read_expect(COEF_ADDR, 32'hA5);
    write_ok(COEF_LO, 32'h1357_9BDF);
    read_expect(COEF_LO, 32'h1357_9BDF);

    write_ok(ID, 32'h0);
    read_expect(ID, 32'h5048_4331);
    write_ok(STATUS, 32'hF);
    read_expect(STATUS, 32'h0);

    write_ok(PERIOD, 32'd12);
    read_expect(PERIOD, 32'd12);
    check(period_m1 == 6'd12, "period_m1 after PERIOD write");
    write_ok(PERIOD, 32'd3);
    read_expect(PERIOD, 32'd3);
    check(period_m1 == 6'd7, "period_m1 is not held at 7 or more");
    write_ok(PERIOD, 32'hFFFF_FFDF);
    read_expect(PERIOD, 32'd31);
    write_ok(WINDOW, 32'hABCD_1234);
    read_expect(WINDOW, 32'h1234);
    check(window == 16'h1234, "window output");

    // Unlisted addresses
    apb_access(1'b0, 12'h038, '0);
    check(last_error && last_rdata == 0, "unlisted read 0x038");
    apb_access(1'b1, 12'h0FC, 32'h1);
    check(last_error, "unlisted write 0x0FC");
    apb_access(1'b0, 12'h200, '0);
    check(last_error && last_rdata == 0, "unlisted read 0x200");
    apb_access(1'b1, 12'hFFC, 32'h1);
    check(last_error, "unlisted write 0xFFC");

    // Feed table
    ft_seen_index.delete();
    ft_seen_row.delete();
    for (int i = 0; i < 64; i++) begin
      write_ok(FEED + 12'(4 * i), 32'(((i * 7) >> 1) % 4) | 32'hFFFF_FFFC);
    end
    check(ft_seen_index.size() == 64, $sformatf("%0d feed table writes seen", ft_seen_index.size()));
    for (int i = 0; i < 64 && i < ft_seen_index.size(); i++) begin
      check(ft_seen_index[i] == 8'(i) && ft_seen_row[i] == 2'(((i * 7) >> 1) % 4),
            $sformatf("feed table write %0d", i));
    end
    for (int i = 0; i < 64; i++) begin
      read_expect(FEED + 12'(4 * i), 32'(((i * 7) >> 1) % 4));
    end

    // Configuration word from CFG_LO and CFG_HI
    clear_sent();
    send_config(config_word(1'b0, 3'd3, 4'd3, 48'h0000_0000_7FFF), 1'b0);
    read_expect(CFG_HI, 32'h3300_0000);
    read_expect(CFG_LO, 32'h0000_7FFF);
    wait_idle_sender();
    check(sent_words.size() == 1 && sent_words[0] == 64'h3300_0000_0000_7FFF, "configuration word on the pins");
    read_expect(ERROR, 32'h0);

    // Coefficient store row
    write_ok(COEF_ADDR, 32'h42);
    write_ok(COEF_LO, 32'hBBBB_AAAA);
    write_ok(COEF_HI, 32'h0000_CCCC);
    write_ok(COEF_ADDR, 32'h43);
    write_ok(COEF_LO, 32'h2222_1111);
    write_ok(COEF_HI, 32'hFFFF_3333);
    write_ok(COEF_ADDR, 32'h42);
    write_ok(COEF_LO, 32'h0);
    read_expect(COEF_HI, 32'h0000_CCCC);
    read_expect(COEF_LO, 32'hBBBB_AAAA);
    write_ok(COEF_ADDR, 32'h43);
    read_expect(COEF_HI, 32'h0000_3333);
    read_expect(COEF_LO, 32'h2222_1111);

    // Sticky errors, W1C and the interrupt
    write_ok(IRQ_EN, 32'h3);
    @(posedge clk);
    #10;
    err_input = 1'b1;
    @(posedge clk);
    #10;
    err_input = 1'b0;
    wait_clk(10);
    read_expect(ERROR, 32'h1);
    repeat (3) @(posedge pclk);
    check(irq, "irq after an enabled error");
    write_ok(IRQ_EN, 32'h2);
    repeat (3) @(posedge pclk);
    check(!irq, "irq with the error masked");
    write_ok(ERROR, 32'h2);
    read_expect(ERROR, 32'h1);
    write_ok(ERROR, 32'h1);
    read_expect(ERROR, 32'h0);

    err_collect = 1'b1;
    @(posedge clk);
    #10;
    err_collect = 1'b0;
    tile_err[3 * 5 + 1] = 1'b1;
    tile_err[3 * 2 + 2] = 1'b1;
    wait_clk(10);
    read_expect(ERROR, 32'h1A);
    repeat (3) @(posedge pclk);
    check(irq, "irq after a collector error");
    write_ok(ERROR, 32'h3F);
    read_expect(ERROR, 32'h18);
    tile_err = '0;
    write_ok(ERROR, 32'h3F);
    read_expect(ERROR, 32'h0);
    repeat (3) @(posedge pclk);
    check(!irq, "irq after W1C");
    write_ok(IRQ_EN, 32'h0);
  endtask

  // Random command traffic across the crossing
  task automatic test_crossing(input int count);
    logic [5:0]  period_model;
    logic [15:0] window_model;
    logic [47:0] rows [4];
    int          slowest;
    int          fastest;
    $display("crossing, %0d commands", count);
    period_model = 6'd31;
    window_model = 16'd1024;
    for (int r = 0; r < 4; r++) begin
      rows[r] = '0;
      write_ok(COEF_ADDR, 32'(8'hE0 + r));
      write_ok(COEF_LO, 32'd0);
      write_ok(COEF_HI, 32'd0);
    end
    write_ok(PERIOD, 32'd31);
    write_ok(WINDOW, 32'd1024);
    slowest = 0;
    fastest = 1000;
    for (int n = 0; n < count; n++) begin
      int          kind;
      int          index;
      logic [31:0] data;
      logic [63:0] random_row;
      repeat ($urandom_range(0, 3)) @(posedge pclk);
      kind = $urandom_range(0, 4);
      index = $urandom_range(0, 3);
      data = $urandom;
      random_row = {$urandom, $urandom};
      case (kind)
        0: begin
          write_ok(PERIOD, data);
          period_model = data[5:0];
          check(period_m1 == (period_model < 7 ? 6'd7 : period_model), "period_m1 after a PERIOD write");
        end
        1: begin
          write_ok(WINDOW, data);
          window_model = data[15:0];
          check(window == window_model, "window after a WINDOW write");
        end
        2: begin
          ft_seen_index.delete();
          ft_seen_row.delete();
          write_ok(FEED + 12'(4 * index), data);
          check(ft_seen_index.size() == 1 && ft_seen_index[0] == 8'(index) && ft_seen_row[0] == data[1:0],
                "feed table write forwarded");
        end
        3: begin
          write_ok(COEF_ADDR, 32'(8'hE0 + index));
          write_ok(COEF_LO, random_row[31:0]);
          write_ok(COEF_HI, random_row[63:32]);
          rows[index] = random_row[47:0];
        end
        default: begin
          write_ok(COEF_ADDR, 32'(8'hE0 + index));
          write_ok(COEF_LO, data);
          read_expect(COEF_HI, {16'd0, rows[index][47:32]});
          read_expect(COEF_LO, rows[index][31:0]);
        end
      endcase
      if (kind != 4) begin
        if (last_cycles > slowest) begin
          slowest = last_cycles;
        end
        if (last_cycles < fastest) begin
          fastest = last_cycles;
        end
      end
    end
    read_expect(PERIOD, {26'd0, period_model});
    read_expect(WINDOW, {16'd0, window_model});
    write_ok(PERIOD, 32'd31);
    write_ok(WINDOW, 32'd1024);
    $display("  command access phases took %0d to %0d pclk cycles", fastest, slowest);
  endtask

  // Core reset in every clk cycle of one crossing, then an access at once
  task automatic test_core_reset_in_crossing(input int offsets, input bit with_apb_reset);
    int pslverr_count;
    int early_refused;
    $display("core reset at each of %0d offsets%s", offsets, with_apb_reset ? ", with the APB reset" : "");
    pslverr_count = 0;
    early_refused = 0;
    for (int offset = 0; offset < offsets; offset++) begin
      bit interrupted_ok;
      write_ok(PERIOD, 32'd31);
      interrupted_ok = 1'b0;
      fork
        begin
          apb_access(1'b1, PERIOD, 32'd42);
          interrupted_ok = !last_aborted && !last_error;
          if (!last_aborted && last_error) begin
            pslverr_count++;
          end
        end
        begin
          @(posedge pclk);
          #(100 + offset * CLK_PERIOD + 300);
          rst_n = 1'b0;
          if (with_apb_reset) begin
            presetn = 1'b0;
          end
          #(RST_MIN);
          rst_n = 1'b1;
          presetn = 1'b1;
        end
      join

      // Earliest core command after release and after the interrupted one
      apb_access(1'b1, ERROR, 32'd0);
      check(!last_aborted, "access right after the core reset was aborted");
      if (last_error) begin
        early_refused++;
      end
      read_expect(ID, 32'h5048_4331);
      if (with_apb_reset) begin
        read_expect(PERIOD, 32'd31);
      end else begin
        read_expect(PERIOD, interrupted_ok ? 32'd42 : 32'd31);
      end

      // A command from before the reset must not run after it
      wait_status(32'h4, 32'h0);
      write_ok(ERROR, 32'd0);
      check(period_m1 == 6'd31, $sformatf("offset %0d: a stale command ran after the core reset", offset));
    end
    write_ok(PERIOD, 32'd31);
    $display("  %0d of %0d interrupted accesses and %0d first commands after release ended with pslverr",
             pslverr_count, offsets, early_refused);
  endtask

  // APB reset alone while a command is in flight
  task automatic test_apb_reset_in_command(input int offsets);
    int delivered;
    int missing;
    $display("APB reset at each of %0d offsets", offsets);
    delivered = 0;
    missing = 0;
    for (int offset = 0; offset < offsets; offset++) begin
      logic [63:0] word;
      word = config_word(1'b0, 3'd1, 4'd3, 48'(offset));
      write_ok(CFG_LO, word[31:0]);
      write_ok(IRQ_EN, 32'h3F);
      clear_sent();
      fork
        apb_access(1'b1, CFG_HI, word[63:32]);
        begin
          @(posedge pclk);
          #(100 + offset * CLK_PERIOD + 300);
          presetn = 1'b0;
          #(PRESET_MIN);
          presetn = 1'b1;
        end
      join

      // Access in the first cycle after release
      read_expect(IRQ_EN, 32'h0);
      read_expect(CFG_LO, 32'h0);
      write_ok(PERIOD, 32'd20 + 32'(offset % 8));
      read_expect(PERIOD, 32'd20 + 32'(offset % 8));
      wait_idle_sender();
      check(sent_words.size() <= 1, "configuration word sent more than once");
      if (sent_words.size() == 1) begin
        check(sent_words[0] == word, "wrong configuration word after the APB reset");
        delivered++;
      end else begin
        missing++;
      end
      read_expect(ERROR, 32'h0);
    end
    write_ok(PERIOD, 32'd31);
    $display("  word delivered in %0d cases, dropped in %0d", delivered, missing);

    // The core is still busy with the interrupted command when the next
    // request rises, and must not answer it with the old acknowledge
    $display("APB reset while a command waits for the loader");
    for (int g = 0; g < 16; g++) begin
      write_row(8'(16 * 3 + g), 48'(g));
    end
    clear_sent();
    write_ok(LOAD, 32'h0000_0F03);
    fork
      apb_access(1'b1, CFG_HI, 32'h3000_0000);
      begin
        repeat (20) @(posedge pclk);
        #300;
        presetn = 1'b0;
        #(PRESET_MIN);
        presetn = 1'b1;
      end
    join
    write_ok(PERIOD, 32'd17);
    check(period_m1 == 6'd17, "command after the APB reset was answered but not executed");
    wait_status(32'h8, 32'h0);
    wait_idle_sender();
    check(sent_words.size() == 4 * 48 + 1 && sent_words[4 * 48] == 64'h3000_0000_0000_0000,
          "interrupted configuration word not sent once after the load");
    write_ok(PERIOD, 32'd31);
  endtask

  // START held over a stop, then cut by an APB reset of minimum length. The
  // core keeps it, and a CFG_HI request then waits behind it.
  localparam logic [63:0] HELD_WORD = 64'h7123_4567_89AB_CDEF;

  task automatic hold_start_over_stop();
    array_idle = 1'b1;
    write_ok(CTRL, 32'h1);
    array_idle = 1'b0;
    write_ok(CTRL, 32'h2);
    fork
      apb_access(1'b1, CTRL, 32'h1);
      begin
        wait (cmd_valid);
        wait_clk(4);
        presetn = 1'b0;
        #(PRESET_MIN);
        presetn = 1'b1;
      end
    join
    check(last_aborted, "START access not cut by the APB reset");
    check(cmd_valid && u_cmd_cdc.c_dropped, "core did not keep the START across the APB reset");
    write_ok(CFG_LO, HELD_WORD[31:0]);
    clear_sent();
  endtask

  task automatic restart_and_stop();
    array_idle = 1'b1;
    wait_status(32'h3, 32'h1);
    write_ok(CTRL, 32'h2);
    wait_status(32'h3, 32'h0);
    wait_idle_sender();
    check(sent_words.size() == 4, $sformatf("%0d words sent around the held START", sent_words.size()));
    if (sent_words.size() == 4) begin
      check(sent_words[0][59:56] == 4'd8 && sent_words[1][59:56] == 4'd5
            && sent_words[2][59:56] == 4'd7 && sent_words[3][59:56] == 4'd8,
            "words around the held START are not STOP, PERIOD, START, STOP");
    end
    read_expect(ERROR, 32'h0);
  endtask

  // A second APB reset drops the CFG_HI request just as the START completes.
  // The pclk edge that drops the request lags the clk edge that ends the
  // START by a swept time, so that the core's last copies of the held command
  // fall in every phase around the drop.
  task automatic test_apb_reset_after_held_start(input int phases);
    longint idle_edge;
    longint idle_to_done;
    int     late_before;
    $display("second APB reset as a held START completes, at %0d phases", phases);
    pclk_steady = 1'b1;
    late_before = late_copies;

    // Cycles from array_idle to the end of the START
    hold_start_over_stop();
    fork
      apb_access(1'b1, CFG_HI, HELD_WORD[63:32]);
      begin
        wait (u_cmd_cdc.p_req);
        @(negedge clk);
        array_idle = 1'b1;
        idle_edge = $time + CLK_PERIOD / 2;
        @(negedge cmd_valid);
        idle_to_done = ($time - idle_edge) / CLK_PERIOD;
      end
    join
    check(last_error && !last_aborted, "CFG_HI of kind ALU_CTX not refused after the START");
    restart_and_stop();

    for (int phase = 0; phase < phases; phase++) begin
      longint lag;
      longint start_done_at;
      lag = -2 * CLK_PERIOD + 37 + phase * 5 * CLK_PERIOD / phases;
      hold_start_over_stop();
      fork
        apb_access(1'b1, CFG_HI, HELD_WORD[63:32]);
        begin
          longint anchor;
          longint extra;
          longint shift;
          longint drop_at;
          longint done_at;
          longint idle_at;
          longint reset_at;
          wait (u_cmd_cdc.p_req);
          check(cmd_valid, "CFG_HI request raised while the core is idle");

          // The reset synchronizer and the request flop put the drop three
          // pclk edges after presetn falls.
          @(posedge pclk);
          anchor = $time;
          extra = 0;
          while ((4 + extra) * PCLK_PERIOD < 2000 + lag + idle_to_done * CLK_PERIOD + CLK_PERIOD / 2) begin
            extra++;
          end
          shift = CLK_PERIOD / 2 + lag - anchor - (4 + extra) * PCLK_PERIOD;
          shift = ((shift % CLK_PERIOD) + CLK_PERIOD) % CLK_PERIOD;
          reset_at = anchor + PCLK_PERIOD + shift + extra * PCLK_PERIOD + 100;
          drop_at = anchor + PCLK_PERIOD + shift + (3 + extra) * PCLK_PERIOD;
          done_at = drop_at - lag;
          idle_at = done_at - idle_to_done * CLK_PERIOD - CLK_PERIOD / 2;
          #1000;
          pclk_shift = int'(shift);

          fork
            begin
              #(idle_at - longint'($time));
              array_idle = 1'b1;
              @(negedge cmd_valid);
              start_done_at = $time;
            end
            begin
              #(reset_at - longint'($time));
              presetn = 1'b0;
              #(PRESET_MIN);
              presetn = 1'b1;
            end
          join
        end
      join
      check(last_aborted, "CFG_HI access not cut by the second APB reset");
      check(request_fell_at - start_done_at == lag,
            $sformatf("request fell %0d ps after the START ended, planned %0d",
                      request_fell_at - start_done_at, lag));
      restart_and_stop();
    end

    pclk_steady = 1'b0;
    check(late_copies > late_before, "no phase made the core take a command after its request fell");
    $display("  START ends %0d clk cycles after array_idle; %0d phases took the held command after the drop",
             idle_to_done, late_copies - late_before);
  endtask

  // Run control and refusals
  task automatic test_run_control();
    $display("run control and refusals");
    write_ok(PERIOD, 32'd31);
    write_ok(FEED, 32'd2);
    clear_sent();
    write_ok(CTRL, 32'h1);
    read_expect(STATUS, 32'h1);
    check(run_feed, "run_feed after START");
    wait_idle_sender();
    check(sent_words.size() == 2, $sformatf("%0d words sent by START", sent_words.size()));
    if (sent_words.size() == 2) begin
      check(sent_words[0] == config_word(1'b1, 3'd0, 4'd5, 48'd31), "PERIOD word");
      check(sent_words[1] == config_word(1'b1, 3'd0, 4'd7, 48'd0), "START word");
    end

    // Refused while running
    ft_seen_index.delete();
    clear_sent();
    write_refused(PERIOD, 32'd9);
    read_expect(PERIOD, 32'd31);
    check(period_m1 == 6'd31, "refused PERIOD write reached the core");
    write_refused(FEED, 32'd1);
    read_expect(FEED, 32'd2);
    write_refused(LOAD, 32'hFF05);
    read_expect(STATUS, 32'h1);
    send_config(config_word(1'b1, 3'd0, 4'd1, 48'h1), 1'b1);
    send_config(config_word(1'b1, 3'd0, 4'd2, 48'h1), 1'b1);
    send_config(config_word(1'b0, 3'd4, 4'd4, 48'h1), 1'b1);
    send_config(config_word(1'b1, 3'd0, 4'd5, 48'h1), 1'b1);
    send_config(config_word(1'b1, 3'd0, 4'd6, 48'h1), 1'b1);
    check(ft_seen_index.size() == 0, "feed table written while running");
    wait_idle_sender();
    check(sent_words.size() == 0, "refused configuration word was sent");

    // Allowed while running
    send_config(config_word(1'b0, 3'd6, 4'd3, 48'h55), 1'b0);
    send_config(config_word(1'b1, 3'd0, 4'd9, 48'h0), 1'b0);
    write_ok(WINDOW, 32'd500);
    write_ok(COEF_ADDR, 32'h10);
    write_ok(COEF_HI, 32'h7);
    write_ok(CTRL, 32'h1);
    wait_idle_sender();
    check(sent_words.size() == 2, "words allowed while running");

    // STOP waits for the stream side to go idle
    array_idle = 1'b0;
    clear_sent();
    write_ok(CTRL, 32'h2);
    check(!run_feed, "run_feed still high after STOP");
    read_expect(STATUS, 32'h3);
    write_refused(PERIOD, 32'd9);
    write_refused(LOAD, 32'h0105);
    wait_clk(200);
    check(sent_words.size() == 0, "STOP word sent before the array was idle");
    read_expect(STATUS, 32'h3);
    array_idle = 1'b1;
    wait_status(32'h3, 32'h0);
    check(sent_words.size() == 1 && sent_words[0] == config_word(1'b1, 3'd0, 4'd8, 48'd0), "STOP word");
    write_ok(PERIOD, 32'd15);
    read_expect(ERROR, 32'h0);

    // START while stopping waits for the STOP word
    write_ok(CTRL, 32'h1);
    array_idle = 1'b0;
    write_ok(CTRL, 32'h2);
    clear_sent();
    fork
      write_ok(CTRL, 32'h1);
      begin
        wait_clk(300);
        array_idle = 1'b1;
      end
    join
    read_expect(STATUS, 32'h1);
    wait_idle_sender();
    check(sent_words.size() == 3, $sformatf("%0d words for STOP then START", sent_words.size()));
    if (sent_words.size() == 3) begin
      check(sent_words[0][59:56] == 4'd8 && sent_words[1][59:56] == 4'd5 && sent_words[2][59:56] == 4'd7,
            "order of STOP, PERIOD and START");
      check(sent_words[1][5:0] == 6'd15, "PERIOD word value");
    end
    write_ok(CTRL, 32'h2);
    wait_status(32'h3, 32'h0);
    write_ok(PERIOD, 32'd31);
  endtask

  // Echo check
  task automatic test_echo();
    longint sent_at;
    $display("echo check");
    write_ok(ERROR, 32'h3F);
    write_ok(IRQ_EN, 32'h20);

    echo_corrupt = 1'b1;
    send_config(config_word(1'b0, 3'd2, 4'd0, 48'h1), 1'b0);
    wait_idle_sender();
    echo_corrupt = 1'b0;
    read_expect(ERROR, 32'h20);
    repeat (3) @(posedge pclk);
    check(irq, "irq after an echo mismatch");
    write_ok(ERROR, 32'h20);
    read_expect(ERROR, 32'h0);

    // Latest echo that is still accepted, then one cycle late
    for (int extra = 0; extra <= 8; extra++) begin
      echo_extra = extra;
      clear_sent();
      echo_error_cycle = -1;
      send_config(config_word(1'b0, 3'd2, 4'd0, 48'(extra)), 1'b0);
      wait_clk(60);
      sent_at = sent_cycle[0];
      if (CHAIN + 1 + extra <= 16) begin
        check(echo_error_cycle < 0, $sformatf("echo in pins cycle %0d flagged", CHAIN + 1 + extra));
      end else begin
        check(echo_error_cycle == sent_at + 17,
              $sformatf("late echo flagged %0d cycles after the word", echo_error_cycle - sent_at));
      end
      write_ok(ERROR, 32'h20);
    end
    echo_extra = 0;

    // No echo at all; the sender goes on with the next word
    echo_drop = 1'b1;
    clear_sent();
    echo_error_cycle = -1;
    send_config(config_word(1'b0, 3'd2, 4'd0, 48'h77), 1'b0);
    send_config(config_word(1'b0, 3'd2, 4'd0, 48'h78), 1'b0);
    wait_clk(60);
    check(sent_words.size() == 2, "sender stopped after a missing echo");
    if (sent_words.size() == 2) begin
      check(sent_cycle[1] - sent_cycle[0] >= 18, "next word sent before the echo timeout");
    end
    echo_drop = 1'b0;
    read_expect(ERROR, 32'h20);
    write_ok(ERROR, 32'h20);
    read_expect(ERROR, 32'h0);
    write_ok(IRQ_EN, 32'h0);
  endtask

  // Coefficient loader
  logic [47:0] store_model [256];

  task automatic write_row(input logic [7:0] row, input logic [47:0] value);
    write_ok(COEF_ADDR, {24'd0, row});
    write_ok(COEF_LO, value[31:0]);
    write_ok(COEF_HI, {16'd0, value[47:32]});
    store_model[row] = value;
  endtask

  task automatic check_load(input logic [3:0] function_index, input logic [7:0] mask, input int others);
    int expected;
    int position;
    expected = mask == 8'd0 ? 0 : (mask == 8'hFF ? 48 : 48 * $countones(mask));
    check(sent_words.size() == expected + others,
          $sformatf("LOAD mask %02x sent %0d words, expected %0d", mask, sent_words.size() - others, expected));
    position = 0;
    for (int t = 0; t < 8 && position < sent_words.size(); t++) begin
      if (mask == 8'hFF ? t == 0 : mask[t]) begin
        for (int entry = 0; entry < 48 && position < sent_words.size(); entry++) begin
          logic [47:0] row;
          logic [63:0] word;
          row = store_model[{function_index, 4'(entry / 3)}];
          word = config_word(mask == 8'hFF, mask == 8'hFF ? 3'd0 : 3'(t), 4'd4,
                             {26'd0, 6'(entry), row[16 * (entry % 3) +: 16]});
          check(sent_words[position] == word,
                $sformatf("LOAD word %0d is %016x, expected %016x", position, sent_words[position], word));
          position++;
        end
      end
    end
  endtask

  task automatic test_loader();
    logic [31:0] value;
    $display("coefficient loader");
    for (int row = 0; row < 256; row++) begin
      store_model[row] = '0;
    end
    for (int f = 4; f <= 6; f++) begin
      for (int g = 0; g < 16; g++) begin
        logic [47:0] random_row;
        random_row = 48'({$urandom, $urandom});
        write_row(8'(16 * f + g), random_row);
      end
    end

    clear_sent();
    write_ok(LOAD, 32'h0000_0505);
    read_value(STATUS, value);
    check(value == 32'h8, "loader busy not shown");

    // A configuration word waits for the loader
    send_config(config_word(1'b0, 3'd3, 4'd0, 48'h5A5A), 1'b0);
    wait_idle_sender();
    read_expect(STATUS, 32'h0);
    check_load(4'd5, 8'h05, 1);
    check(sent_words.size() == 97 && sent_words[96] == config_word(1'b0, 3'd3, 4'd0, 48'h5A5A),
          "configuration word order after the load");

    // So does a store access
    clear_sent();
    write_ok(COEF_ADDR, 32'h55);
    write_ok(LOAD, 32'h0000_FF04);
    read_expect(COEF_HI, {16'd0, store_model[8'h55][47:32]});
    check(sent_words.size() == 48, "store read ran before the loader finished");
    wait_status(32'h8, 32'h0);
    wait_idle_sender();
    check_load(4'd4, 8'hFF, 0);

    clear_sent();
    write_ok(LOAD, 32'h0000_8006);
    wait_status(32'h8, 32'h0);
    wait_idle_sender();
    check_load(4'd6, 8'h80, 0);

    clear_sent();
    write_ok(LOAD, 32'h0000_0006);
    wait_idle_sender();
    read_expect(STATUS, 32'h0);
    check_load(4'd6, 8'h00, 0);
    read_expect(ERROR, 32'h0);
  endtask

  // Scan shift must not touch the store
  task automatic test_store_in_test_mode();
    $display("store held in test mode");
    write_ok(COEF_ADDR, 32'h77);
    write_ok(COEF_LO, 32'h1111_2222);
    write_ok(COEF_HI, 32'h3333);
    test_mode = 1'b1;
    write_ok(COEF_LO, 32'h0);
    write_ok(COEF_HI, 32'h0);
    test_mode = 1'b0;
    read_expect(COEF_HI, 32'h3333);
    read_expect(COEF_LO, 32'h1111_2222);
  endtask

  task automatic count_gated(input bit enable, input bit test_enable, input int expected);
    @(negedge clk);
    gate_enable = enable;
    gate_test = test_enable;
    gclk_edges = 0;
    repeat (10) begin
      @(posedge clk);
      // An enable change in the high phase must not cut the pulse
      #(CLK_PERIOD / 4);
      gate_enable = ~enable;
      #10;
      gate_enable = enable;
    end
    @(negedge clk);
    check(gclk_edges == expected,
          $sformatf("clock gate with enable %0b, test %0b gave %0d edges", enable, test_enable, gclk_edges));
  endtask

  task automatic wide_access(input bit write, input logic [7:0] address, input logic [127:0] data);
    @(negedge clk);
    wide_ce = 1'b1;
    wide_we = write;
    wide_addr = address;
    wide_wdata = data;
    @(negedge clk);
    wide_ce = 1'b0;
    wide_we = 1'b0;
  endtask

  task automatic test_wrappers();
    $display("clock gate and SRAM wrapper");
    count_gated(1'b0, 1'b0, 0);
    count_gated(1'b1, 1'b0, 10);
    count_gated(1'b0, 1'b1, 10);
    gate_enable = 1'b0;
    gate_test = 1'b0;

    wide_access(1'b1, 8'd9, {4{32'hFFFF_0000}});
    wide_access(1'b1, 8'd9, {4{32'h1234_5678}});
    wide_access(1'b1, 8'd10, {4{32'h0F0F_0F0F}});
    wide_access(1'b0, 8'd9, '0);
    check(wide_rdata == {4{32'h1234_5678}}, "SRAM write did not replace the row");
    wide_access(1'b0, 8'd10, '0);
    check(wide_rdata == {4{32'h0F0F_0F0F}}, "SRAM read of row 10");
    wide_access(1'b1, 8'd9, '0);
    check(wide_rdata == {4{32'h0F0F_0F0F}}, "SRAM read data changed on a write");
    test_mode = 1'b1;
    wide_access(1'b1, 8'd10, '1);
    test_mode = 1'b0;
    wide_access(1'b0, 8'd10, '0);
    check(wide_rdata == {4{32'h0F0F_0F0F}}, "SRAM written in test mode");
  endtask

  initial begin
    process main_process;
    int crossings;
    int offsets;
    int phases;
    if (!$value$plusargs("crossings=%d", crossings)) begin
      crossings = 300;
    end
    if (!$value$plusargs("offsets=%d", offsets)) begin
      offsets = 80;
    end
    if (!$value$plusargs("phases=%d", phases)) begin
      phases = 40;
    end

    #1;
    main_process = process::self();
    main_process.srandom(seed + 1);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RST_MIN);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_status(32'h4, 32'h0);

    test_registers();
    test_crossing(crossings);
    test_core_reset_in_crossing(offsets, 1'b0);
    test_core_reset_in_crossing(offsets / 4, 1'b1);
    test_apb_reset_in_command(offsets);
    test_run_control();
    test_apb_reset_after_held_start(phases);
    test_echo();
    test_loader();
    test_store_in_test_mode();
    test_wrappers();
    reset_both();
    read_expect(PERIOD, 32'd31);

    $display("%0d checks, %0d failed", checks, errors);
    if (errors != 0) begin
      $fatal(1, "host_tb FAILED");
    end
    $display("host_tb PASSED");
    $finish;
  end

endmodule
