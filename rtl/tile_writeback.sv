// Write-back arbitration from the PEs to register files, links, result staging and SFU operands
module tile_writeback #(
  parameter int ALU_PES = 3
) (
  input  logic [ALU_PES-1:0]       wb_valid,
  input  logic [ALU_PES-1:0][2:0]  wb_kind,
  input  logic [ALU_PES-1:0][1:0]  wb_pe,
  input  logic [ALU_PES-1:0][2:0]  wb_index,
  input  logic [ALU_PES-1:0][15:0] wb_data,
  input  logic [ALU_PES-1:0]       cfg_rf_we,
  input  logic [2:0]               cfg_rf_index,
  input  logic [15:0]              cfg_rf_data,
  output logic [ALU_PES-1:0]       rf_we,
  output logic [ALU_PES-1:0][2:0]  rf_index,
  output logic [ALU_PES-1:0][15:0] rf_data,
  output logic [1:0]               east_lane_we,
  output logic [1:0][15:0]         east_lane_data,
  output logic [1:0]               west_lane_we,
  output logic [1:0][15:0]         west_lane_data,
  output logic [3:0]               stage_we,
  output logic [3:0][15:0]         stage_data,
  output logic                     stage_word,
  output logic                     opa_we,
  output logic [15:0]              opa_data,
  output logic                     opb_we,
  output logic [15:0]              opb_data,
  output logic                     conflict
);

  // Destination kinds
  localparam logic [2:0] DEST_RF = 3'd1;
  localparam logic [2:0] DEST_EAST = 3'd2;
  localparam logic [2:0] DEST_WEST = 3'd3;
  localparam logic [2:0] DEST_RES = 3'd4;
  localparam logic [2:0] DEST_SFU = 3'd5;

  // Target numbering: register file write ports, then link lanes, staging
  // lanes and SFU operands
  localparam int RF_BASE = 0;
  localparam int EAST_BASE = ALU_PES;
  localparam int WEST_BASE = ALU_PES + 2;
  localparam int STAGE_BASE = ALU_PES + 4;
  localparam int SFU_BASE = ALU_PES + 8;
  localparam int TARGETS = ALU_PES + 10;

  logic [TARGETS-1:0][ALU_PES-1:0] hits;
  logic [TARGETS-1:0]              taken;
  logic [TARGETS-1:0]              several;
  logic [TARGETS-1:0][2:0]         won_index;
  logic [TARGETS-1:0][15:0]        won_data;

  // Claims
  always_comb begin
    hits = '0;
    for (int p = 0; p < ALU_PES; p++) begin
      if (wb_valid[p]) begin
        case (wb_kind[p])
          DEST_RF: begin
            for (int target = 0; target < ALU_PES; target++) begin
              if (wb_pe[p] == target[1:0]) begin
                hits[RF_BASE + target][p] = 1'b1;
              end
            end
          end
          DEST_EAST: hits[EAST_BASE + int'(wb_index[p][0])][p] = 1'b1;
          DEST_WEST: hits[WEST_BASE + int'(wb_index[p][0])][p] = 1'b1;
          DEST_RES: hits[STAGE_BASE + int'(wb_index[p][1:0])][p] = 1'b1;
          DEST_SFU: hits[SFU_BASE + int'(wb_index[p][0])][p] = 1'b1;
          default: ;
        endcase
      end
    end
  end

  // Lowest-numbered PE wins
  always_comb begin
    for (int target = 0; target < TARGETS; target++) begin
      taken[target] = |hits[target];
      several[target] = |(hits[target] & (hits[target] - 1'b1));
      won_index[target] = '0;
      won_data[target] = '0;
      for (int p = ALU_PES - 1; p >= 0; p--) begin
        if (hits[target][p]) begin
          won_index[target] = wb_index[p];
          won_data[target] = wb_data[p];
        end
      end
    end
  end

  assign conflict = |several;

  // Register file ports
  // A configuration RF word takes the port over any PE write, without error.
  always_comb begin
    for (int p = 0; p < ALU_PES; p++) begin
      rf_we[p] = cfg_rf_we[p] | taken[RF_BASE + p];
      rf_index[p] = cfg_rf_we[p] ? cfg_rf_index : won_index[RF_BASE + p];
      rf_data[p] = cfg_rf_we[p] ? cfg_rf_data : won_data[RF_BASE + p];
    end
  end

  // Links, staging and SFU operands
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      east_lane_we[lane] = taken[EAST_BASE + lane];
      east_lane_data[lane] = won_data[EAST_BASE + lane];
      west_lane_we[lane] = taken[WEST_BASE + lane];
      west_lane_data[lane] = won_data[WEST_BASE + lane];
    end
    for (int lane = 0; lane < 4; lane++) begin
      stage_we[lane] = taken[STAGE_BASE + lane];
      stage_data[lane] = won_data[STAGE_BASE + lane];
    end
  end

  assign stage_word = won_index[STAGE_BASE + 3][2];

  assign opa_we = taken[SFU_BASE];
  assign opa_data = won_data[SFU_BASE];
  assign opb_we = taken[SFU_BASE + 1];
  assign opb_data = won_data[SFU_BASE + 1];

endmodule
