// Corrected group sum to FP32 and times the BF16 group scale, rounded once.
module gemv_bank_scale_multiply (
  input  logic               clk,
  input  logic signed [18:0] value,
  input  logic [15:0]        scale,
  output logic [31:0]        product
);

  logic [17:0]        negated;
  logic [17:0]        magnitude;
  logic [4:0]         top_bit;
  logic [16:0]        fraction;

  logic               convert_sign;
  logic               convert_zero;
  logic [4:0]         convert_exponent;
  logic [16:0]        convert_fraction;
  logic [15:0]        convert_scale;

  logic [17:0]        value_significand;
  logic [25:0]        partial [8];
  logic [51:0]        level1 [2];
  logic [51:0]        level2 [2];
  logic [51:0]        level3;
  logic [51:0]        level4;
  logic [25:0]        multiply_significand;
  logic [8:0]         multiply_exponent;
  logic               multiply_sign;
  logic               multiply_zero;

  logic               high;
  logic [22:0]        kept;
  logic               guard;
  logic               sticky;
  logic               round_up;
  logic [23:0]        rounded;
  logic [9:0]         exponent;

  // CONVERT
  // The magnitude stays below 2^18, so the conversion is exact.
  assign negated = 18'd0 - value[17:0];
  assign magnitude = value[18] ? negated[17:0] : value[17:0];

  always_comb begin
    top_bit = 5'd0;
    for (int position = 0; position < 18; position++) begin
      if (magnitude[position]) begin
        top_bit = 5'(position);
      end
    end
  end

  assign fraction = 17'(magnitude << (5'd17 - top_bit));

  always_ff @(posedge clk) begin
    convert_sign <= value[18];
    convert_zero <= (value == 19'sd0);
    convert_exponent <= top_bit;
    convert_fraction <= fraction;
    convert_scale <= scale;
  end

  // MULTIPLY
  // Eight partial products in a carry-save tree of four levels, then one
  // carry-propagate adder. The top partial product is the hidden bit.
  function automatic logic [51:0] compress(input logic [25:0] a, input logic [25:0] b, input logic [25:0] c);
    logic [24:0] carry;
    carry = (a[24:0] & b[24:0]) | (a[24:0] & c[24:0]) | (b[24:0] & c[24:0]);
    return {a ^ b ^ c, carry, 1'b0};
  endfunction

  assign value_significand = {1'b1, convert_fraction};

  always_comb begin
    for (int index = 0; index < 7; index++) begin
      partial[index] = convert_scale[index] ? 26'(value_significand) << index : 26'd0;
    end
    partial[7] = 26'(value_significand) << 7;
  end

  assign level1[0] = compress(partial[0], partial[1], partial[2]);
  assign level1[1] = compress(partial[3], partial[4], partial[5]);
  assign level2[0] = compress(level1[0][51:26], level1[0][25:0], level1[1][51:26]);
  assign level2[1] = compress(level1[1][25:0], partial[6], partial[7]);
  assign level3 = compress(level2[0][51:26], level2[0][25:0], level2[1][51:26]);
  assign level4 = compress(level3[51:26], level3[25:0], level2[1][25:0]);

  always_ff @(posedge clk) begin
    multiply_significand <= level4[51:26] + level4[25:0];
    multiply_exponent <= {1'b0, convert_scale[14:7]} + {4'd0, convert_exponent};
    multiply_sign <= convert_sign ^ convert_scale[15];
    multiply_zero <= convert_zero | (convert_scale[14:7] == 8'd0);
  end

  // ROUND
  // The biased exponent is the scale's plus the integer's top bit position,
  // so it is at least 1 and only overflow needs a check.
  assign high = multiply_significand[25];
  assign kept = high ? multiply_significand[24:2] : multiply_significand[23:1];
  assign guard = high ? multiply_significand[1] : multiply_significand[0];
  assign sticky = high & multiply_significand[0];
  assign round_up = guard & (sticky | kept[0]);
  assign rounded = {1'b0, kept} + {23'd0, round_up};
  assign exponent = {1'b0, multiply_exponent} + {9'd0, high} + {9'd0, rounded[23]};

  always_ff @(posedge clk) begin
    if (multiply_zero) begin
      product <= 32'd0;
    end else if (exponent >= 10'd255) begin
      product <= {multiply_sign, 31'h7F7FFFFF};
    end else begin
      product <= {multiply_sign, exponent[7:0], rounded[22:0]};
    end
  end

endmodule
