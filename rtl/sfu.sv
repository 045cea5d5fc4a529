// Special-function PE: divide, square root and piecewise polynomial.
// The context store decodes the next slot into an issue register, and the
// operation in it reads operand registers A and B during its slot. Divide and
// square root share one digit-recurrence unit that holds one operation at a
// time, and R is readable 12 slots after issue. The polynomial pipeline takes
// one operation in every slot, with R readable 6 slots after issue.
module sfu (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        ctx_we,
  input  logic [2:0]  ctx_index,
  input  logic [31:0] ctx_data,
  input  logic        coef_we,
  input  logic [5:0]  coef_index,
  input  logic [15:0] coef_data,
  input  logic        run_next,
  input  logic [5:0]  slot_next,
  input  logic        opa_we,
  input  logic [15:0] opa_data,
  input  logic        opb_we,
  input  logic [15:0] opb_data,
  output logic [15:0] result,
  output logic        conflict
);

  localparam logic [1:0] OP_DIV = 2'd1;
  localparam logic [1:0] OP_SQRT = 2'd2;
  localparam logic [1:0] OP_POLY = 2'd3;

  logic [15:0] operand_a;
  logic [15:0] operand_b;

  logic [1:0]  issue_op;
  logic [4:0]  issue_ds;
  logic        issue_overlap;
  logic        issue_divide;
  logic        divide_busy;
  logic        divide_done;
  logic [15:0] divide_result;
  logic [3:0]  segment;
  logic [15:0] c0;
  logic [15:0] c1;
  logic [15:0] c2;
  logic        poly_done;
  logic [15:0] poly_result;

  // Operand registers
  always_ff @(posedge clk) begin
    if (rst) begin
      operand_a <= '0;
      operand_b <= '0;
    end else begin
      if (opa_we) begin
        operand_a <= opa_data;
      end
      if (opb_we) begin
        operand_b <= opb_data;
      end
    end
  end

  sfu_context_store u_context (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .ctx_we       (ctx_we),
    .ctx_index    (ctx_index),
    .ctx_data     (ctx_data),
    .run_next     (run_next),
    .slot_next    (slot_next),
    .issue_op     (issue_op),
    .issue_ds     (issue_ds),
    .issue_overlap(issue_overlap)
  );

  assign issue_divide = issue_op == OP_DIV || issue_op == OP_SQRT;

  sfu_divsqrt u_divsqrt (
    .clk      (clk),
    .rst      (rst),
    .test_mode(test_mode),
    .start    (issue_divide),
    .sqrt_op  (issue_op == OP_SQRT),
    .operand_a(operand_a),
    .operand_b(operand_b),
    .scale    (issue_ds),
    .busy     (divide_busy),
    .done     (divide_done),
    .result   (divide_result)
  );

  sfu_coef_store u_coef (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .coef_we   (coef_we),
    .coef_index(coef_index),
    .coef_data (coef_data),
    .segment   (segment),
    .c0        (c0),
    .c1        (c1),
    .c2        (c2)
  );

  sfu_poly u_poly (
    .clk    (clk),
    .rst    (rst),
    .start  (issue_op == OP_POLY),
    .operand(operand_a),
    .segment(segment),
    .c0     (c0),
    .c1     (c1),
    .c2     (c2),
    .done   (poly_done),
    .result (poly_result)
  );

  // Result register and conflicts
  always_ff @(posedge clk) begin
    if (rst) begin
      result <= '0;
      conflict <= 1'b0;
    end else begin
      if (divide_done) begin
        result <= divide_result;
      end else if (poly_done) begin
        result <= poly_result;
      end
      conflict <= issue_overlap || (issue_divide && divide_busy) || (divide_done && poly_done);
    end
  end

endmodule
