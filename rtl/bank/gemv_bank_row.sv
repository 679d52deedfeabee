// Bit-plane lookups, adder tree and group accumulator of one weight row.
module gemv_bank_row (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [31:0]        codes,
  input  logic signed [9:0]  table_a [16],
  input  logic signed [9:0]  table_b [16],
  input  logic               word_valid,
  input  logic               word_group_last,
  output logic signed [17:0] group_sum
);

  logic [3:0]         select_a [4];
  logic [3:0]         select_b [4];
  logic signed [10:0] plane_sum [4];
  logic               accumulate;
  logic               group_last;
  logic               first;            // next word starts a group
  logic [17:0]        term [4];
  logic [17:0]        loop_sum;
  logic [17:0]        loop_carry;
  logic [17:0]        base_sum;
  logic [17:0]        base_carry;
  logic [35:0]        level1 [2];
  logic [35:0]        level2;
  logic [35:0]        level3;

  // LOOKUPS
  // Bit c of a plane select is bit b of code c, codes 0 to 3 for table A
  // and 4 to 7 for table B.
  always_comb begin
    for (int plane = 0; plane < 4; plane++) begin
      select_a[plane] = {codes[12 + plane], codes[8 + plane], codes[4 + plane], codes[plane]};
      select_b[plane] = {codes[28 + plane], codes[24 + plane], codes[20 + plane], codes[16 + plane]};
    end
  end

  always_ff @(posedge clk) begin
    for (int plane = 0; plane < 4; plane++) begin
      plane_sum[plane] <= {table_a[select_a[plane]][9], table_a[select_a[plane]]} + {table_b[select_b[plane]][9], table_b[select_b[plane]]};
    end
  end

  // ACCUMULATOR CONTROL
  // Every row keeps its own copy to keep the loads of the loop control local.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulate <= 1'b0;
      first <= 1'b1;
    end else begin
      accumulate <= word_valid;
      if (accumulate) begin
        first <= group_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    group_last <= word_group_last;
  end

  // ROW TREE AND ACCUMULATOR
  // The running sum is kept as a carry-save pair, so the one-cycle loop holds
  // only three levels of full adders. The carry-propagate adder sits outside
  // the loop and gives the group sum at the same edge. An idle cycle adds
  // zero, or clears a finished group that the lane has already taken.
  function automatic logic [35:0] compress(input logic [17:0] a, input logic [17:0] b, input logic [17:0] c);
    logic [16:0] carry;
    carry = (a[16:0] & b[16:0]) | (a[16:0] & c[16:0]) | (b[16:0] & c[16:0]);
    return {a ^ b ^ c, carry, 1'b0};
  endfunction

  always_comb begin
    for (int plane = 0; plane < 4; plane++) begin
      term[plane] = {18{accumulate}} & (18'({{7{plane_sum[plane][10]}}, plane_sum[plane]}) << plane);
    end
  end

  assign base_sum = first ? 18'd0 : loop_sum;
  assign base_carry = first ? 18'd0 : loop_carry;
  assign level1[0] = compress(base_sum, base_carry, term[0]);
  assign level1[1] = compress(term[1], term[2], term[3]);
  assign level2 = compress(level1[0][35:18], level1[0][17:0], level1[1][35:18]);
  assign level3 = compress(level2[35:18], level2[17:0], level1[1][17:0]);

  always_ff @(posedge clk) begin
    loop_sum <= level3[35:18];
    loop_carry <= level3[17:0];
    group_sum <= level3[35:18] + level3[17:0];
  end

endmodule
