// Correction lane: zero point, BF16 scale and FP32 row accumulation, one row per cycle.
module gemv_bank_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               port_rst_n,       // rst_n at the bank pins, for the check
  input  logic               group_end,
  input  logic               group_half,
  input  logic [7:0]         group_saddr,
  input  logic               group_tile_last,
  input  logic               group_release,
  output logic [1:0]         scale_read,
  output logic [7:0]         scale_read_addr,
  input  logic [19:0]        scale_data [2],
  input  logic signed [17:0] row_sum [8],
  input  logic signed [13:0] activation_sum,
  output logic               release_valid,
  output logic               release_half,
  output logic               part_valid,
  output logic [31:0]        part_data
);

  logic               reader_active;
  logic [2:0]         reader_row;
  logic [7:0]         reader_addr;
  logic               reader_half;
  logic               reader_tile_first;
  logic               reader_tile_last;
  logic               reader_release;
  logic               tile_open;        // a tile has groups still to come

  logic [9:2]         lane_valid;
  logic [9:2][2:0]    lane_row;
  logic [6:2]         lane_first;
  logic [9:2]         lane_last;
  logic               lane_half;

  logic [19:0]        scale_word;
  logic               row_first;        // row 0 of a group in the correction step
  logic signed [17:0] handoff [1:7];
  logic signed [13:0] handoff_activation;
  logic signed [17:0] correction_sum;
  logic signed [13:0] correction_activation;
  logic signed [4:0]  zero_point;
  logic signed [18:0] value;
  logic [15:0]        value_scale;

  logic [31:0]        product;
  logic [31:0]        augend;
  logic [31:0]        sum;
  logic [31:0]        accumulator [8];

  // SCALE READER
  // A group end starts eight reads, row 0 first, from the half that the
  // group was computed in.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reader_active <= 1'b0;
      reader_row <= 3'd0;
      tile_open <= 1'b0;
    end else if (group_end) begin
      reader_active <= 1'b1;
      reader_row <= 3'd0;
      tile_open <= ~group_tile_last;
    end else if (reader_active) begin
      reader_active <= (reader_row != 3'd7);
      reader_row <= reader_row + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (group_end) begin
      reader_addr <= group_saddr;
      reader_half <= group_half;
      reader_tile_first <= ~tile_open;
      reader_tile_last <= group_tile_last;
      reader_release <= group_release;
    end else begin
      reader_addr <= reader_addr + 8'd1;
    end
  end

  assign scale_read = {reader_active & reader_half, reader_active & ~reader_half};
  assign scale_read_addr = reader_addr;

  // The half is freed with the last scale read of its last group.
  assign release_valid = reader_active & (reader_row == 3'd7) & reader_release;
  assign release_half = reader_half;

  // LANE CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= {lane_valid[8:2], reader_active};
    end
  end

  // Row 0 is decoded a cycle early because its select drives some 170 bits.
  always_ff @(posedge clk) begin
    row_first <= (lane_row[2] == 3'd0);
  end

  always_ff @(posedge clk) begin
    lane_row <= {lane_row[8:2], reader_row};
    lane_first <= {lane_first[5:2], reader_tile_first};
    lane_last <= {lane_last[8:2], reader_tile_last};
    lane_half <= reader_half;
  end

  // SCALE WORD
  always_ff @(posedge clk) begin
    if (lane_valid[2]) begin
      scale_word <= scale_data[lane_half];
    end
  end

  // ZERO-POINT CORRECTION
  // Row 0 takes the accumulators directly in the cycle after the group end,
  // rows 1 to 7 follow from the hand-off register.
  assign correction_sum = row_first ? row_sum[0] : handoff[1];
  assign correction_activation = row_first ? activation_sum : handoff_activation;
  assign zero_point = {1'b0, scale_word[19:16]};

  always_ff @(posedge clk) begin
    if (row_first) begin
      for (int row = 1; row < 8; row++) begin
        handoff[row] <= row_sum[row];
      end
      handoff_activation <= activation_sum;
    end else begin
      for (int row = 1; row < 7; row++) begin
        handoff[row] <= handoff[row + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    value <= correction_sum - zero_point * correction_activation;
    value_scale <= scale_word[15:0];
  end

  // SCALE
  gemv_bank_scale_multiply u_multiply (
    .clk     (clk),
    .value   (value),
    .scale   (value_scale),
    .product (product)
  );

  // ACCUMULATE
  // A row is touched once per group, at least eight cycles apart, so the
  // accumulator read for the next group always sees the last write.
  always_ff @(posedge clk) begin
    augend <= lane_first[6] ? 32'd0 : accumulator[lane_row[6]];
  end

  gemv_bank_fp_add u_add (
    .clk    (clk),
    .augend (augend),
    .addend (product),
    .sum    (sum)
  );

  always_ff @(posedge clk) begin
    if (lane_valid[9]) begin
      accumulator[lane_row[9]] <= sum;
    end
  end

  // PARTIAL OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      part_data <= 32'd0;
    end else begin
      part_valid <= lane_valid[9] & lane_last[9];
      part_data <= (lane_valid[9] & lane_last[9]) ? sum : 32'd0;
    end
  end

  // GROUP SPACING
  // Groups end at least eight words apart, so a new group never cuts the
  // scale reads of the last one short.
  bit checks_armed = 1'b0;                 // set by the first reset
  always_ff @(posedge clk) checks_armed <= checks_armed || !port_rst_n;

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && port_rst_n && group_end) begin
      assert (!reader_active || reader_row == 3'd7);
    end
  end

endmodule
