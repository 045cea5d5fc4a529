// Reset synchronizer with port and logic resets
//
// Both edges of the asynchronous reset pass through a two-flop synchronizer,
// so every reset output changes just after a clock edge. The logic reset is
// the synchronized reset itself, and the port reset is stretched by one
// cycle on release. Ports therefore close in the cycle in which the logic is
// told to reset, and open one cycle after the logic has left reset, so no
// port takes a transfer while the flops behind it are held in reset.
module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic port_rst,
  output logic rst
);

  logic synced_n;
  logic delayed_n;

  sync_2ff u_sync (
    .clk (clk),
    .d   (rst_async_n),
    .q   (synced_n)
  );

  always_ff @(posedge clk) begin
    delayed_n <= synced_n;
  end

  assign rst = ~synced_n;
  assign port_rst = ~synced_n | ~delayed_n;

endmodule
