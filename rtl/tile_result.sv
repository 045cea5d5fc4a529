// Result staging and the result bus stage
module tile_result (
  input  logic              clk,
  input  logic              rst,
  input  logic              res_in_valid,
  input  logic [7:0]        res_in_tag,
  input  logic              res_in_word,
  input  logic [63:0]       res_in_data,
  output logic              res_out_valid,
  output logic [7:0]        res_out_tag,
  output logic              res_out_word,
  output logic [63:0]       res_out_data,
  input  logic [3:0]        stage_we,
  input  logic [3:0][15:0]  stage_data,
  input  logic              stage_word,
  input  logic              tag_valid,
  input  logic [7:0]        tag,
  output logic              collision
);

  logic [63:0] staged;
  logic        ready;
  logic [7:0]  ready_tag;
  logic        ready_word;

  // Staging lanes
  // A lane-3 write makes the word ready for exactly one cycle, and only while
  // the tag register holds a valid subcarrier. Lanes written in that cycle
  // belong to the next word, since the bus stage takes the old contents.
  always_ff @(posedge clk) begin
    if (rst) begin
      staged <= '0;
      ready <= 1'b0;
      ready_tag <= '0;
      ready_word <= 1'b0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (stage_we[lane]) begin
          staged[16*lane +: 16] <= stage_data[lane];
        end
      end
      ready <= stage_we[3] & tag_valid;
      if (stage_we[3]) begin
        ready_tag <= tag;
        ready_word <= stage_word;
      end
    end
  end

  // Bus stage
  always_ff @(posedge clk) begin
    if (rst) begin
      res_out_valid <= 1'b0;
      res_out_tag <= '0;
      res_out_word <= 1'b0;
      res_out_data <= '0;
    end else if (res_in_valid) begin
      res_out_valid <= 1'b1;
      res_out_tag <= res_in_tag;
      res_out_word <= res_in_word;
      res_out_data <= res_in_data;
    end else begin
      res_out_valid <= ready;
      res_out_tag <= ready_tag;
      res_out_word <= ready_word;
      res_out_data <= staged;
    end
  end

  assign collision = res_in_valid & ready;

endmodule
