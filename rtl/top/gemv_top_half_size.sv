// Tile and beat counts of the next half-load from the tiles still to load, two stages.
module gemv_top_half_size (
  input  logic        clk,
  input  logic [5:0]  tiles_per_half,
  input  logic [4:0]  groups,
  input  logic [16:0] tiles_left,
  output logic [5:0]  tiles,          // one cycle after tiles_left
  output logic [16:0] tiles_after,    // one cycle after tiles_left
  output logic [7:0]  weight_beats,   // per bank, two cycles after tiles_left
  output logic [4:0]  scale_beats,    // per bank
  output logic [9:0]  all_beats       // all four banks
);

  logic [10:0] group_product;
  logic [5:0]  tile_groups;           // at most 32 in a half-load
  logic [6:0]  scale_words_half;
  logic        short_half;
  logic [5:0]  tiles_next;

  // TILES
  assign short_half = tiles_left[16:6] == 11'd0 && tiles_left[5:0] < tiles_per_half;
  assign tiles_next = short_half ? tiles_left[5:0] : tiles_per_half;

  always_ff @(posedge clk) begin
    tiles <= tiles_next;
    tiles_after <= short_half ? 17'd0 : tiles_left - 17'(tiles_per_half);
  end

  // BEATS
  assign group_product = 11'(tiles) * 11'(groups);
  assign tile_groups = group_product[5:0];
  assign scale_words_half = 7'(tile_groups) + 7'd1;

  always_ff @(posedge clk) begin
    weight_beats <= {tile_groups, 2'b00};
    scale_beats <= scale_words_half[5:1];
    all_beats <= {{tile_groups, 2'b00} + 8'(scale_words_half[5:1]), 2'b00};
  end

endmodule
