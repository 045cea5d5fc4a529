// Wrapper for the 256x128 SRAM macro
module sram_256x128 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // The macro is held off in test mode so that scan shift never writes it.
  logic macro_ce;

  assign macro_ce = ce & ~test_mode;

  fakeram_256x128 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

endmodule
