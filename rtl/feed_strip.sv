// Feed registers along the strip, one under each tile
module feed_strip #(
  parameter int TILES = 8
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        feed_valid,
  input  logic [7:0]                  feed_tag,
  input  logic [175:0]                feed_data,

  output logic [TILES-1:0]            tile_valid,
  output logic [TILES-1:0][7:0]       tile_tag,
  output logic [TILES-1:0][175:0]     tile_data
);

  // The registers hold the word inverted. The kit's flops have only an
  // inverted output, so each stage then needs one gate for reset and
  // inversion together, where a true copy needs a reset gate and an inverter.
  logic [TILES-1:0][184:0] stage_n;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_n <= '1;
    end else begin
      stage_n[0] <= ~{feed_valid, feed_tag, feed_data};
      for (int tile = 1; tile < TILES; tile++) begin
        stage_n[tile] <= stage_n[tile-1];
      end
    end
  end

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    assign {tile_valid[tile], tile_tag[tile], tile_data[tile]} = ~stage_n[tile];
  end

endmodule
