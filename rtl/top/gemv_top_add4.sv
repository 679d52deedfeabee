// Four-operand FP32 add of the windowed sum, up to its rounding decision, four stages.
module gemv_top_add4 (
  input  logic             clk,
  input  logic [3:0][31:0] operand,
  output logic             zero,            // the windowed sum is zero
  output logic             negative,
  output logic [9:0]       exponent,        // biased, before the rounding carry
  output logic [23:0]      kept,            // truncated significand with its leading one
  output logic             round_up         // kept + 1 is the rounded significand
);

  logic [3:0][7:0]      operand_exponent;
  logic [3:0][3:0][8:0] gap;                // gap[i][j] = exponent i - exponent j
  logic [3:0]           is_max;
  logic [7:0]           exponent_max;
  logic [3:0][7:0]      shift;
  logic [3:0][23:0]     significand_q;
  logic [3:0][5:0]      shift_q;
  logic [3:0]           sign_q;
  logic [7:0]           exponent_max_q;
  logic [3:0][49:0]     aligned;
  logic [3:0][52:0]     term;
  logic [2:0]           negative_count;
  logic [52:0]          first_sum;
  logic [52:0]          first_carry;
  logic [52:0]          first_sum_q;
  logic [52:0]          first_carry_q;
  logic [52:0]          last_term_q;
  logic [2:0]           negative_count_q;
  logic [7:0]           exponent_term_q;
  logic [52:0]          plus_sum;
  logic [52:0]          minus_sum;
  logic [51:0]          magnitude;
  logic [51:0]          magnitude_q;
  logic                 negative_q;
  logic [7:0]           exponent_sum_q;
  logic [5:0]           leading_zeros;
  logic [51:0]          normalized;
  logic                 sticky;

  // EXPONENTS
  // Zero operands have exponent 0 and significand 0, so they never set the
  // window and add nothing. The lowest index wins a tie for the largest.
  for (genvar i = 0; i < 4; i++) begin : g_exponent
    logic [3:0] beaten;

    assign operand_exponent[i] = operand[i][30:23];

    for (genvar j = 0; j < 4; j++) begin : g_gap
      assign gap[i][j] = {1'b0, operand_exponent[i]} - {1'b0, operand_exponent[j]};
      if (j < i) begin : g_before
        assign beaten[j] = gap[i][j][8] || gap[i][j] == 9'd0;
      end else if (j > i) begin : g_after
        assign beaten[j] = gap[i][j][8];
      end else begin : g_self
        assign beaten[j] = 1'b0;
      end
    end

    assign is_max[i] = beaten == 4'd0;
  end

  assign exponent_max = ({8{is_max[0]}} & operand_exponent[0]) | ({8{is_max[1]}} & operand_exponent[1])
                      | ({8{is_max[2]}} & operand_exponent[2]) | ({8{is_max[3]}} & operand_exponent[3]);

  // A shift of 50 or more leaves nothing of the operand in the window.
  for (genvar i = 0; i < 4; i++) begin : g_operand
    assign shift[i] = ({8{is_max[0]}} & gap[0][i][7:0]) | ({8{is_max[1]}} & gap[1][i][7:0])
                    | ({8{is_max[2]}} & gap[2][i][7:0]) | ({8{is_max[3]}} & gap[3][i][7:0]);

    always_ff @(posedge clk) begin
      significand_q[i] <= (operand_exponent[i] != 8'd0) ? {1'b1, operand[i][22:0]} : 24'd0;
      shift_q[i] <= (shift[i][7:6] != 2'd0) ? 6'd63 : shift[i][5:0];
      sign_q[i] <= operand[i][31];
    end

    assign aligned[i] = {significand_q[i], 26'd0} >> shift_q[i];
    assign term[i] = {53{sign_q[i]}} ^ 53'(aligned[i]);
  end

  always_ff @(posedge clk) begin
    exponent_max_q <= exponent_max;
  end

  // ALIGN
  // The first carry-save level of the sum is formed here. A negated term
  // adds its one through the count operand.
  assign negative_count = 3'(sign_q[0]) + 3'(sign_q[1]) + 3'(sign_q[2]) + 3'(sign_q[3]);
  assign first_sum = term[0] ^ term[1] ^ term[2];
  assign first_carry = ((term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2])) << 1;

  always_ff @(posedge clk) begin
    first_sum_q <= first_sum;
    first_carry_q <= first_carry;
    last_term_q <= term[3];
    negative_count_q <= negative_count;
    exponent_term_q <= exponent_max_q;
  end

  // SUM
  // Both signs of the sum are formed at once, so the next stage starts from
  // the magnitude. The negated sum takes the complements, and one less in
  // the count because the complemented carry vector has its lowest bit set.
  always_comb begin
    plus_sum = carry_save_sum(first_sum_q, first_carry_q, last_term_q, 53'(negative_count_q));
    minus_sum = carry_save_sum(~first_sum_q, ~first_carry_q, ~last_term_q, 53'd3 - 53'(negative_count_q));
    magnitude = plus_sum[52] ? minus_sum[51:0] : plus_sum[51:0];
  end

  always_ff @(posedge clk) begin
    magnitude_q <= magnitude;
    negative_q <= plus_sum[52];
    exponent_sum_q <= exponent_term_q;
  end

  // NORMALIZE
  // The magnitude is padded with ones, so the count stops at 52 and a zero
  // magnitude is caught by its own test. The increment of a round-up is left
  // to the product with the token scale.
  always_comb begin
    leading_zeros = count_leading_zeros({magnitude_q, 12'hFFF});
    normalized = magnitude_q << leading_zeros;
    sticky = |normalized[26:0];
  end

  always_ff @(posedge clk) begin
    zero <= magnitude_q == 52'd0;
    negative <= negative_q;
    exponent <= 10'(exponent_sum_q) + 10'd2 - 10'(leading_zeros);
    kept <= normalized[51:28];
    round_up <= normalized[27] && (sticky || normalized[28]);
  end

  // FUNCTIONS
  function automatic logic [52:0] carry_save_sum(input logic [52:0] first, input logic [52:0] second,
                                                 input logic [52:0] third, input logic [52:0] count);
    logic [52:0] sum1;
    logic [52:0] carry1;
    logic [52:0] sum2;
    logic [52:0] carry2;
    sum1 = first ^ second ^ third;
    carry1 = ((first & second) | (first & third) | (second & third)) << 1;
    sum2 = sum1 ^ carry1 ^ count;
    carry2 = ((sum1 & carry1) | (sum1 & count) | (carry1 & count)) << 1;
    return sum2 + carry2;
  endfunction

  // Tree of 2-bit blocks, the upper half of a block decides first.
  function automatic logic [5:0] count_leading_zeros(input logic [63:0] value);
    logic [31:0] zero1;
    logic [31:0] count1;
    logic [15:0] zero2;
    logic [31:0] count2;
    logic [7:0]  zero3;
    logic [23:0] count3;
    logic [3:0]  zero4;
    logic [15:0] count4;
    logic [9:0]  count5;
    for (int block = 0; block < 32; block++) begin
      zero1[block] = !value[2 * block + 1] && !value[2 * block];
      count1[block] = !value[2 * block + 1];
    end
    for (int block = 0; block < 16; block++) begin
      zero2[block] = zero1[2 * block + 1] && zero1[2 * block];
      count2[2 * block +: 2] = zero1[2 * block + 1] ? {1'b1, count1[2 * block]} : {1'b0, count1[2 * block + 1]};
    end
    for (int block = 0; block < 8; block++) begin
      zero3[block] = zero2[2 * block + 1] && zero2[2 * block];
      count3[3 * block +: 3] = zero2[2 * block + 1] ? {1'b1, count2[4 * block +: 2]} : {1'b0, count2[4 * block + 2 +: 2]};
    end
    for (int block = 0; block < 4; block++) begin
      zero4[block] = zero3[2 * block + 1] && zero3[2 * block];
      count4[4 * block +: 4] = zero3[2 * block + 1] ? {1'b1, count3[6 * block +: 3]} : {1'b0, count3[6 * block + 3 +: 3]};
    end
    for (int block = 0; block < 2; block++) begin
      count5[5 * block +: 5] = zero4[2 * block + 1] ? {1'b1, count4[8 * block +: 4]} : {1'b0, count4[8 * block + 4 +: 4]};
    end
    return (zero4[3] && zero4[2]) ? {1'b1, count5[4:0]} : {1'b0, count5[9:5]};
  endfunction

endmodule
