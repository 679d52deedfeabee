// FP32 product with the token scale, rounded once, two stages.
module gemv_top_scale (
  input  logic        clk,
  input  logic [31:0] value,
  input  logic [31:0] token_scale,
  output logic [31:0] product
);

  logic        zero;
  logic        zero_q;
  logic        sign_q;
  logic [9:0]  exponent_q;
  logic [47:0] full_q;
  logic [23:0] kept;
  logic        round_bit;
  logic        sticky;
  logic [24:0] rounded;
  logic [9:0]  exponent_rounded;

  // MULTIPLY
  assign zero = value[30:23] == 8'd0 || token_scale[30:23] == 8'd0;

  always_ff @(posedge clk) begin
    zero_q <= zero;
    sign_q <= value[31] ^ token_scale[31];
    exponent_q <= 10'(value[30:23]) + 10'(token_scale[30:23]) - 10'd127;
    full_q <= {1'b1, value[22:0]} * {1'b1, token_scale[22:0]};
  end

  // ROUND
  // The product of two significands lies in [2^46, 2^48).
  always_comb begin
    if (full_q[47]) begin
      kept = full_q[47:24];
      round_bit = full_q[23];
      sticky = |full_q[22:0];
    end else begin
      kept = full_q[46:23];
      round_bit = full_q[22];
      sticky = |full_q[21:0];
    end
    rounded = 25'(kept) + 25'(round_bit && (sticky || kept[0]));
    exponent_rounded = exponent_q + 10'(full_q[47]) + 10'(rounded[24]);
  end

  always_ff @(posedge clk) begin
    if (zero_q || exponent_rounded[9] || exponent_rounded == 10'd0) begin
      product <= 32'd0;
    end else if (exponent_rounded > 10'd254) begin
      product <= {sign_q, 31'h7F7F_FFFF};
    end else begin
      product <= {sign_q, exponent_rounded[7:0], rounded[24] ? 23'd0 : rounded[22:0]};
    end
  end

endmodule
