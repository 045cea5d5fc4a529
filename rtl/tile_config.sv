// Configuration bus stage and word decoder
module tile_config #(
  parameter int ALU_PES = 3
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               cfg_in_valid,
  input  logic [63:0]        cfg_in_data,
  output logic               cfg_out_valid,
  output logic [63:0]        cfg_out_data,
  input  logic               running,
  output logic               start,
  output logic               stop,
  output logic               clear_errors,
  output logic               write_refused,
  output logic [ALU_PES-1:0] ctx_we,
  output logic               sfu_ctx_we,
  output logic [2:0]         ctx_index,
  output logic               ctx_half,
  output logic [31:0]        ctx_data,
  output logic               coef_we,
  output logic [5:0]         coef_index,
  output logic [15:0]        coef_data,
  output logic [ALU_PES-1:0] rf_we,
  output logic [2:0]         rf_index,
  output logic [15:0]        rf_data,
  output logic [5:0]         period,
  output logic [5:0]         tag_slot,
  output logic               tag_src,
  output logic [1:0]         link_pass
);

  // Word kinds
  localparam logic [3:0] KIND_ALU_CTX = 4'd1;
  localparam logic [3:0] KIND_SFU_CTX = 4'd2;
  localparam logic [3:0] KIND_RF = 4'd3;
  localparam logic [3:0] KIND_COEF = 4'd4;
  localparam logic [3:0] KIND_PERIOD = 4'd5;
  localparam logic [3:0] KIND_TAGCFG = 4'd6;
  localparam logic [3:0] KIND_START = 4'd7;
  localparam logic [3:0] KIND_STOP = 4'd8;
  localparam logic [3:0] KIND_CLRERR = 4'd9;

  localparam logic [5:0] PERIOD_MIN = 6'd7;
  localparam logic [5:0] COEF_ENTRIES = 6'd48;

  // Bus stage
  // We decrement the hop count on the way in, so that the east pins come
  // straight from the register, and a word for this tile reads 7 here. START
  // and STOP are decoded on the way in as well, because slot_next depends on
  // them and the PEs decode slot_next in the same cycle.
  logic       incoming_here;
  logic [3:0] incoming_kind;

  assign incoming_here = cfg_in_valid & (cfg_in_data[63] | (cfg_in_data[62:60] == 3'd0));
  assign incoming_kind = cfg_in_data[59:56];

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_out_valid <= 1'b0;
      cfg_out_data <= '0;
      start <= 1'b0;
      stop <= 1'b0;
    end else begin
      cfg_out_valid <= cfg_in_valid;
      cfg_out_data <= {cfg_in_data[63], cfg_in_data[62:60] - 3'd1, cfg_in_data[59:0]};
      start <= incoming_here & (incoming_kind == KIND_START);
      stop <= incoming_here & (incoming_kind == KIND_STOP);
    end
  end

  // Field decode
  logic       addressed;
  logic [3:0] kind;
  logic [1:0] pe;
  logic [5:0] entry;
  logic       schedule_write;
  logic       accepted;

  assign addressed = cfg_out_valid & (cfg_out_data[63] | (cfg_out_data[62:60] == 3'd7));
  assign kind = cfg_out_data[59:56];
  assign pe = cfg_out_data[55:54];
  assign entry = cfg_out_data[21:16];

  assign schedule_write = (kind == KIND_ALU_CTX) | (kind == KIND_SFU_CTX) | (kind == KIND_COEF)
                        | (kind == KIND_PERIOD) | (kind == KIND_TAGCFG);
  assign accepted = addressed & ~running;
  assign write_refused = addressed & running & schedule_write;

  assign clear_errors = addressed & (kind == KIND_CLRERR);

  // Context and register writes
  always_comb begin
    for (int p = 0; p < ALU_PES; p++) begin
      ctx_we[p] = accepted & (kind == KIND_ALU_CTX) & (pe == p[1:0]);
      rf_we[p] = addressed & (kind == KIND_RF) & (pe == p[1:0]);
    end
  end

  assign sfu_ctx_we = accepted & (kind == KIND_SFU_CTX);
  assign ctx_index = cfg_out_data[53:51];
  assign ctx_half = cfg_out_data[50];
  assign ctx_data = cfg_out_data[31:0];

  assign coef_we = accepted & (kind == KIND_COEF) & (entry < COEF_ENTRIES);
  assign coef_index = entry;
  assign coef_data = cfg_out_data[15:0];

  assign rf_index = cfg_out_data[53:51];
  assign rf_data = cfg_out_data[15:0];

  // Period and tag settings
  always_ff @(posedge clk) begin
    if (rst) begin
      period <= PERIOD_MIN;
      tag_slot <= '0;
      tag_src <= 1'b0;
      link_pass <= '0;
    end else if (accepted) begin
      if (kind == KIND_PERIOD) begin
        period <= (cfg_out_data[5:0] < PERIOD_MIN) ? PERIOD_MIN : cfg_out_data[5:0];
      end
      if (kind == KIND_TAGCFG) begin
        tag_slot <= cfg_out_data[5:0];
        tag_src <= cfg_out_data[8];
        link_pass <= cfg_out_data[10:9];
      end
    end
  end

endmodule
