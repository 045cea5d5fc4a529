// Polynomial coefficient registers with a segment read port
module sfu_coef_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        coef_we,
  input  logic [5:0]  coef_index,
  input  logic [15:0] coef_data,
  input  logic [3:0]  segment,
  output logic [15:0] c0,
  output logic [15:0] c1,
  output logic [15:0] c2
);

  localparam int SEGMENTS = 16;

  logic [15:0] coef_q [SEGMENTS][3];

  // One clock gate per entry
  // Gating each entry on its own removes the hold mux in front of all 768 flops.
  for (genvar g = 0; g < SEGMENTS; g++) begin : g_segment
    for (genvar k = 0; k < 3; k++) begin : g_term
      logic write_clock;
      logic [15:0] value;

      clock_gate u_gate (
        .clk        (clk),
        .enable     ((coef_we && coef_index == 6'(3 * g + k)) || rst),
        .test_enable(test_mode),
        .gclk       (write_clock)
      );

      always_ff @(posedge write_clock) begin
        if (rst) begin
          value <= '0;
        end else begin
          value <= coef_data;
        end
      end

      assign coef_q[g][k] = value;
    end
  end

  // Segment read
  assign c0 = coef_q[segment][0];
  assign c1 = coef_q[segment][1];
  assign c2 = coef_q[segment][2];

endmodule
