// FP32 addition with one rounding over two registered steps and an output step.
module gemv_bank_fp_add (
  input  logic        clk,
  input  logic [31:0] augend,
  input  logic [31:0] addend,
  output logic [31:0] sum
);

  logic        swap;
  logic [31:0] larger;
  logic [7:0]  augend_lead;      // exponent of augend minus exponent of addend
  logic [7:0]  addend_lead;
  logic [26:0] augend_aligned;   // augend shifted for a larger addend
  logic [26:0] addend_aligned;

  logic        align_sign;
  logic [7:0]  align_exponent;
  logic [23:0] align_larger;
  logic [26:0] align_smaller;
  logic        align_subtract;

  logic [27:0] total;
  logic [4:0]  leading_zeros;

  logic        add_sign;
  logic [7:0]  add_exponent;
  logic [27:0] add_total;
  logic [4:0]  add_leading_zeros;
  logic        add_zero;

  logic [25:0] normal;
  logic        dropped;
  logic [9:0]  exponent;
  logic        round_up;
  logic [23:0] rounded;
  logic [9:0]  final_exponent;

  // ALIGN
  // Operands are ordered by magnitude, so a subtraction never goes negative.
  // Both operands are aligned while the comparison settles, and the result of
  // the comparison only selects. Zero has exponent field 0 and no hidden bit.
  // The last bit of an aligned significand is sticky.
  function automatic logic [26:0] align(input logic [30:0] operand, input logic [7:0] lead);
    logic [4:0]  shift;
    logic [54:0] shifted;
    shift = (lead > 8'd28) ? 5'd28 : lead[4:0];
    shifted = {(operand[30:23] != 8'd0), operand[22:0], 31'd0} >> shift;
    return {shifted[54:29], shifted[28] | (shifted[27:0] != 28'd0)};
  endfunction

  assign swap = addend[30:0] > augend[30:0];
  assign larger = swap ? addend : augend;
  assign augend_lead = augend[30:23] - addend[30:23];
  assign addend_lead = addend[30:23] - augend[30:23];
  assign augend_aligned = align(augend[30:0], addend_lead);
  assign addend_aligned = align(addend[30:0], augend_lead);

  always_ff @(posedge clk) begin
    align_sign <= larger[31];
    align_exponent <= larger[30:23];
    align_larger <= {(larger[30:23] != 8'd0), larger[22:0]};
    align_smaller <= swap ? augend_aligned : addend_aligned;
    align_subtract <= augend[31] ^ addend[31];
  end

  // ADD
  assign total = align_subtract ? {1'b0, align_larger, 3'd0} - {1'b0, align_smaller}
                                : {1'b0, align_larger, 3'd0} + {1'b0, align_smaller};

  always_comb begin
    leading_zeros = 5'd27;
    for (int position = 0; position < 27; position++) begin
      if (total[position]) begin
        leading_zeros = 5'(26 - position);
      end
    end
  end

  always_ff @(posedge clk) begin
    add_sign <= align_sign;
    add_exponent <= align_exponent;
    add_total <= total;
    add_leading_zeros <= leading_zeros;
    add_zero <= (total == 28'd0);
  end

  // NORMALIZE AND ROUND
  // A carry out shifts right by one, otherwise the leading one moves to bit
  // 26. Guard is bit 2, and bits 1 and 0 with any dropped bit are sticky.
  // A carry out of the rounded fraction leaves it zero and raises the exponent.
  assign normal = add_total[27] ? add_total[26:1] : 26'(add_total[26:0] << add_leading_zeros);
  assign dropped = add_total[27] & add_total[0];
  assign exponent = add_total[27] ? {2'd0, add_exponent} + 10'd1 : {2'd0, add_exponent} - {5'd0, add_leading_zeros};
  assign round_up = normal[2] & (normal[1] | normal[0] | dropped | normal[3]);
  assign rounded = {1'b0, normal[25:3]} + {23'd0, round_up};
  assign final_exponent = exponent + {9'd0, rounded[23]};

  always_comb begin
    if (add_zero || final_exponent[9] || final_exponent == 10'd0) begin
      sum = 32'd0;
    end else if (final_exponent >= 10'd255) begin
      sum = {add_sign, 31'h7F7FFFFF};
    end else begin
      sum = {add_sign, final_exponent[7:0], rounded[22:0]};
    end
  end

endmodule
