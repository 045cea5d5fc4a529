// Piecewise polynomial, evaluated by Horner's rule in a five-stage pipeline.
// The segment's coefficients are read with the operand in the issue cycle.
// Each of the two Horner steps then takes one cycle for the product and one
// for the rounded add and saturation, and a last register presents the
// result for the result register in the fifth cycle after issue.
module sfu_poly (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [15:0] operand,
  output logic [3:0]  segment,
  input  logic [15:0] c0,
  input  logic [15:0] c1,
  input  logic [15:0] c2,
  output logic        done,
  output logic [15:0] result
);

  logic        s1_valid;
  logic [11:0] s1_u;
  logic [15:0] s1_c0;
  logic [15:0] s1_c1;
  logic [15:0] s1_c2;
  logic        s2_valid;
  logic [11:0] s2_u;
  logic [15:0] s2_c0;
  logic [15:0] s2_c1;
  logic [15:0] s2_t1;
  logic        s3_valid;
  logic [11:0] s3_u;
  logic [15:0] s3_c0;
  logic [15:0] s3_y1;
  logic        s4_valid;
  logic [15:0] s4_c0;
  logic [15:0] s4_t2;
  logic        s5_valid;
  logic [15:0] s5_y;

  logic signed [28:0] product1;
  logic signed [28:0] product2;
  logic signed [16:0] sum1;
  logic signed [16:0] sum2;

  assign segment = operand[15:12];

  // u is A[11:0] * 8, so rsh(c * u, 15) is rsh(c * A[11:0], 12). The product
  // has the sign of c unless it is 0, and 0 rounds to 0 with either constant,
  // so the rounding constant is known before the multiply.
  assign product1 = $signed(s1_c2) * $signed({1'b0, s1_u}) + (s1_c2[15] ? 29'sd2047 : 29'sd2048);
  assign product2 = $signed(s3_y1) * $signed({1'b0, s3_u}) + (s3_y1[15] ? 29'sd2047 : 29'sd2048);

  assign sum1 = $signed(s2_t1) + $signed(s2_c1);
  assign sum2 = $signed(s4_t2) + $signed(s4_c0);

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_u <= '0;
      s1_c0 <= '0;
      s1_c1 <= '0;
      s1_c2 <= '0;
      s2_valid <= 1'b0;
      s2_u <= '0;
      s2_c0 <= '0;
      s2_c1 <= '0;
      s2_t1 <= '0;
      s3_valid <= 1'b0;
      s3_u <= '0;
      s3_c0 <= '0;
      s3_y1 <= '0;
      s4_valid <= 1'b0;
      s4_c0 <= '0;
      s4_t2 <= '0;
      s5_valid <= 1'b0;
      s5_y <= '0;
    end else begin
      // Operand and coefficients
      s1_valid <= start;
      s1_u <= operand[11:0];
      s1_c0 <= c0;
      s1_c1 <= c1;
      s1_c2 <= c2;

      // c2 * u
      s2_valid <= s1_valid;
      s2_u <= s1_u;
      s2_c0 <= s1_c0;
      s2_c1 <= s1_c1;
      s2_t1 <= product1[27:12];

      // y1 = c2 * u + c1
      s3_valid <= s2_valid;
      s3_u <= s2_u;
      s3_c0 <= s2_c0;
      s3_y1 <= saturate(sum1);

      // y1 * u
      s4_valid <= s3_valid;
      s4_c0 <= s3_c0;
      s4_t2 <= product2[27:12];

      // y1 * u + c0
      s5_valid <= s4_valid;
      s5_y <= saturate(sum2);
    end
  end

  assign done = s5_valid;
  assign result = s5_y;

  function automatic logic [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'h7fff;
    end
    if (value < -17'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

endmodule
