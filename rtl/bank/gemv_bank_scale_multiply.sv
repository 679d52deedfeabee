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

  logic [7:0]         scale_significand;
  logic [17:0]        value_significand;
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
  assign scale_significand = {1'b1, convert_scale[6:0]};
  assign value_significand = {1'b1, convert_fraction};

  always_ff @(posedge clk) begin
    multiply_significand <= scale_significand * value_significand;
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
