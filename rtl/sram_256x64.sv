// Wrapper for the 256x64 SRAM macro
module sram_256x64 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata
);

  // The macro is held off in test mode so that scan shift never writes it.
  logic macro_ce;

  assign macro_ce = ce & ~test_mode;

  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

endmodule
