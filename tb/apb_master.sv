// APB requester for the testbench, one access at a time
module apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int StatusOk = 0;
  localparam int StatusError = 1;
  localparam int StatusAborted = 2;
  localparam int MaxWaitCycles = 2000;

  int  errors = 0;
  int  accesses = 0;
  bit  busy = 0;
  real last_start_ns;
  real last_end_ns;
  int  last_wait_cycles;

  initial begin
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
  end

  // An access starts at the next rising pclk edge. It is dropped when presetn
  // is asserted, as the requester's own logic would be reset too.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output int status);
    int waited;

    if (busy) begin
      $display("BENCH FAIL apb: overlapping accesses from the testbench");
      errors++;
    end
    busy = 1;
    rdata = '0;
    status = StatusAborted;
    waited = 0;

    // setup phase
    @(posedge pclk);
    last_start_ns = $realtime;
    paddr <= address;
    pwrite <= write;
    pwdata <= wdata;
    psel <= 1'b1;
    penable <= 1'b0;

    // access phase
    @(posedge pclk);
    if (!presetn) begin
      psel <= 1'b0;
      busy = 0;
      return;
    end
    penable <= 1'b1;

    forever begin
      @(posedge pclk);
      if (!presetn) begin
        psel <= 1'b0;
        penable <= 1'b0;
        break;
      end
      if (pready === 1'b1) begin
        rdata = prdata;
        status = (pslverr === 1'b1) ? StatusError : StatusOk;
        if (pslverr !== 1'b0 && pslverr !== 1'b1) begin
          $display("BENCH FAIL apb: pslverr unknown at completion, address 0x%03h", address);
          errors++;
        end
        if (!write && $isunknown(prdata)) begin
          $display("BENCH FAIL apb: prdata unknown at completion, address 0x%03h", address);
          errors++;
        end
        psel <= 1'b0;
        penable <= 1'b0;
        break;
      end
      waited++;
      if (waited > MaxWaitCycles) begin
        $display("BENCH FAIL apb: no pready within %0d pclk cycles, address 0x%03h", MaxWaitCycles, address);
        errors++;
        $finish;
      end
    end

    last_end_ns = $realtime;
    last_wait_cycles = waited;
    accesses++;
    busy = 0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] wdata, output int status);
    logic [31:0] unused;
    access(1'b1, address, wdata, unused, status);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] rdata, output int status);
    access(1'b0, address, '0, rdata, status);
  endtask

  // requester rules
  always @(posedge pclk) begin
    if (penable && !psel) begin
      $display("BENCH FAIL apb: penable without psel");
      errors++;
    end
  end

endmodule
