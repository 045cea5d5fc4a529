// Control outputs of the top after both resets, from an unknown start
`timescale 1ns/1ps

module reset_x_tb;

  // Minimum reset lengths of the specification
  localparam int CoreResetClk = 24;
  localparam int CoreResetPclk = 4;
  localparam int ApbResetPclk = 4;
  localparam int ApbResetClk = 8;

  localparam int CheckClkCycles = 400;
  localparam int CheckPclkCycles = 40;
  localparam logic [11:0] RegId = 12'h000;
  localparam logic [31:0] IdValue = 32'h5048_4331;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] in_data = 'x;
  logic         in_first = 1'b0;
  logic         in_last = 1'b0;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [127:0] out_data;
  logic         out_first;
  logic         out_last;
  logic [11:0]  apb_paddr = 'x;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = 'x;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic [8:0]   scan_out;

  // pclk starts 1.3 ns late, so that no edge of the two clocks meets
  always #0.588 clk = ~clk;
  initial begin
    #1.3;
    forever #5 pclk = ~pclk;
  end

  phasmid_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('x),
    .scan_out    (scan_out),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .in_first    (in_first),
    .in_last     (in_last),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_first   (out_first),
    .out_last    (out_last),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq)
  );

  // Edge counts while each reset is asserted
  int core_clk_edges = 0;
  int core_pclk_edges = 0;
  int apb_clk_edges = 0;
  int apb_pclk_edges = 0;
  bit checking = 0;
  int unknown = 0;

  always @(posedge clk) begin
    core_clk_edges += !rst_n;
    apb_clk_edges += !presetn;
  end

  always @(posedge pclk) begin
    core_pclk_edges += !rst_n;
    apb_pclk_edges += !presetn;
  end

  // Each reset is released at its minimum length, measured in both clocks.
  initial begin
    wait (core_clk_edges >= CoreResetClk && core_pclk_edges >= CoreResetPclk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("NOTE rst_n released at %0.3f ns", $realtime);
  end

  initial begin
    wait (apb_pclk_edges >= ApbResetPclk && apb_clk_edges >= ApbResetClk);
    @(negedge pclk);
    presetn = 1'b1;
    $display("NOTE presetn released at %0.3f ns", $realtime);
  end

  // Checks start once both resets have been held for their minimum length,
  // and run on the falling edge, half a cycle from any output change.
  initial begin
    wait (core_clk_edges >= CoreResetClk && core_pclk_edges >= CoreResetPclk
          && apb_pclk_edges >= ApbResetPclk && apb_clk_edges >= ApbResetClk);
    checking = 1;
  end

  task automatic expect_known(input string name, input logic value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 10) begin
        $display("FAIL %s is %b at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      expect_known("in_ready", in_ready);
      expect_known("out_valid", out_valid);
      expect_known("out_first", out_first);
      expect_known("out_last", out_last);
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      expect_known("apb_pready", apb_pready);
      expect_known("apb_pslverr", apb_pslverr);
      expect_known("irq", irq);
    end
  end

  // One APB read of ID after both resets, so that the completion outputs
  // are also seen during an access.
  initial begin
    logic [31:0] data;
    int waited;

    wait (checking && rst_n && presetn);
    repeat (CheckPclkCycles / 2) @(posedge pclk);
    apb_paddr <= RegId;
    apb_pwrite <= 1'b0;
    apb_psel <= 1'b1;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 100);
    data = apb_prdata;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_paddr <= 'x;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0 || data !== IdValue) begin
      $error("read of ID: pready %b, pslverr %b, prdata %h", apb_pready, apb_pslverr, data);
    end else begin
      $display("NOTE ID read as %h in %0d wait cycles", data, waited - 1);
    end
  end

  initial begin
    wait (checking && rst_n && presetn);
    fork
      repeat (CheckClkCycles) @(posedge clk);
      repeat (CheckPclkCycles) @(posedge pclk);
    join
    $display("FIGURE unknown_control_samples %0d", unknown);
    if (unknown) begin
      $error("%0d samples of control outputs unknown after reset", unknown);
    end else begin
      $display("PASS control outputs known from the end of the minimum resets for %0d clk and %0d pclk cycles",
               CheckClkCycles, CheckPclkCycles);
    end
    $finish;
  end

endmodule
