// Operand link registers and the subcarrier tag register
module tile_link (
  input  logic              clk,
  input  logic              rst,
  input  logic              west_in_valid,
  input  logic [7:0]        west_in_tag,
  input  logic [31:0]       west_in_data,
  input  logic [31:0]       east_in_data,
  output logic              east_out_valid,
  output logic [7:0]        east_out_tag,
  output logic [31:0]       east_out_data,
  output logic [31:0]       west_out_data,
  output logic [31:0]       west_link_data,
  output logic [31:0]       east_link_data,
  input  logic [1:0]        link_pass,
  input  logic [1:0]        east_lane_we,
  input  logic [1:0][15:0]  east_lane_data,
  input  logic [1:0]        west_lane_we,
  input  logic [1:0][15:0]  west_lane_data,
  input  logic              feed_valid,
  input  logic [7:0]        feed_tag,
  input  logic              tag_load,
  input  logic              tag_src,
  input  logic              tag_clear,
  output logic              tag_valid,
  output logic [7:0]        tag
);

  // Link inputs
  logic       west_link_valid;
  logic [7:0] west_link_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      west_link_valid <= 1'b0;
      west_link_tag <= '0;
      west_link_data <= '0;
      east_link_data <= '0;
    end else begin
      west_link_valid <= west_in_valid;
      west_link_tag <= west_in_tag;
      west_link_data <= west_in_data;
      east_link_data <= east_in_data;
    end
  end

  // Link output lanes
  // A passing eastbound lane that no PE writes takes the west neighbour's
  // lane straight from the pin, so a value reaches every passing tile to the
  // east in the same tile-local slot, as the feed does.
  always_ff @(posedge clk) begin
    if (rst) begin
      east_out_data <= '0;
      west_out_data <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        if (east_lane_we[lane]) begin
          east_out_data[16*lane +: 16] <= east_lane_data[lane];
        end else if (link_pass[lane]) begin
          east_out_data[16*lane +: 16] <= west_in_data[16*lane +: 16];
        end
        if (west_lane_we[lane]) begin
          west_out_data[16*lane +: 16] <= west_lane_data[lane];
        end
      end
    end
  end

  // Tag register and its eastbound copy
  // A STOP word clears the valid bit, so that writes still in flight when
  // the counter stops, and those of the next run ahead of its first tag
  // load, stage no result word.
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= 1'b0;
      tag <= '0;
      east_out_valid <= 1'b0;
      east_out_tag <= '0;
    end else begin
      if (tag_clear) begin
        tag_valid <= 1'b0;
      end else if (tag_load) begin
        tag_valid <= tag_src ? west_link_valid : feed_valid;
        tag <= tag_src ? west_link_tag : feed_tag;
      end
      east_out_valid <= tag_valid;
      east_out_tag <= tag;
    end
  end

endmodule
