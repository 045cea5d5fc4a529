// Source operand selection of one ALU PE

module alu_operand_select (
  input  logic [2:0]       kind,
  input  logic [3:0]       index,
  input  logic [11:0]      immediate,
  input  logic [7:0][15:0] register_file,
  input  logic [175:0]     feed_data,
  input  logic [31:0]      west_data,
  input  logic [31:0]      east_data,
  input  logic [15:0]      sfu_result,
  output logic [15:0]      value
);

  localparam logic [2:0] SOURCE_RF = 3'd1;
  localparam logic [2:0] SOURCE_FEED = 3'd2;
  localparam logic [2:0] SOURCE_WEST = 3'd3;
  localparam logic [2:0] SOURCE_EAST = 3'd4;
  localparam logic [2:0] SOURCE_SFU = 3'd5;
  localparam logic [2:0] SOURCE_IMM = 3'd6;

  // feed lanes 11 to 15 read zero
  logic [15:0][15:0] feed_lanes;

  assign feed_lanes = {80'd0, feed_data};

  always_comb begin
    case (kind)
      SOURCE_RF:   value = register_file[index[2:0]];
      SOURCE_FEED: value = feed_lanes[index];
      SOURCE_WEST: value = index[0] ? west_data[31:16] : west_data[15:0];
      SOURCE_EAST: value = index[0] ? east_data[31:16] : east_data[15:0];
      SOURCE_SFU:  value = sfu_result;
      SOURCE_IMM:  value = {{4{immediate[11]}}, immediate};
      default:     value = '0;
    endcase
  end

endmodule
