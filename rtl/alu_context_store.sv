// Context store of one ALU PE

module alu_context_store (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,
  input  logic             ctx_we,
  input  logic [2:0]       ctx_index,
  input  logic             ctx_half,
  input  logic [31:0]      ctx_data,
  output logic [7:0][63:0] contexts
);

  // Each 32-bit half has its own gate, because a write of one half must leave
  // the other unchanged and the flops carry no enable mux.
  for (genvar half = 0; half < 16; half++) begin : g_half
    logic        write_enable;
    logic        half_clock;
    logic [31:0] half_value;

    assign write_enable = ctx_we && ctx_index == 3'(half / 2) && ctx_half == 1'(half % 2);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable || rst),
      .test_enable (test_mode),
      .gclk        (half_clock)
    );

    always_ff @(posedge half_clock) begin
      if (rst) begin
        half_value <= '0;
      end else begin
        half_value <= ctx_data;
      end
    end

    assign contexts[half / 2][32 * (half % 2) +: 32] = half_value;
  end

endmodule
