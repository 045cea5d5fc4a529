// Rounded right shift and 16-bit saturation

module alu_readout (
  input  logic [31:0] value,
  input  logic [4:0]  amount,
  output logic [15:0] result
);

  logic [31:0] floor_value;
  logic [31:0] below_half_mask;
  logic        half_bit;
  logic        below_half;
  logic        round_up;
  logic [31:0] rounded;

  // floor, then add one when the dropped bits reach one half
  assign floor_value = $signed(value) >>> amount;
  assign half_bit = amount != 5'd0 && value[amount - 5'd1];
  assign below_half_mask = ((32'd1 << amount) >> 1) - 32'd1;
  assign below_half = (value & below_half_mask) != 32'd0;

  // A negative tie is already rounded away from zero by the floor.
  assign round_up = half_bit && (!value[31] || below_half);
  assign rounded = floor_value + {31'd0, round_up};

  always_comb begin
    if (!rounded[31] && rounded[30:15] != 16'h0000) begin
      result = 16'h7fff;
    end else if (rounded[31] && rounded[30:15] != 16'hffff) begin
      result = 16'h8000;
    end else begin
      result = rounded[15:0];
    end
  end

endmodule
