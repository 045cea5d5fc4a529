// SFU contexts, window decode and issue register
module sfu_context_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        ctx_we,
  input  logic [2:0]  ctx_index,
  input  logic [31:0] ctx_data,
  input  logic        run_next,
  input  logic [5:0]  slot_next,
  output logic [1:0]  issue_op,
  output logic [4:0]  issue_ds,
  output logic        issue_overlap
);

  localparam int CONTEXTS = 8;

  logic [17:0] context_q [CONTEXTS];
  logic [CONTEXTS-1:0] active;
  logic [1:0] next_op;
  logic [4:0] next_ds;
  logic next_overlap;

  // Context registers
  // Bits 31:18 are reserved and never read, so they are not stored.
  for (genvar k = 0; k < CONTEXTS; k++) begin : g_context
    logic write_clock;
    logic [17:0] value;

    clock_gate u_gate (
      .clk        (clk),
      .enable     ((ctx_we && ctx_index == 3'(k)) || rst),
      .test_enable(test_mode),
      .gclk       (write_clock)
    );

    always_ff @(posedge write_clock) begin
      if (rst) begin
        value <= '0;
      end else begin
        value <= ctx_data[17:0];
      end
    end

    assign context_q[k] = value;
  end

  // Window match
  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) begin
      logic [6:0] offset;
      offset = {1'b0, slot_next} - {1'b0, context_q[k][6:1]};
      active[k] = run_next && context_q[k][0] && !offset[6] && offset[5:4] == 2'b00
                  && offset[3:0] <= context_q[k][10:7];
    end
  end

  // Lowest active context
  always_comb begin
    next_op = 2'd0;
    next_ds = 5'd0;
    for (int k = CONTEXTS - 1; k >= 0; k--) begin
      if (active[k]) begin
        next_op = context_q[k][12:11];
        next_ds = context_q[k][17:13];
      end
    end
  end

  assign next_overlap = (active & (active - 8'd1)) != '0;

  // Issue register
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_op <= 2'd0;
      issue_ds <= 5'd0;
      issue_overlap <= 1'b0;
    end else begin
      issue_op <= next_op;
      issue_ds <= next_ds;
      issue_overlap <= next_overlap;
    end
  end

endmodule
