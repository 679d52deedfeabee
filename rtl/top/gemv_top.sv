// Top of the GEMV engine: four banks, activation buffer, fill router and reduction.
module gemv_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [1:0]   fill_bank,
  input  logic         fill_scale,
  input  logic [6:0]   fill_addr,
  input  logic [511:0] fill_data,
  input  logic         act_tvalid,
  output logic         act_tready,
  input  logic [63:0]  act_tdata,
  input  logic         act_tlast,
  input  logic [31:0]  act_tuser,
  output logic         res_tvalid,
  input  logic         res_tready,
  output logic [31:0]  res_tdata,
  output logic         res_tlast,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [7:0]   apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  logic             core_reset_sync_n;
  logic             core_reset_n;
  logic             bank_reset_middle_n;
  logic [3:0]       bank_reset_n;
  logic             apb_reset_sync_n;
  logic             start_request;
  logic [3:0]       start_kblk;
  logic [15:0]      start_ntile;
  logic             start_two;
  logic             start_acknowledge;
  logic             running;
  logic             projection_begin;
  logic             fill_open;
  logic             projection_end;
  logic [4:0]       groups;
  logic [6:0]       tile_words_last;
  logic [5:0]       tiles_per_half;
  logic [16:0]      tile_count;
  logic             two_tokens;
  logic             act_loaded;
  logic [1:0][31:0] token_scale;
  logic [3:0][63:0] bank_act;
  logic [3:0]       bank_fill_valid;
  logic             bus_scale;
  logic [6:0]       bus_addr;
  logic [511:0]     bus_data;
  logic [7:0]       weight_beats;
  logic [4:0]       scale_beats;
  logic [3:0]       bank_weight_ready;
  logic [3:0]       bank_scale_ready;
  logic             fill_last_offer;
  logic [5:0]       fill_weight_distance;
  logic [5:0]       fill_scale_distance;
  logic [3:0][1:0]  bank_full;
  logic             credit_return;
  logic             issue_valid;
  logic             issue_half;
  logic [7:0]       issue_addr;
  logic             issue_group_last;
  logic             issue_tile_last;
  logic             issue_release;
  logic             issue_begin;
  logic [7:0]       issue_act_addr;
  logic             tag_push;
  logic             tag_token;
  logic             tag_last;
  logic [3:0]       step_valid;
  logic [3:0]       step_half;
  logic [3:0][7:0]  step_addr;
  logic [3:0]       step_group_last;
  logic [3:0]       step_tile_last;
  logic [3:0]       step_release;
  logic [3:0]       step_begin;
  logic [3:0]       part_valid;
  logic [3:0][31:0] part_data;
  logic [3:0][1:0]  bank_scan_out;
  logic             beat_valid;
  logic [31:0]      beat_data;
  logic             beat_last;

  // RESETS
  gemv_reset_sync u_core_reset_sync (
    .clk    (clk),
    .arst_n (rst_n),
    .rst_n  (core_reset_sync_n)
  );

  gemv_reset_sync u_apb_reset_sync (
    .clk    (pclk),
    .arst_n (presetn),
    .rst_n  (apb_reset_sync_n)
  );

  // The top's own logic and the banks are reset through registers, which
  // gives the reset nets a whole cycle across the die.
  always_ff @(posedge clk) begin
    core_reset_n <= core_reset_sync_n;
    bank_reset_middle_n <= core_reset_sync_n;
    bank_reset_n <= {4{bank_reset_middle_n}};
  end

  // APB
  assign apb_pslverr = 1'b0;

  gemv_top_apb u_apb (
    .pclk             (pclk),
    .reset_n          (apb_reset_sync_n),
    .core_reset_n     (core_reset_sync_n),
    .psel             (apb_psel),
    .penable          (apb_penable),
    .pwrite           (apb_pwrite),
    .paddr            (apb_paddr),
    .pwdata           (apb_pwdata),
    .prdata           (apb_prdata),
    .pready           (apb_pready),
    .irq              (irq),
    .start_request    (start_request),
    .start_kblk       (start_kblk),
    .start_ntile      (start_ntile),
    .start_two        (start_two),
    .core_acknowledge (start_acknowledge),
    .core_busy        (running)
  );

  // CONTROL
  gemv_top_control u_control (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .apb_reset_n       (apb_reset_sync_n),
    .start_request     (start_request),
    .start_kblk        (start_kblk),
    .start_ntile       (start_ntile),
    .start_two         (start_two),
    .projection_end    (projection_end),
    .start_acknowledge (start_acknowledge),
    .running           (running),
    .projection_begin  (projection_begin),
    .fill_open         (fill_open),
    .groups            (groups),
    .tile_words_last   (tile_words_last),
    .tiles_per_half    (tiles_per_half),
    .tile_count        (tile_count),
    .two_tokens        (two_tokens)
  );

  gemv_top_sequencer u_sequencer (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .projection_begin (projection_begin),
    .groups           (groups),
    .tile_words_last  (tile_words_last),
    .tiles_per_half   (tiles_per_half),
    .tile_count       (tile_count),
    .two_tokens       (two_tokens),
    .act_loaded       (act_loaded),
    .bank_full        (bank_full),
    .credit_return    (credit_return),
    .fill_last_offer  (fill_last_offer),
    .fill_weight_distance (fill_weight_distance),
    .fill_scale_distance (fill_scale_distance),
    .issue_valid      (issue_valid),
    .issue_half       (issue_half),
    .issue_addr       (issue_addr),
    .issue_group_last (issue_group_last),
    .issue_tile_last  (issue_tile_last),
    .issue_release    (issue_release),
    .issue_begin      (issue_begin),
    .issue_act_addr   (issue_act_addr),
    .tag_push         (tag_push),
    .tag_token        (tag_token),
    .tag_last         (tag_last)
  );

  gemv_top_steps u_steps (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .issue_valid      (issue_valid),
    .issue_half       (issue_half),
    .issue_addr       (issue_addr),
    .issue_group_last (issue_group_last),
    .issue_tile_last  (issue_tile_last),
    .issue_release    (issue_release),
    .issue_begin      (issue_begin),
    .step_valid       (step_valid),
    .step_half        (step_half),
    .step_addr        (step_addr),
    .step_group_last  (step_group_last),
    .step_tile_last   (step_tile_last),
    .step_release     (step_release),
    .step_begin       (step_begin)
  );

  // ACTIVATIONS
  gemv_top_act u_act (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .port_enable      (core_reset_sync_n),
    .projection_begin (projection_begin),
    .tile_words_last  (tile_words_last),
    .two_tokens       (two_tokens),
    .act_tvalid       (act_tvalid),
    .act_tready       (act_tready),
    .act_tdata        (act_tdata),
    .act_tlast        (act_tlast),
    .act_tuser        (act_tuser),
    .loaded           (act_loaded),
    .token_scale      (token_scale),
    .read_valid       (issue_valid),
    .read_addr        (issue_act_addr),
    .bank_act         (bank_act)
  );

  // WEIGHT FILL
  gemv_top_fill u_fill (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .port_enable       (core_reset_sync_n),
    .fill_open         (fill_open),
    .groups            (groups),
    .tiles_per_half    (tiles_per_half),
    .tile_count        (tile_count),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_bank         (fill_bank),
    .fill_scale        (fill_scale),
    .fill_addr         (fill_addr),
    .fill_data         (fill_data),
    .bank_weight_ready (bank_weight_ready),
    .bank_scale_ready  (bank_scale_ready),
    .bank_valid        (bank_fill_valid),
    .bus_scale         (bus_scale),
    .bus_addr          (bus_addr),
    .bus_data          (bus_data),
    .weight_beats      (weight_beats),
    .scale_beats       (scale_beats),
    .last_offer        (fill_last_offer),
    .weight_distance   (fill_weight_distance),
    .scale_distance    (fill_scale_distance)
  );

  // BANKS
  // Bank scan outputs are left open until the chains are stitched after
  // placement.
  gemv_bank u_bank0 (
    .clk             (clk),
    .rst_n           (bank_reset_n[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (bank_scan_out[0]),
    .fill_valid      (bank_fill_valid[0]),
    .fill_scale      (bus_scale),
    .fill_addr       (bus_addr),
    .fill_data       (bus_data),
    .fill_wbeats     (weight_beats),
    .fill_sbeats     (scale_beats),
    .fill_wready     (bank_weight_ready[0]),
    .fill_sready     (bank_scale_ready[0]),
    .step_valid      (step_valid[0]),
    .step_half       (step_half[0]),
    .step_addr       (step_addr[0]),
    .step_saddr      ({step_addr[0][7:3], 3'b000}),
    .step_group_last (step_group_last[0]),
    .step_tile_last  (step_tile_last[0]),
    .step_release    (step_release[0]),
    .step_begin      (step_begin[0]),
    .act_data        (bank_act[0]),
    .part_valid      (part_valid[0]),
    .part_data       (part_data[0]),
    .status_full     (bank_full[0])
  );

  gemv_bank u_bank1 (
    .clk             (clk),
    .rst_n           (bank_reset_n[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (bank_scan_out[1]),
    .fill_valid      (bank_fill_valid[1]),
    .fill_scale      (bus_scale),
    .fill_addr       (bus_addr),
    .fill_data       (bus_data),
    .fill_wbeats     (weight_beats),
    .fill_sbeats     (scale_beats),
    .fill_wready     (bank_weight_ready[1]),
    .fill_sready     (bank_scale_ready[1]),
    .step_valid      (step_valid[1]),
    .step_half       (step_half[1]),
    .step_addr       (step_addr[1]),
    .step_saddr      ({step_addr[1][7:3], 3'b000}),
    .step_group_last (step_group_last[1]),
    .step_tile_last  (step_tile_last[1]),
    .step_release    (step_release[1]),
    .step_begin      (step_begin[1]),
    .act_data        (bank_act[1]),
    .part_valid      (part_valid[1]),
    .part_data       (part_data[1]),
    .status_full     (bank_full[1])
  );

  gemv_bank u_bank2 (
    .clk             (clk),
    .rst_n           (bank_reset_n[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (bank_scan_out[2]),
    .fill_valid      (bank_fill_valid[2]),
    .fill_scale      (bus_scale),
    .fill_addr       (bus_addr),
    .fill_data       (bus_data),
    .fill_wbeats     (weight_beats),
    .fill_sbeats     (scale_beats),
    .fill_wready     (bank_weight_ready[2]),
    .fill_sready     (bank_scale_ready[2]),
    .step_valid      (step_valid[2]),
    .step_half       (step_half[2]),
    .step_addr       (step_addr[2]),
    .step_saddr      ({step_addr[2][7:3], 3'b000}),
    .step_group_last (step_group_last[2]),
    .step_tile_last  (step_tile_last[2]),
    .step_release    (step_release[2]),
    .step_begin      (step_begin[2]),
    .act_data        (bank_act[2]),
    .part_valid      (part_valid[2]),
    .part_data       (part_data[2]),
    .status_full     (bank_full[2])
  );

  gemv_bank u_bank3 (
    .clk             (clk),
    .rst_n           (bank_reset_n[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (bank_scan_out[3]),
    .fill_valid      (bank_fill_valid[3]),
    .fill_scale      (bus_scale),
    .fill_addr       (bus_addr),
    .fill_data       (bus_data),
    .fill_wbeats     (weight_beats),
    .fill_sbeats     (scale_beats),
    .fill_wready     (bank_weight_ready[3]),
    .fill_sready     (bank_scale_ready[3]),
    .step_valid      (step_valid[3]),
    .step_half       (step_half[3]),
    .step_addr       (step_addr[3]),
    .step_saddr      ({step_addr[3][7:3], 3'b000}),
    .step_group_last (step_group_last[3]),
    .step_tile_last  (step_tile_last[3]),
    .step_release    (step_release[3]),
    .step_begin      (step_begin[3]),
    .act_data        (bank_act[3]),
    .part_valid      (part_valid[3]),
    .part_data       (part_data[3]),
    .status_full     (bank_full[3])
  );

  // REDUCTION AND RESULTS
  gemv_top_reduce u_reduce (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .tag_push    (tag_push),
    .tag_token   (tag_token),
    .tag_last    (tag_last),
    .part_valid  (part_valid),
    .part_data   (part_data),
    .token_scale (token_scale),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_last   (beat_last)
  );

  gemv_top_result u_result (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .port_enable    (core_reset_sync_n),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_last      (beat_last),
    .credit_return  (credit_return),
    .projection_end (projection_end),
    .res_tvalid     (res_tvalid),
    .res_tready     (res_tready),
    .res_tdata      (res_tdata),
    .res_tlast      (res_tlast)
  );

  // SCAN
  assign scan_out = '0;

endmodule
