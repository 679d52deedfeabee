// Core end of the start handshake and the projection's configuration.
module gemv_top_control (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        apb_reset_n,        // pclk domain, synchronized here
  input  logic        start_request,      // pclk domain, synchronized here
  input  logic [3:0]  start_kblk,
  input  logic [15:0] start_ntile,
  input  logic        start_two,
  input  logic        projection_end,
  output logic        start_acknowledge,
  output logic        running,
  output logic        projection_begin,   // pulse, sizes valid
  output logic        fill_open,          // pulse, after step_begin has reached the banks
  output logic [4:0]  groups,             // K / 256
  output logic [6:0]  tile_words_last,    // K / 32 - 1
  output logic [5:0]  tiles_per_half,
  output logic [16:0] tile_count,         // N / 8
  output logic        two_tokens
);

  logic       apb_reset_seen_n;
  logic       request;
  logic       armed;
  logic       start;
  logic [3:0] kblk;
  logic [15:0] ntile;
  logic       two;
  logic [3:0] start_age;

  // SYNCHRONIZERS
  gemv_level_sync u_apb_reset_sync (
    .clk (clk),
    .d   (apb_reset_n),
    .q   (apb_reset_seen_n)
  );

  gemv_sync2 u_request_sync (
    .clk   (clk),
    .rst_n (reset_n),
    .d     (start_request),
    .q     (request)
  );

  // START
  // A request is taken only after it has been seen low since the last
  // reset of either domain, so a request left high by a reset of the other
  // side can never start a projection.
  assign start = armed && request && !start_acknowledge && !running && apb_reset_seen_n;

  always_ff @(posedge clk) begin
    if (!reset_n || !apb_reset_seen_n) begin
      armed <= 1'b0;
      start_acknowledge <= 1'b0;
    end else begin
      if (!request) begin
        armed <= 1'b1;
      end
      start_acknowledge <= request && (start_acknowledge || (projection_end && running));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      start_age <= 4'd15;
      kblk <= '0;
      ntile <= '0;
      two <= 1'b0;
    end else begin
      if (start) begin
        running <= 1'b1;
        start_age <= 4'd1;
        kblk <= start_kblk;
        ntile <= start_ntile;
        two <= start_two;
      end else begin
        if (projection_end) begin
          running <= 1'b0;
        end
        if (start_age != 4'd15) begin
          start_age <= start_age + 4'd1;
        end
      end
    end
  end

  // The sizes below follow the copy a cycle later, and the units register
  // what they derive from them. Fill beats reach the banks five cycles after
  // step_begin.
  assign projection_begin = start_age == 4'd3;
  assign fill_open = start_age == 4'd10;

  // SIZES
  always_ff @(posedge clk) begin
    groups <= 5'(kblk) + 5'd1;
    tile_words_last <= {kblk, 3'b111};
    tile_count <= 17'(ntile) + 17'd1;
    two_tokens <= two;
    case (kblk)
      4'd0:    tiles_per_half <= 6'd32;
      4'd1:    tiles_per_half <= 6'd16;
      4'd2:    tiles_per_half <= 6'd10;
      4'd3:    tiles_per_half <= 6'd8;
      4'd4:    tiles_per_half <= 6'd6;
      4'd5:    tiles_per_half <= 6'd5;
      4'd6:    tiles_per_half <= 6'd4;
      4'd7:    tiles_per_half <= 6'd4;
      4'd8:    tiles_per_half <= 6'd3;
      4'd9:    tiles_per_half <= 6'd3;
      default: tiles_per_half <= 6'd2;
    endcase
  end

endmodule
