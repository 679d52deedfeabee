// Product of the rounded sum with the token scale, before its rounding, two stages.
module gemv_top_scale (
  input  logic        clk,
  input  logic        sum_zero,
  input  logic        sum_negative,
  input  logic [9:0]  sum_exponent,       // before the rounding carry
  input  logic [23:0] sum_kept,
  input  logic        sum_round_up,
  input  logic [31:0] token_scale,
  output logic        zero,
  output logic        negative,
  output logic [9:0]  exponent,           // biased, for a product below 2^47
  output logic [47:0] product             // of the significands, in [2^46, 2^48)
);

  logic               sum_carry;
  logic [9:0]         exponent_sum;
  logic [9:0]         exponent_over;
  logic               sum_is_zero;
  logic               sum_is_over;
  logic [23:0]        multiplier;
  logic [24:0][47:0]  partial;
  logic [47:0]        product_sum;
  logic [47:0]        product_carry;
  logic [47:0]        sum_q;
  logic [47:0]        carry_q;
  logic               over_q;
  logic [47:0]        over_product_q;
  logic [9:0]         exponent_q;
  logic               zero_q;
  logic               negative_q;

  // SUM CLAMPS
  // The sum saturates to the largest finite value or flushes to zero by its
  // rounded exponent. Its significand is kept + round_up, which may be 2^24
  // at the unrounded exponent. A saturated sum has exponent 254.
  assign sum_carry = sum_round_up && (&sum_kept);
  assign sum_is_zero = sum_zero || sum_exponent[9] || (sum_exponent == 10'd0 && !sum_carry);
  assign sum_is_over = !sum_exponent[9] && (sum_exponent > 10'd254 || (sum_exponent == 10'd254 && sum_carry));
  assign exponent_sum = sum_exponent + 10'(token_scale[30:23]) - 10'd127;
  assign exponent_over = 10'(token_scale[30:23]) + 10'd127;

  // PARTIAL PRODUCTS
  // The round-up of the sum enters as one more row of the token scale. The
  // product of a saturated sum is formed beside the tree and chosen after it,
  // which keeps the clamp out of the tree's path.
  assign multiplier = {1'b1, token_scale[22:0]};

  always_comb begin
    for (int row = 0; row < 24; row++) begin
      partial[row] = sum_kept[row] ? (48'(multiplier) << row) : 48'd0;
    end
    partial[24] = sum_round_up ? 48'(multiplier) : 48'd0;
    {product_sum, product_carry} = reduce_rows(partial);
  end

  always_ff @(posedge clk) begin
    sum_q <= product_sum;
    carry_q <= product_carry;
    over_q <= sum_is_over;
    over_product_q <= (48'(multiplier) << 24) - 48'(multiplier);
    exponent_q <= sum_is_over ? exponent_over : exponent_sum;
    zero_q <= sum_is_zero || token_scale[30:23] == 8'd0;
    negative_q <= sum_negative ^ token_scale[31];
  end

  // PRODUCT
  always_ff @(posedge clk) begin
    zero <= zero_q;
    negative <= negative_q;
    exponent <= exponent_q;
    product <= over_q ? over_product_q : sum_q + carry_q;
  end

  // FUNCTIONS
  // Carry-save reduction of 25 rows in seven levels of full adders.
  function automatic logic [95:0] reduce_rows(input logic [24:0][47:0] rows_in);
    logic [24:0][47:0] rows;
    logic [24:0][47:0] next;
    int                count;
    int                next_count;
    rows = rows_in;
    count = 25;
    for (int level = 0; level < 8; level++) begin
      next = '0;
      next_count = 0;
      for (int first = 0; first < 25; first += 3) begin
        if (first + 2 < count) begin
          next[next_count] = rows[first] ^ rows[first + 1] ^ rows[first + 2];
          next[next_count + 1] = ((rows[first] & rows[first + 1]) | (rows[first] & rows[first + 2])
                               | (rows[first + 1] & rows[first + 2])) << 1;
          next_count = next_count + 2;
        end else if (first < count) begin
          next[next_count] = rows[first];
          next_count = next_count + 1;
          if (first + 1 < count) begin
            next[next_count] = rows[first + 1];
            next_count = next_count + 1;
          end
        end
      end
      if (count > 2) begin
        rows = next;
        count = next_count;
      end
    end
    return {rows[0], rows[1]};
  endfunction

endmodule
