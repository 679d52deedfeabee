// Reduction of the four bank partials, token scale and BF16 pairing.
module gemv_top_reduce (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             tag_push,
  input  logic             tag_token,
  input  logic             tag_last,
  input  logic [3:0]       part_valid,
  input  logic [3:0][31:0] part_data,
  input  logic [1:0][31:0] token_scale,
  output logic             beat_valid,
  output logic [31:0]      beat_data,
  output logic             beat_last
);

  logic [1:0]       tag_head;
  logic             tag_empty;
  logic             tag_pop;
  logic [2:0]       row;
  logic [3:0][31:0] operand;
  logic             operand_valid;
  logic [2:0]       operand_row;
  logic             tile_token;
  logic             tile_last;
  logic [1:0][31:0] scale_copy;
  logic [31:0]      sum;
  logic [31:0]      row_scale;
  logic [31:0]      product;
  logic [7:2]       valid_pipe;
  logic [7:2]       odd_pipe;
  logic [7:2]       last_pipe;
  logic [3:2]       token_pipe;
  logic [15:0]      upper;
  logic [15:0]      bumped;
  logic [15:0]      result;
  logic [15:0]      result_q;
  logic [15:0]      even_result;

  // TILE TAGS
  // The sequencer pushes the token and last flag of every tile it issues,
  // and row 0 of the tile's partials takes them here.
  gemv_top_fifo #(
    .WIDTH      (2),
    .DEPTH_LOG2 (3)
  ) u_tags (
    .clk       (clk),
    .reset_n   (reset_n),
    .push      (tag_push),
    .push_data ({tag_token, tag_last}),
    .pop       (tag_pop),
    .head      (tag_head),
    .empty     (tag_empty),
    .full      ()
  );

  assign tag_pop = part_valid[0] && row == 3'd0;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row <= '0;
      operand_valid <= 1'b0;
    end else begin
      assert (part_valid == 4'b0000 || part_valid == 4'b1111);
      assert (!(tag_pop && tag_empty));
      operand_valid <= part_valid[0];
      if (part_valid[0]) begin
        row <= row + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    operand <= part_data;
    operand_row <= row;
    if (tag_pop) begin
      tile_token <= tag_head[1];
      tile_last <= tag_head[0];
    end
  end

  // SIDEBAND
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[6:2], operand_valid};
    end
  end

  always_ff @(posedge clk) begin
    odd_pipe <= {odd_pipe[6:2], operand_row[0]};
    last_pipe <= {last_pipe[6:2], tile_last && operand_row == 3'd7};
    token_pipe <= {token_pipe[2], tile_token};
  end

  // SUM AND SCALE
  gemv_top_add4 u_add (
    .clk     (clk),
    .operand (operand),
    .sum     (sum)
  );

  // The token scales are written before any pass starts, so this copy beside
  // the reduction is settled long before it is used.
  always_ff @(posedge clk) begin
    scale_copy <= token_scale;
    row_scale <= scale_copy[token_pipe[3]];
  end

  gemv_top_scale u_scale (
    .clk         (clk),
    .value       (sum),
    .token_scale (row_scale),
    .product     (product)
  );

  // BF16
  assign upper = product[31:16];
  assign bumped = upper + 16'(product[15] && ((|product[14:0]) || upper[0]));
  assign result = (bumped[14:7] == 8'hFF) ? {product[31], 15'h7F7F} : bumped;

  always_ff @(posedge clk) begin
    result_q <= result;
    if (valid_pipe[7] && !odd_pipe[7]) begin
      even_result <= result_q;
    end
  end

  // PAIRS
  assign beat_valid = valid_pipe[7] && odd_pipe[7];
  assign beat_data = {result_q, even_result};
  assign beat_last = last_pipe[7];

endmodule
