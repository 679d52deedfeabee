// Sixteen subset sums of four INT8 activations, registered.
module gemv_bank_subset_sums (
  input  logic              clk,
  input  logic [31:0]       elements,
  output logic signed [9:0] sums [16]
);

  logic signed [7:0] a0;
  logic signed [7:0] a1;
  logic signed [7:0] a2;
  logic signed [7:0] a3;
  logic signed [8:0] pair01;
  logic signed [8:0] pair02;
  logic signed [8:0] pair12;
  logic signed [8:0] pair03;
  logic signed [8:0] pair13;
  logic signed [8:0] pair23;

  logic signed [7:0] single_q [4];
  logic signed [8:0] pair_q [6];
  logic signed [9:0] triple_q [4];
  logic signed [9:0] quad_q;

  assign a0 = elements[7:0];
  assign a1 = elements[15:8];
  assign a2 = elements[23:16];
  assign a3 = elements[31:24];

  // PAIRS
  assign pair01 = {a0[7], a0} + {a1[7], a1};
  assign pair02 = {a0[7], a0} + {a2[7], a2};
  assign pair12 = {a1[7], a1} + {a2[7], a2};
  assign pair03 = {a0[7], a0} + {a3[7], a3};
  assign pair13 = {a1[7], a1} + {a3[7], a3};
  assign pair23 = {a2[7], a2} + {a3[7], a3};

  // Entries are kept at their own width, sign extension is wiring.
  always_ff @(posedge clk) begin
    single_q[0] <= a0;
    single_q[1] <= a1;
    single_q[2] <= a2;
    single_q[3] <= a3;
    pair_q[0] <= pair01;
    pair_q[1] <= pair02;
    pair_q[2] <= pair12;
    pair_q[3] <= pair03;
    pair_q[4] <= pair13;
    pair_q[5] <= pair23;
    triple_q[0] <= {pair01[8], pair01} + {{2{a2[7]}}, a2};
    triple_q[1] <= {pair01[8], pair01} + {{2{a3[7]}}, a3};
    triple_q[2] <= {pair02[8], pair02} + {{2{a3[7]}}, a3};
    triple_q[3] <= {pair12[8], pair12} + {{2{a3[7]}}, a3};
    quad_q <= {pair01[8], pair01} + {pair23[8], pair23};
  end

  // TABLE ORDER
  assign sums[0] = 10'sd0;
  assign sums[1] = {{2{single_q[0][7]}}, single_q[0]};
  assign sums[2] = {{2{single_q[1][7]}}, single_q[1]};
  assign sums[3] = {pair_q[0][8], pair_q[0]};
  assign sums[4] = {{2{single_q[2][7]}}, single_q[2]};
  assign sums[5] = {pair_q[1][8], pair_q[1]};
  assign sums[6] = {pair_q[2][8], pair_q[2]};
  assign sums[7] = triple_q[0];
  assign sums[8] = {{2{single_q[3][7]}}, single_q[3]};
  assign sums[9] = {pair_q[3][8], pair_q[3]};
  assign sums[10] = {pair_q[4][8], pair_q[4]};
  assign sums[11] = triple_q[1];
  assign sums[12] = {pair_q[5][8], pair_q[5]};
  assign sums[13] = triple_q[2];
  assign sums[14] = triple_q[3];
  assign sums[15] = quad_q;

endmodule
