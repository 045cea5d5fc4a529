// Shared digit-recurrence divide and square root, radix 2 unrolled twice.
// The issue cycle takes the operand magnitudes, the next cycle aligns the
// dividend and flags overflow, nine cycles retire two result bits each, and
// the last cycle rounds, applies the sign and saturates. Because overflow is
// flagged first, a divide only computes the 17 quotient bits below it: 16
// integer bits and one for rounding.
module sfu_divsqrt (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        start,
  input  logic        sqrt_op,
  input  logic [15:0] operand_a,
  input  logic [15:0] operand_b,
  input  logic [4:0]  scale,
  output logic        busy,
  output logic        done,
  output logic [15:0] result
);

  localparam logic [3:0] PREPARE = 4'd1;
  localparam logic [3:0] FINISH = 4'd11;

  logic [3:0]  phase;
  logic        capture_clock;
  logic        step_clock;
  logic        sqrt_q;
  logic        negative;
  logic        dividend_negative;
  logic        divisor_zero;
  logic        overflow;
  logic [4:0]  scale_q;
  logic [15:0] dividend;
  logic [15:0] divisor;
  logic [16:0] remainder;
  logic [17:0] quotient;
  logic [19:0] digits;

  logic [15:0] dividend_next;
  logic [15:0] divisor_next;
  logic [46:0] aligned;
  logic        overflow_next;
  logic [16:0] remainder_step1;
  logic [17:0] quotient_step1;
  logic [16:0] remainder_step2;
  logic [17:0] quotient_step2;
  logic [17:0] rounded;
  logic        saturated;

  assign busy = phase != 4'd0;
  assign done = phase == FINISH;

  // Operand magnitudes
  // A square root of a negative operand gives 0, so its radicand is forced to 0.
  always_comb begin
    dividend_next = operand_a;
    if (operand_a[15]) begin
      dividend_next = sqrt_op ? 16'd0 : 16'd0 - operand_a;
    end
    divisor_next = operand_b[15] ? 16'd0 - operand_b : operand_b;
  end

  // Dividend alignment and overflow
  // Where |A| * 2^ds >= |B| * 2^16 the quotient is 2^16 or more and saturates.
  // Below that, X = |A| * 2^(ds+1) fits 32 bits and floor(X / |B|) 17 bits.
  assign aligned = 47'(dividend) << scale_q;
  assign overflow_next = aligned[46:32] != '0 || aligned[31:16] >= divisor;

  // Two recurrence steps
  assign {remainder_step1, quotient_step1} = step(sqrt_q, divisor, remainder, quotient,
                                                  digits[19:18]);
  assign {remainder_step2, quotient_step2} = step(sqrt_q, divisor, remainder_step1,
                                                  quotient_step1,
                                                  sqrt_q ? digits[17:16] : digits[18:17]);

  // Divide: r = 2r + next bit, subtract B. Square root: r = 4r + next pair,
  // subtract 4q + 1.
  function automatic logic [34:0] step(input logic sqrt_mode, input logic [15:0] divisor_in,
                                       input logic [16:0] remainder_in,
                                       input logic [17:0] quotient_in,
                                       input logic [1:0] bits_in);
    logic [18:0] minuend;
    logic [18:0] trial;
    logic [19:0] difference;

    if (sqrt_mode) begin
      minuend = {remainder_in, bits_in};
      trial = {1'b0, quotient_in[15:0], 2'b01};
    end else begin
      minuend = {2'b00, remainder_in[15:0], bits_in[1]};
      trial = {3'b000, divisor_in};
    end
    difference = {1'b0, minuend} - {1'b0, trial};
    if (difference[19]) begin
      return {minuend[16:0], quotient_in[16:0], 1'b0};
    end
    return {difference[16:0], quotient_in[16:0], 1'b1};
  endfunction

  // Rounding and saturation
  // The quotient holds floor(2 |A| 2^ds / |B|) or isqrt(2^17 A), so adding 1
  // and dropping a bit rounds half away from zero.
  assign rounded = {1'b0, quotient[16:0]} + 18'd1;
  assign saturated = overflow || rounded[17:16] != 2'b00;

  always_comb begin
    if (divisor_zero) begin
      result = dividend_negative ? 16'h8000 : 16'h7fff;
    end else if (negative) begin
      result = saturated ? 16'h8000 : 16'd0 - rounded[16:1];
    end else begin
      result = saturated ? 16'h7fff : rounded[16:1];
    end
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 4'd0;
    end else if (!busy) begin
      phase <= start ? PREPARE : 4'd0;
    end else if (done) begin
      phase <= 4'd0;
    end else begin
      phase <= phase + 4'd1;
    end
  end

  // Issue capture
  clock_gate u_capture_gate (
    .clk        (clk),
    .enable     ((start && !busy) || rst),
    .test_enable(test_mode),
    .gclk       (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    if (rst) begin
      sqrt_q <= 1'b0;
      negative <= 1'b0;
      dividend_negative <= 1'b0;
      divisor_zero <= 1'b0;
      scale_q <= '0;
      dividend <= '0;
      divisor <= '0;
    end else begin
      sqrt_q <= sqrt_op;
      negative <= !sqrt_op && (operand_a[15] ^ operand_b[15]);
      dividend_negative <= operand_a[15];
      divisor_zero <= !sqrt_op && operand_b == 16'd0;
      scale_q <= scale;
      dividend <= dividend_next;
      divisor <= divisor_next;
    end
  end

  // Recurrence
  // Both operations take 18 steps. Below overflow the first quotient bit is
  // always 0, and the square root starts with two zero pairs.
  clock_gate u_step_gate (
    .clk        (clk),
    .enable     (busy || rst),
    .test_enable(test_mode),
    .gclk       (step_clock)
  );

  always_ff @(posedge step_clock) begin
    if (rst) begin
      overflow <= 1'b0;
      remainder <= '0;
      quotient <= '0;
      digits <= '0;
    end else if (phase == PREPARE) begin
      overflow <= !sqrt_q && overflow_next;
      quotient <= '0;
      if (sqrt_q) begin
        remainder <= '0;
        digits <= {4'b0000, dividend[14:0], 1'b0};
      end else begin
        remainder <= {3'b000, aligned[30:17]};
        digits <= {aligned[16:0], 3'b000};
      end
    end else begin
      remainder <= remainder_step2;
      quotient <= quotient_step2;
      digits <= sqrt_q ? {digits[15:0], 4'b0000} : {digits[17:0], 2'b00};
    end
  end

endmodule
