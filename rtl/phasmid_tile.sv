// Column tile: ALU_PES ALU PEs and one SFU, stepped by a modulo-schedule slot
// counter that START and STOP words on the configuration bus control. The
// configuration and result buses pass through one register stage each, and the
// tile takes the configuration words addressed to it. PE write-backs are
// arbitrated here into register files, link lanes, result staging and SFU
// operands, and the tile never stalls.
module phasmid_tile #(
  parameter int ALU_PES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic         cfg_in_valid,
  input  logic [63:0]  cfg_in_data,
  output logic         cfg_out_valid,
  output logic [63:0]  cfg_out_data,
  input  logic         res_in_valid,
  input  logic [7:0]   res_in_tag,
  input  logic         res_in_word,
  input  logic [63:0]  res_in_data,
  output logic         res_out_valid,
  output logic [7:0]   res_out_tag,
  output logic         res_out_word,
  output logic [63:0]  res_out_data,
  input  logic         west_in_valid,
  input  logic [7:0]   west_in_tag,
  input  logic [31:0]  west_in_data,
  output logic         east_out_valid,
  output logic [7:0]   east_out_tag,
  output logic [31:0]  east_out_data,
  input  logic [31:0]  east_in_data,
  output logic [31:0]  west_out_data,
  input  logic         feed_valid,
  input  logic [7:0]   feed_tag,
  input  logic [175:0] feed_data,
  output logic [2:0]   tile_err
);

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // Reset stage
  logic rst;

  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  // Configuration bus and decode
  logic               running;
  logic [5:0]         slot;
  logic               run_next;
  logic [5:0]         slot_next;
  logic               start;
  logic               stop;
  logic               clear_errors;
  logic               write_refused;
  logic [ALU_PES-1:0] ctx_we;
  logic               sfu_ctx_we;
  logic [2:0]         ctx_index;
  logic               ctx_half;
  logic [31:0]        ctx_data;
  logic               coef_we;
  logic [5:0]         coef_index;
  logic [15:0]        coef_data;
  logic [ALU_PES-1:0] cfg_rf_we;
  logic [2:0]         cfg_rf_index;
  logic [15:0]        cfg_rf_data;
  logic [5:0]         period;
  logic [5:0]         tag_slot;
  logic               tag_src;
  logic [1:0]         link_pass;

  tile_config #(
    .ALU_PES(ALU_PES)
  ) u_config (
    .clk           (clk),
    .rst           (rst),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_data  (cfg_out_data),
    .running       (running),
    .start         (start),
    .stop          (stop),
    .clear_errors  (clear_errors),
    .write_refused (write_refused),
    .ctx_we        (ctx_we),
    .sfu_ctx_we    (sfu_ctx_we),
    .ctx_index     (ctx_index),
    .ctx_half      (ctx_half),
    .ctx_data      (ctx_data),
    .coef_we       (coef_we),
    .coef_index    (coef_index),
    .coef_data     (coef_data),
    .rf_we         (cfg_rf_we),
    .rf_index      (cfg_rf_index),
    .rf_data       (cfg_rf_data),
    .period        (period),
    .tag_slot      (tag_slot),
    .tag_src       (tag_src),
    .link_pass     (link_pass)
  );

  // Slot counter
  tile_schedule u_schedule (
    .clk       (clk),
    .rst       (rst),
    .start     (start),
    .stop      (stop),
    .period    (period),
    .running   (running),
    .slot      (slot),
    .run_next  (run_next),
    .slot_next (slot_next)
  );

  // Feed register
  logic         feed_valid_q;
  logic [7:0]   feed_tag_q;
  logic [175:0] feed_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      feed_valid_q <= 1'b0;
      feed_tag_q <= '0;
      feed_data_q <= '0;
    end else begin
      feed_valid_q <= feed_valid;
      feed_tag_q <= feed_tag;
      feed_data_q <= feed_data;
    end
  end

  // Links and tag
  logic [31:0]      west_link_data;
  logic [31:0]      east_link_data;
  logic [1:0]       east_lane_we;
  logic [1:0][15:0] east_lane_data;
  logic [1:0]       west_lane_we;
  logic [1:0][15:0] west_lane_data;
  logic             tag_load;
  logic             tag_valid;
  logic [7:0]       tag;

  assign tag_load = running & (slot == tag_slot);

  tile_link u_link (
    .clk             (clk),
    .rst             (rst),
    .west_in_valid   (west_in_valid),
    .west_in_tag     (west_in_tag),
    .west_in_data    (west_in_data),
    .east_in_data    (east_in_data),
    .east_out_valid  (east_out_valid),
    .east_out_tag    (east_out_tag),
    .east_out_data   (east_out_data),
    .west_out_data   (west_out_data),
    .west_link_data  (west_link_data),
    .east_link_data  (east_link_data),
    .link_pass       (link_pass),
    .east_lane_we    (east_lane_we),
    .east_lane_data  (east_lane_data),
    .west_lane_we    (west_lane_we),
    .west_lane_data  (west_lane_data),
    .feed_valid      (feed_valid_q),
    .feed_tag        (feed_tag_q),
    .tag_load        (tag_load),
    .tag_src         (tag_src),
    .tag_clear       (stop),
    .tag_valid       (tag_valid),
    .tag             (tag)
  );

  // ALU PEs
  logic [15:0]              sfu_result;
  logic [ALU_PES-1:0]       rf_we;
  logic [ALU_PES-1:0][2:0]  rf_index;
  logic [ALU_PES-1:0][15:0] rf_data;
  logic [ALU_PES-1:0]       wb_valid;
  logic [ALU_PES-1:0][2:0]  wb_kind;
  logic [ALU_PES-1:0][1:0]  wb_pe;
  logic [ALU_PES-1:0][2:0]  wb_index;
  logic [ALU_PES-1:0][15:0] wb_data;
  logic [ALU_PES-1:0]       pe_conflict;

  for (genvar pe = 0; pe < ALU_PES; pe++) begin : g_pe
    alu_pe u_pe (
      .clk        (clk),
      .rst        (rst),
      .test_mode  (test_mode),
      .ctx_we     (ctx_we[pe]),
      .ctx_index  (ctx_index),
      .ctx_half   (ctx_half),
      .ctx_data   (ctx_data),
      .run_next   (run_next),
      .slot_next  (slot_next),
      .feed_data  (feed_data_q),
      .west_data  (west_link_data),
      .east_data  (east_link_data),
      .sfu_result (sfu_result),
      .rf_we      (rf_we[pe]),
      .rf_index   (rf_index[pe]),
      .rf_data    (rf_data[pe]),
      .wb_valid   (wb_valid[pe]),
      .wb_kind    (wb_kind[pe]),
      .wb_pe      (wb_pe[pe]),
      .wb_index   (wb_index[pe]),
      .wb_data    (wb_data[pe]),
      .conflict   (pe_conflict[pe])
    );
  end

  // Special-function PE
  logic        opa_we;
  logic [15:0] opa_data;
  logic        opb_we;
  logic [15:0] opb_data;
  logic        sfu_conflict;

  sfu u_sfu (
    .clk        (clk),
    .rst        (rst),
    .test_mode  (test_mode),
    .ctx_we     (sfu_ctx_we),
    .ctx_index  (ctx_index),
    .ctx_data   (ctx_data),
    .coef_we    (coef_we),
    .coef_index (coef_index),
    .coef_data  (coef_data),
    .run_next   (run_next),
    .slot_next  (slot_next),
    .opa_we     (opa_we),
    .opa_data   (opa_data),
    .opb_we     (opb_we),
    .opb_data   (opb_data),
    .result     (sfu_result),
    .conflict   (sfu_conflict)
  );

  // Write-back arbitration
  logic [3:0]       stage_we;
  logic [3:0][15:0] stage_data;
  logic             stage_word;
  logic             writeback_conflict;

  tile_writeback #(
    .ALU_PES(ALU_PES)
  ) u_writeback (
    .wb_valid       (wb_valid),
    .wb_kind        (wb_kind),
    .wb_pe          (wb_pe),
    .wb_index       (wb_index),
    .wb_data        (wb_data),
    .cfg_rf_we      (cfg_rf_we),
    .cfg_rf_index   (cfg_rf_index),
    .cfg_rf_data    (cfg_rf_data),
    .rf_we          (rf_we),
    .rf_index       (rf_index),
    .rf_data        (rf_data),
    .east_lane_we   (east_lane_we),
    .east_lane_data (east_lane_data),
    .west_lane_we   (west_lane_we),
    .west_lane_data (west_lane_data),
    .stage_we       (stage_we),
    .stage_data     (stage_data),
    .stage_word     (stage_word),
    .opa_we         (opa_we),
    .opa_data       (opa_data),
    .opb_we         (opb_we),
    .opb_data       (opb_data),
    .conflict       (writeback_conflict)
  );

  // Result staging and bus
  logic collision;

  tile_result u_result (
    .clk           (clk),
    .rst           (rst),
    .res_in_valid  (res_in_valid),
    .res_in_tag    (res_in_tag),
    .res_in_word   (res_in_word),
    .res_in_data   (res_in_data),
    .res_out_valid (res_out_valid),
    .res_out_tag   (res_out_tag),
    .res_out_word  (res_out_word),
    .res_out_data  (res_out_data),
    .stage_we      (stage_we),
    .stage_data    (stage_data),
    .stage_word    (stage_word),
    .tag_valid     (tag_valid),
    .tag           (tag),
    .collision     (collision)
  );

  // Error bits
  // An error in the cycle of a CLRERR word is kept.
  logic slot_conflict;

  assign slot_conflict = (|pe_conflict) | sfu_conflict | writeback_conflict;

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_err <= '0;
    end else begin
      tile_err <= (clear_errors ? 3'b000 : tile_err) | {write_refused, slot_conflict, collision};
    end
  end

endmodule
