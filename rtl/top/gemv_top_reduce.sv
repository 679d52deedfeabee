// Reduction of the four bank partials, token scale and BF16 pairing.
module gemv_top_reduce (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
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
  logic             sum_zero;
  logic             sum_negative;
  logic [9:0]       sum_exponent;
  logic [23:0]      sum_kept;
  logic             sum_round_up;
  logic [31:0]      row_scale;
  logic             product_zero;
  logic             product_negative;
  logic [9:0]       scaled_exponent;
  logic [47:0]      scaled_product;
  logic             product_top;
  logic             product_sticky;
  logic [9:0]       product_exponent;
  logic [23:0]      product_kept;
  logic             product_round_up;
  logic [7:2]       valid_pipe;
  logic [7:2]       odd_pipe;
  logic [7:2]       last_pipe;
  logic [4:2]       token_pipe;
  logic             low_ones;
  logic             fp32_carry_low;
  logic             fp32_carry;
  logic             round_bit;
  logic             sticky;
  logic             bf16_up;
  logic [14:0]      upper;
  logic [14:0]      upper_next;
  logic [15:0]      result;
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
    .scan_en   (scan_en),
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
      operand_valid <= part_valid[0];
      if (part_valid[0]) begin
        row <= row + 3'd1;
      end
    end
  end

  bit checks_armed = 1'b0;                 // set by the first reset
  always_ff @(posedge clk) checks_armed <= checks_armed || !reset_n;

  always_ff @(posedge clk) begin
    if (checks_armed && reset_n) begin
      assert (part_valid == 4'b0000 || part_valid == 4'b1111);
      assert (!(tag_pop && tag_empty));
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
    token_pipe <= {token_pipe[3:2], tile_token};
  end

  // SUM AND SCALE
  gemv_top_add4 u_add (
    .clk      (clk),
    .operand  (operand),
    .zero     (sum_zero),
    .negative (sum_negative),
    .exponent (sum_exponent),
    .kept     (sum_kept),
    .round_up (sum_round_up)
  );

  // The token scales are written before any pass starts, so this copy beside
  // the reduction is settled long before it is used.
  always_ff @(posedge clk) begin
    scale_copy <= token_scale;
    row_scale <= scale_copy[token_pipe[4]];
  end

  gemv_top_scale u_scale (
    .clk          (clk),
    .sum_zero     (sum_zero),
    .sum_negative (sum_negative),
    .sum_exponent (sum_exponent),
    .sum_kept     (sum_kept),
    .sum_round_up (sum_round_up),
    .token_scale  (row_scale),
    .zero         (product_zero),
    .negative     (product_negative),
    .exponent     (scaled_exponent),
    .product      (scaled_product)
  );

  // ROUNDING TO FP32 AND BF16
  assign product_top = scaled_product[47];
  assign product_sticky = product_top ? (|scaled_product[22:0]) : (|scaled_product[21:0]);
  assign product_exponent = scaled_exponent + 10'(product_top);
  assign product_kept = product_top ? scaled_product[47:24] : scaled_product[46:23];
  assign product_round_up = product_top ? (scaled_product[23] && (product_sticky || scaled_product[24]))
                                        : (scaled_product[22] && (product_sticky || scaled_product[23]));

  // The FP32 increment and the BF16 rounding are resolved together from the
  // unrounded product, which is exactly R16(R32(y)). This logic feeds the
  // result FIFO directly for odd rows, so that the pairing costs no cycle.
  assign low_ones = &product_kept[14:0];
  assign fp32_carry_low = product_round_up && low_ones && product_kept[15];
  assign fp32_carry = fp32_carry_low && (&product_kept[23:16]);
  assign round_bit = product_round_up ? (product_kept[15] ^ low_ones) : product_kept[15];
  assign sticky = product_round_up ? !low_ones : (|product_kept[14:0]);
  assign bf16_up = fp32_carry_low || (round_bit && (sticky || product_kept[16]));
  assign upper = {product_exponent[7:0], product_kept[22:16]};
  assign upper_next = upper + 15'd1;

  always_comb begin
    if (product_zero || product_exponent[9] || (product_exponent == 10'd0 && !fp32_carry)) begin
      result = 16'd0;
    end else if (product_exponent > 10'd254 || (product_exponent == 10'd254 && fp32_carry)) begin
      result = {product_negative, 15'h7F7F};
    end else if (bf16_up && upper_next[14:7] == 8'hFF) begin
      result = {product_negative, 15'h7F7F};
    end else begin
      result = {product_negative, bf16_up ? upper_next : upper};
    end
  end

  always_ff @(posedge clk) begin
    if (valid_pipe[7] && !odd_pipe[7]) begin
      even_result <= result;
    end
  end

  // PAIRS
  assign beat_valid = valid_pipe[7] && odd_pipe[7];
  assign beat_data = {result, even_result};
  assign beat_last = last_pipe[7];

endmodule
