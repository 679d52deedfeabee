// Bank partition: one quarter of K over two ping-pong weight halves.
module gemv_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]   scan_out,
  input  logic         fill_valid,
  input  logic         fill_scale,
  input  logic [6:0]   fill_addr,
  input  logic [511:0] fill_data,
  input  logic [7:0]   fill_wbeats,
  input  logic [4:0]   fill_sbeats,
  output logic         fill_wready,
  output logic         fill_sready,
  input  logic         step_valid,
  input  logic         step_half,
  input  logic [7:0]   step_addr,
  input  logic [7:0]   step_saddr,
  input  logic         step_group_last,
  input  logic         step_tile_last,
  input  logic         step_release,
  input  logic         step_begin,
  input  logic [63:0]  act_data,
  output logic         part_valid,
  output logic [31:0]  part_data,
  output logic [1:0]   status_full
);

  logic               local_rst_n;
  logic [1:0]         weight_read;
  logic [7:0]         weight_read_addr;
  logic [1:0]         weight_write;
  logic [7:0]         weight_write_addr;
  logic [255:0]       weight_write_data;
  logic [255:0]       weight_out [2];
  logic [255:0]       weight_word;

  logic [1:0]         scale_read;
  logic [7:0]         scale_read_addr;
  logic [1:0]         scale_write;
  logic [7:0]         scale_write_addr;
  logic [19:0]        scale_write_data;
  logic [31:0]        scale_out [2];
  logic [19:0]        scale_data [2];

  logic               read_valid;
  logic               read_half;
  logic               group_end;
  logic [7:0]         group_saddr;
  logic               group_tile_last;
  logic               group_release;
  logic               word_valid;
  logic               word_group_last;
  logic               release_valid;
  logic               release_half;

  logic signed [9:0]  table_a [16];
  logic signed [9:0]  table_b [16];
  logic signed [13:0] activation_sum;
  logic signed [17:0] row_sum [8];

  // Chains are stitched after placement.
  assign scan_out = 2'b00;

  // RESET
  // The reset is registered at the north edge like every other input, so the
  // bank enters and leaves reset one edge after rst_n.
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // FILL
  gemv_bank_fill u_fill (
    .clk               (clk),
    .rst_n             (local_rst_n),
    .scan_en           (scan_en),
    .fill_valid        (fill_valid),
    .fill_scale        (fill_scale),
    .fill_addr         (fill_addr),
    .fill_data         (fill_data),
    .fill_wbeats       (fill_wbeats),
    .fill_sbeats       (fill_sbeats),
    .fill_wready       (fill_wready),
    .fill_sready       (fill_sready),
    .step_begin        (step_begin),
    .release_valid     (release_valid),
    .release_half      (release_half),
    .status_full       (status_full),
    .weight_write      (weight_write),
    .weight_write_addr (weight_write_addr),
    .weight_write_data (weight_write_data),
    .scale_write       (scale_write),
    .scale_write_addr  (scale_write_addr),
    .scale_write_data  (scale_write_data)
  );

  // STEP CONTROL
  gemv_bank_step u_step (
    .clk              (clk),
    .rst_n            (local_rst_n),
    .step_valid       (step_valid),
    .step_half        (step_half),
    .step_addr        (step_addr),
    .step_saddr       (step_saddr),
    .step_group_last  (step_group_last),
    .step_tile_last   (step_tile_last),
    .step_release     (step_release),
    .weight_read      (weight_read),
    .weight_read_addr (weight_read_addr),
    .read_valid       (read_valid),
    .read_half        (read_half),
    .group_end        (group_end),
    .group_saddr      (group_saddr),
    .group_tile_last  (group_tile_last),
    .group_release    (group_release),
    .word_valid       (word_valid),
    .word_group_last  (word_group_last)
  );

  // MEMORIES
  // SRAM s of a half holds rows 2s and 2s+1 of every weight word.
  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
      gemv_sram_256x64 u_weight (
        .clk   (clk),
        .ce    (weight_read[half] | weight_write[half]),
        .we    (weight_write[half]),
        .addr  (weight_write[half] ? weight_write_addr : weight_read_addr),
        .wdata (weight_write_data[64*slice +: 64]),
        .rdata (weight_out[half][64*slice +: 64])
      );
    end

    gemv_sram_256x32 u_scale (
      .clk   (clk),
      .ce    (scale_read[half] | scale_write[half]),
      .we    (scale_write[half]),
      .addr  (scale_write[half] ? scale_write_addr : scale_read_addr),
      .wdata ({12'd0, scale_write_data}),
      .rdata (scale_out[half])
    );

    assign scale_data[half] = scale_out[half][19:0];
  end

  // PORT CONFLICT CHECK
  // The macros are single-port. The fill only writes a half that is not full,
  // and steps only read full halves. The check waits for both reset stages.
  bit checks_armed = 1'b0;                 // set by the first reset
  always_ff @(posedge clk) checks_armed <= checks_armed || !rst_n;

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && local_rst_n) begin
      assert (!(weight_read[0] && weight_write[0]));
      assert (!(weight_read[1] && weight_write[1]));
      assert (!(scale_read[0] && scale_write[0]));
      assert (!(scale_read[1] && scale_write[1]));
    end
  end

  // WEIGHT REGISTER
  // The half that was not read drives an unknown word, so the register loads
  // only after a read and selects the half that was read.
  always_ff @(posedge clk) begin
    if (read_valid) begin
      weight_word <= weight_out[read_half];
    end
  end

  // TABLES
  gemv_bank_tables u_tables (
    .clk              (clk),
    .rst_n            (local_rst_n),
    .act_data         (act_data),
    .word_valid       (word_valid),
    .word_group_last  (word_group_last),
    .table_a          (table_a),
    .table_b          (table_b),
    .activation_sum   (activation_sum)
  );

  // ROWS
  for (genvar row = 0; row < 8; row++) begin : g_row
    gemv_bank_row u_row (
      .clk              (clk),
      .rst_n            (local_rst_n),
      .codes            (weight_word[32*row +: 32]),
      .table_a          (table_a),
      .table_b          (table_b),
      .word_valid       (word_valid),
      .word_group_last  (word_group_last),
      .group_sum        (row_sum[row])
    );
  end

  // CORRECTION LANE
  gemv_bank_lane u_lane (
    .clk             (clk),
    .rst_n           (local_rst_n),
    .port_rst_n      (rst_n),
    .group_end       (group_end),
    .group_half      (read_half),
    .group_saddr     (group_saddr),
    .group_tile_last (group_tile_last),
    .group_release   (group_release),
    .scale_read      (scale_read),
    .scale_read_addr (scale_read_addr),
    .scale_data      (scale_data),
    .row_sum         (row_sum),
    .activation_sum  (activation_sum),
    .release_valid   (release_valid),
    .release_half    (release_half),
    .part_valid      (part_valid),
    .part_data       (part_data)
  );

endmodule
