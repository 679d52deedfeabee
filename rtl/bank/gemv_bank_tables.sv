// Activation register, the two subset-sum tables and the group activation sum.
module gemv_bank_tables (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [63:0]        act_data,
  input  logic               word_valid,
  input  logic               word_group_last,
  output logic signed [9:0]  table_a [16],
  output logic signed [9:0]  table_b [16],
  output logic signed [13:0] activation_sum
);

  logic [63:0]        act_word;
  logic signed [10:0] word_sum;
  logic               accumulate;
  logic               group_last;
  logic               first;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    act_word <= act_data;
  end

  // TABLES
  gemv_bank_subset_sums u_table_a (
    .clk      (clk),
    .elements (act_word[31:0]),
    .sums     (table_a)
  );

  gemv_bank_subset_sums u_table_b (
    .clk      (clk),
    .elements (act_word[63:32]),
    .sums     (table_b)
  );

  // ACTIVATION SUM
  always_ff @(posedge clk) begin
    word_sum <= {table_a[15][9], table_a[15]} + {table_b[15][9], table_b[15]};
  end

  // Word control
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

  always_ff @(posedge clk) begin
    if (accumulate) begin
      activation_sum <= (first ? 14'sd0 : activation_sum) + {{3{word_sum[10]}}, word_sum};
    end
  end

endmodule
