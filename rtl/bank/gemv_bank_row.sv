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
  // One sum of five terms, so that synthesis builds a single carry-save tree
  // with one carry-propagate adder in the accumulator loop.
  always_ff @(posedge clk) begin
    if (accumulate) begin
      group_sum <= (first ? 18'sd0 : group_sum)
                 + {{7{plane_sum[0][10]}}, plane_sum[0]}
                 + {{6{plane_sum[1][10]}}, plane_sum[1], 1'b0}
                 + {{5{plane_sum[2][10]}}, plane_sum[2], 2'b0}
                 + {{4{plane_sum[3][10]}}, plane_sum[3], 3'b0};
    end
  end

endmodule
