// Tile and beat counts of the next half-load from the tiles still to load.
module gemv_top_half_size (
  input  logic [5:0]  tiles_per_half,
  input  logic [4:0]  groups,
  input  logic [16:0] tiles_left,
  output logic [5:0]  tiles,
  output logic [16:0] tiles_after,
  output logic [7:0]  weight_beats,   // per bank
  output logic [4:0]  scale_beats,    // per bank
  output logic [9:0]  all_beats       // all four banks
);

  logic [10:0] group_product;
  logic [5:0]  tile_groups;           // at most 32 in a half-load
  logic [6:0]  scale_words_half;

  assign tiles = (tiles_left < 17'(tiles_per_half)) ? tiles_left[5:0] : tiles_per_half;
  assign tiles_after = tiles_left - 17'(tiles);

  assign group_product = 11'(tiles) * 11'(groups);
  assign tile_groups = group_product[5:0];

  assign weight_beats = {tile_groups, 2'b00};
  assign scale_words_half = 7'(tile_groups) + 7'd1;
  assign scale_beats = scale_words_half[5:1];
  assign all_beats = {weight_beats + 8'(scale_beats), 2'b00};

endmodule
