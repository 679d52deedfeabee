// Four-operand FP32 add with one rounding of the windowed sum, three stages.
module gemv_top_add4 (
  input  logic             clk,
  input  logic [3:0][31:0] operand,
  output logic [31:0]      sum
);

  logic [3:0][7:0]  exponent;
  logic [3:0][23:0] significand;
  logic [3:0][3:0][8:0] gap;           // gap[i][j] = exponent i - exponent j
  logic [3:0]       is_max;
  logic [7:0]       exponent_max;
  logic [3:0][7:0]  shift;
  logic [3:0][49:0] aligned;
  logic [3:0][49:0] aligned_q;
  logic [3:0]       sign_q;
  logic [7:0]       exponent_max_q;
  logic [52:0]      plus_sum;
  logic [52:0]      minus_sum;
  logic [51:0]      magnitude;
  logic [51:0]      magnitude_q;
  logic             negative_q;
  logic [7:0]       exponent_sum_q;
  logic [5:0]       leading_zeros;
  logic [51:0]      normalized;
  logic [9:0]       exponent_normal;
  logic [23:0]      kept;
  logic             round_bit;
  logic             sticky;
  logic [24:0]      rounded;
  logic [9:0]       exponent_rounded;

  // ALIGN
  // Zero operands have exponent 0 and significand 0, so they never set the
  // window and add nothing.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      exponent[i] = operand[i][30:23];
      significand[i] = (exponent[i] != 8'd0) ? {1'b1, operand[i][22:0]} : 24'd0;
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        gap[i][j] = {1'b0, exponent[i]} - {1'b0, exponent[j]};
      end
    end
    for (int i = 0; i < 4; i++) begin
      is_max[i] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j < i && gap[i][j] == 9'd0) begin
          is_max[i] = 1'b0;
        end
        if (j != i && gap[i][j][8]) begin
          is_max[i] = 1'b0;
        end
      end
    end
    exponent_max = '0;
    for (int i = 0; i < 4; i++) begin
      exponent_max = exponent_max | ({8{is_max[i]}} & exponent[i]);
    end
    for (int i = 0; i < 4; i++) begin
      shift[i] = '0;
      for (int j = 0; j < 4; j++) begin
        shift[i] = shift[i] | ({8{is_max[j]}} & gap[j][i][7:0]);
      end
      aligned[i] = {significand[i], 26'd0} >> shift[i];
    end
  end

  always_ff @(posedge clk) begin
    aligned_q <= aligned;
    exponent_max_q <= exponent_max;
    for (int i = 0; i < 4; i++) begin
      sign_q[i] <= operand[i][31];
    end
  end

  // SUM
  // Both signs of the sum are formed at once, so the next stage starts from
  // the magnitude.
  always_comb begin
    plus_sum = '0;
    minus_sum = '0;
    for (int i = 0; i < 4; i++) begin
      if (sign_q[i]) begin
        plus_sum = plus_sum - 53'(aligned_q[i]);
        minus_sum = minus_sum + 53'(aligned_q[i]);
      end else begin
        plus_sum = plus_sum + 53'(aligned_q[i]);
        minus_sum = minus_sum - 53'(aligned_q[i]);
      end
    end
    magnitude = plus_sum[52] ? minus_sum[51:0] : plus_sum[51:0];
  end

  always_ff @(posedge clk) begin
    magnitude_q <= magnitude;
    negative_q <= plus_sum[52];
    exponent_sum_q <= exponent_max_q;
  end

  // NORMALIZE AND ROUND
  always_comb begin
    leading_zeros = 6'd0;
    for (int i = 0; i < 52; i++) begin
      if (magnitude_q[i]) begin
        leading_zeros = 6'(51 - i);
      end
    end
    normalized = magnitude_q << leading_zeros;
    exponent_normal = 10'(exponent_sum_q) + 10'd2 - 10'(leading_zeros);
    kept = normalized[51:28];
    round_bit = normalized[27];
    sticky = |normalized[26:0];
    rounded = 25'(kept) + 25'(round_bit && (sticky || kept[0]));
    exponent_rounded = exponent_normal + 10'(rounded[24]);
  end

  always_ff @(posedge clk) begin
    if (magnitude_q == 52'd0 || exponent_rounded[9] || exponent_rounded == 10'd0) begin
      sum <= 32'd0;
    end else if (exponent_rounded > 10'd254) begin
      sum <= {negative_q, 31'h7F7F_FFFF};
    end else begin
      sum <= {negative_q, exponent_rounded[7:0], rounded[24] ? 23'd0 : rounded[22:0]};
    end
  end

endmodule
