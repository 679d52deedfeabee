// Fill of the ping-pong halves through one weight and one scale holding register.
module gemv_bank_fill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         fill_valid,
  input  logic         fill_scale,
  input  logic [6:0]   fill_addr,
  input  logic [511:0] fill_data,
  input  logic [7:0]   fill_wbeats,
  input  logic [4:0]   fill_sbeats,
  output logic         fill_wready,
  output logic         fill_sready,
  input  logic         step_begin,
  input  logic         release_valid,
  input  logic         release_half,
  output logic [1:0]   status_full,
  output logic [1:0]   weight_write,
  output logic [7:0]   weight_write_addr,
  output logic [255:0] weight_write_data,
  output logic [1:0]   scale_write,
  output logic [7:0]   scale_write_addr,
  output logic [19:0]  scale_write_data
);

  logic         begin_fill;
  logic         weight_taken;
  logic         scale_taken;
  logic [7:0]   weight_beats;
  logic [4:0]   scale_beats;

  logic         fill_half;
  logic         fill_half_next;
  logic [7:0]   weight_count;
  logic [4:0]   scale_count;
  logic         weight_done;
  logic         scale_done;
  logic         closing;       // counted half still draining

  logic [511:0] weight_hold;
  logic [6:0]   weight_addr;
  logic         weight_half;
  logic         weight_second;

  logic [19:0]  scale_hold [16];
  logic [3:0]   scale_addr;
  logic         scale_half;
  logic         scale_busy;
  logic [3:0]   scale_word;

  logic         weight_clock;
  logic         scale_clock;
  logic         take_weight;
  logic         take_scale;
  logic         weight_active;
  logic         scale_active;
  logic         weight_last;
  logic         scale_last;
  logic         weight_counted;
  logic         scale_counted;
  logic         switch_half;
  logic         closing_done;
  logic [1:0]   release_mask;
  logic [1:0]   complete_mask;

  // INPUT REGISTERS
  assign take_weight = fill_valid & ~fill_scale & fill_wready;
  assign take_scale = fill_valid & fill_scale & fill_sready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      begin_fill <= 1'b0;
      weight_taken <= 1'b0;
      scale_taken <= 1'b0;
    end else begin
      begin_fill <= step_begin;
      weight_taken <= take_weight;
      scale_taken <= take_scale;
    end
  end

  // Beat counts are sampled with every beat and used for the beat just taken.
  always_ff @(posedge clk) begin
    weight_beats <= fill_wbeats;
    scale_beats <= fill_sbeats;
  end

  // HOLDING REGISTERS
  // A beat opens the clock gate of its own holding register, so the fill bus
  // traffic of the other banks never toggles the holding flops.
  gemv_clock_gate u_weight_gate (
    .clk       (clk),
    .enable    (take_weight),
    .scan_en   (scan_en),
    .gated_clk (weight_clock)
  );

  gemv_clock_gate u_scale_gate (
    .clk       (clk),
    .enable    (take_scale),
    .scan_en   (scan_en),
    .gated_clk (scale_clock)
  );

  always_ff @(posedge weight_clock) begin
    weight_hold <= fill_data;
    weight_addr <= fill_addr;
    weight_half <= fill_half_next;
  end

  always_ff @(posedge scale_clock) begin
    for (int word = 0; word < 16; word++) begin
      scale_hold[word] <= fill_data[32*word +: 20];
    end
    scale_addr <= fill_addr[3:0];
    scale_half <= fill_half_next;
  end

  // WEIGHT WRITES
  assign weight_active = weight_taken | weight_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_second <= 1'b0;
    end else begin
      weight_second <= weight_taken;
    end
  end

  assign weight_write = {weight_active & weight_half, weight_active & ~weight_half};
  assign weight_write_addr = {weight_addr, weight_second};
  assign weight_write_data = weight_second ? weight_hold[511:256] : weight_hold[255:0];

  // SCALE WRITES
  assign scale_active = scale_taken | scale_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_busy <= 1'b0;
      scale_word <= 4'd0;
    end else begin
      scale_busy <= scale_active & (scale_word != 4'd15);
      if (scale_active) begin
        scale_word <= scale_word + 4'd1;
      end
    end
  end

  assign scale_write = {scale_active & scale_half, scale_active & ~scale_half};
  assign scale_write_addr = {scale_addr, scale_word};
  assign scale_write_data = scale_hold[scale_word];

  // HALF-LOAD COUNTS
  assign weight_last = weight_taken & (weight_count + 8'd1 == weight_beats);
  assign scale_last = scale_taken & (scale_count + 5'd1 == scale_beats);
  assign weight_counted = weight_done | weight_last;
  assign scale_counted = scale_done | scale_last;
  assign switch_half = weight_counted & scale_counted;
  assign fill_half_next = ~begin_fill & (fill_half ^ switch_half);

  // The half left behind at a switch is complete at the edge of its last
  // write. Only the weight beat taken last can still owe it a word.
  assign closing_done = closing
                      & ~(weight_taken & (weight_half != fill_half))
                      & ~(scale_active & (scale_half != fill_half) & (scale_word != 4'd15));

  always_ff @(posedge clk) begin
    if (!rst_n || begin_fill) begin
      fill_half <= 1'b0;
      weight_count <= 8'd0;
      scale_count <= 5'd0;
      weight_done <= 1'b0;
      scale_done <= 1'b0;
      closing <= 1'b0;
    end else if (switch_half) begin
      fill_half <= ~fill_half;
      weight_count <= 8'd0;
      scale_count <= 5'd0;
      weight_done <= 1'b0;
      scale_done <= 1'b0;
      closing <= 1'b1;
    end else begin
      weight_count <= weight_count + {7'd0, weight_taken};
      scale_count <= scale_count + {4'd0, scale_taken};
      weight_done <= weight_counted;
      scale_done <= scale_counted;
      closing <= closing & ~closing_done;
    end
  end

  // HALF STATUS
  assign release_mask = {release_valid & release_half, release_valid & ~release_half};
  assign complete_mask = {closing_done & ~fill_half, closing_done & fill_half};

  always_ff @(posedge clk) begin
    if (!rst_n || begin_fill) begin
      status_full <= 2'b00;
    end else begin
      status_full <= (status_full & ~release_mask) | complete_mask;
    end
  end

  // READY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_wready <= 1'b0;
      fill_sready <= 1'b0;
    end else begin
      fill_wready <= ~take_weight & ~weight_counted & ~status_full[fill_half];
      fill_sready <= ~take_scale & ~scale_active & ~scale_counted & ~status_full[fill_half];
    end
  end

endmodule
