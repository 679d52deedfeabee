// Weight fill router: bus register at the north pins, fill bus and per-bank valid.
module gemv_top_fill (
  input  logic           clk,
  input  logic           reset_n,
  input  logic           scan_en,
  input  logic           port_enable,        // core reset synchronizer output
  input  logic           fill_open,
  input  logic [4:0]     groups,
  input  logic [5:0]     tiles_per_half,
  input  logic [16:0]    tile_count,
  input  logic           fill_valid,
  output logic           fill_ready,
  input  logic [1:0]     fill_bank,
  input  logic           fill_scale,
  input  logic [6:0]     fill_addr,
  input  logic [511:0]   fill_data,
  input  logic [3:0]     bank_weight_ready,
  input  logic [3:0]     bank_scale_ready,
  output logic [3:0]     bank_valid,
  output logic           bus_scale,
  output logic [6:0]     bus_addr,
  output logic [511:0]   bus_data,
  output logic [7:0]     weight_beats,
  output logic [4:0]     scale_beats,
  output logic           last_offer,         // the half-load's last beat is at its bank
  output logic [5:0]     weight_distance,    // cycles since a weight beat was at a bank
  output logic [5:0]     scale_distance
);

  logic         last_ready_q;
  logic         last_beat;
  logic         take;
  logic         bus_valid;
  logic [1:0]   bus_bank;
  logic         offer;
  logic         bus_clk;
  logic         bus_free;
  logic         port_open;
  logic         port_open_next;
  logic         take_q;
  logic         fill_open_q;
  logic         port_open_q;
  logic [9:0]   port_beats_left;     // one cycle behind the port
  logic [16:0]  port_tiles_left;     // one cycle behind the port
  logic [9:0]   beats_now;
  logic [16:0]  tiles_now;
  logic         reload_q;
  logic [16:0]  port_size_left;
  logic [16:0]  port_next_left;
  logic [9:0]   port_next_beats;
  logic         offer_open;
  logic         bus_ready;
  logic         bus_blocked;
  logic [9:0]   offer_beats_left;
  logic [16:0]  offer_tiles_left;
  logic [16:0]  offer_size_left;
  logic [16:0]  offer_next_left;
  logic [9:0]   offer_next_beats;
  logic [7:0]   offer_next_weight;
  logic [4:0]   offer_next_scale;
  logic [3:0]   weight_ready_q;
  logic [3:0]   scale_ready_q;
  logic [3:0]   weight_offered;
  logic [3:0]   scale_offered;
  logic         bank_ready;
  logic         last_next;
  logic         pin_ready;
  logic         straight;
  logic [5:0]   weight_age;
  logic [5:0]   scale_age;
  logic         last_taken;
  (* keep *) logic       last_if_take;
  (* keep *) logic       last_if_idle;
  (* keep *) logic       close_if_take;
  (* keep *) logic       hold_if_idle;
  (* keep *) logic [7:0] lane_free;     // by kind and bank

  // PORT
  // fill_ready follows from registers only. It is high while the bus
  // register is empty or hands its beat to a bank in this cycle, except for
  // the last beat of a half-load (below).
  assign fill_ready = port_enable && port_open && (last_beat ? last_ready_q : bus_free);
  assign take = fill_valid && fill_ready;

  // PORT COUNTERS
  // The beat and tile counters run one cycle behind the port, on the take
  // and the open of the cycle before, so that fill_valid loads a few flops
  // near the pins rather than all 27 counter bits. The port's own counts of
  // this cycle are formed again from the counters and those two flops.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      take_q <= 1'b0;
      fill_open_q <= 1'b0;
      port_open_q <= 1'b0;
    end else begin
      take_q <= take;
      fill_open_q <= fill_open;
      port_open_q <= port_open;
    end
  end

  // Sizes of the next half-load follow two cycles after the tiles left. They
  // are needed at the end of a half-load, at least 20 beats after that.
  assign port_size_left = port_open_q ? port_tiles_left : tile_count;

  gemv_top_half_size u_port_size (
    .clk            (clk),
    .tiles_per_half (tiles_per_half),
    .groups         (groups),
    .tiles_left     (port_size_left),
    .tiles          (),
    .tiles_after    (port_next_left),
    .weight_beats   (),
    .scale_beats    (),
    .all_beats      (port_next_beats)
  );

  assign reload_q = take_q && port_beats_left == 10'd1 && port_tiles_left != 17'd0;

  always_comb begin
    beats_now = port_beats_left;
    tiles_now = port_tiles_left;
    if (fill_open_q || reload_q) begin
      beats_now = port_next_beats;
      tiles_now = port_next_left;
    end else if (take_q && port_beats_left != 10'd1) begin
      beats_now = port_beats_left - 10'd1;
    end
  end

  // fill_valid arrives late in the cycle, so the next state of the port is
  // built from terms of registers alone, and fill_valid and the other port
  // inputs enter only at the last gates. keep stops synthesis from merging
  // these terms back into the port inputs' cones.
  assign close_if_take = beats_now == 10'd1 && tiles_now == 17'd0;
  assign last_if_take = !fill_open && port_open && beats_now == 10'd2;
  assign last_if_idle = !fill_open && port_open && beats_now == 10'd1;

  assign port_open_next = fill_open || (port_open && !(take && close_if_take));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_open <= 1'b0;
      port_beats_left <= '0;
      port_tiles_left <= '0;
    end else begin
      port_open <= port_open_next;
      port_beats_left <= beats_now;
      port_tiles_left <= tiles_now;
    end
  end

  // BUS REGISTER
  // The bus register drives all four banks. A beat waits in it until its
  // bank can take it, and the next beat waits at the port.
  assign bus_free = !bus_valid || offer;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bus_valid <= 1'b0;
      last_beat <= 1'b0;
      last_ready_q <= 1'b0;
    end else begin
      last_beat <= last_next;
      if (bus_free) begin
        bus_valid <= take;
      end
      last_ready_q <= hold_if_idle && straight;
    end
  end

  // One clock gate loads the 522 bits of the bus register.
  gemv_clock_gate u_bus_gate (
    .clk       (clk),
    .enable    (bus_free),
    .scan_en   (scan_en),
    .gated_clk (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_bank <= fill_bank;
    bus_scale <= fill_scale;
    bus_addr <= fill_addr;
    bus_data <= fill_data;
  end

  // BANK HANDSHAKE
  // The banks' readies come back through a register. A beat is offered only
  // when the ready of the cycle before was high and no beat of that kind went
  // to that bank in it, so the bank takes it in this cycle. This relies on a
  // bank ready falling only after a beat of its kind was taken.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      weight_ready_q <= '0;
      scale_ready_q <= '0;
      weight_offered <= '0;
      scale_offered <= '0;
    end else begin
      weight_ready_q <= bank_weight_ready;
      scale_ready_q <= bank_scale_ready;
      weight_offered <= bank_valid & {4{!bus_scale}};
      scale_offered <= bank_valid & {4{bus_scale}};
    end
  end

  // bus_ready is the registered ready of the bus beat's bank and kind, and
  // bus_blocked marks a beat of that bank and kind offered in the cycle before.
  // Both are prepared as the beat loads, to keep fill_ready short.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bus_ready <= 1'b0;
      bus_blocked <= 1'b0;
    end else if (bus_free) begin
      bus_ready <= fill_scale ? bank_scale_ready[fill_bank] : bank_weight_ready[fill_bank];
      bus_blocked <= offer && fill_bank == bus_bank && fill_scale == bus_scale;
    end else begin
      bus_ready <= bus_scale ? bank_scale_ready[bus_bank] : bank_weight_ready[bus_bank];
      bus_blocked <= 1'b0;
    end
  end

  assign bank_ready = bus_ready && !bus_blocked;
  assign offer = bus_valid && bank_ready;

  always_comb begin
    bank_valid = '0;
    bank_valid[bus_bank] = offer;
  end

  // LAST BEAT OF A HALF-LOAD
  // The last beat of a half-load is taken only when it can go straight to its
  // bank, so that the half-load completes at a fixed time after its take.
  // fill_ready drops for it and rises, from a register, once the beat on the
  // pins, the bus register and its bank are all clear. This costs one cycle
  // per half-load.
  assign last_next = take ? last_if_take : last_if_idle;
  assign hold_if_idle = last_if_idle && !fill_ready && bus_free;

  // A beat on the pins can go straight to its bank when that bank's ready
  // of the cycle before was high, no beat of its kind went to it then, and
  // none is offered to it now.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      lane_free[bank] = weight_ready_q[bank] && !weight_offered[bank]
                     && !(offer && bus_bank == 2'(bank) && !bus_scale);
      lane_free[4 + bank] = scale_ready_q[bank] && !scale_offered[bank]
                         && !(offer && bus_bank == 2'(bank) && bus_scale);
    end
  end

  assign pin_ready = lane_free[{fill_scale, fill_bank}];
  assign straight = fill_valid && pin_ready;

  // HALF-LOAD SIZE AT THE BANKS
  // weight_beats and scale_beats move to the next half-load at the edge that
  // takes the last beat of the current one into its bank.
  assign offer_size_left = offer_open ? offer_tiles_left : tile_count;

  gemv_top_half_size u_offer_size (
    .clk            (clk),
    .tiles_per_half (tiles_per_half),
    .groups         (groups),
    .tiles_left     (offer_size_left),
    .tiles          (),
    .tiles_after    (offer_next_left),
    .weight_beats   (offer_next_weight),
    .scale_beats    (offer_next_scale),
    .all_beats      (offer_next_beats)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      offer_open <= 1'b0;
      offer_beats_left <= '0;
      offer_tiles_left <= '0;
      weight_beats <= '0;
      scale_beats <= '0;
    end else if (fill_open) begin
      offer_open <= 1'b1;
      offer_beats_left <= offer_next_beats;
      offer_tiles_left <= offer_next_left;
      weight_beats <= offer_next_weight;
      scale_beats <= offer_next_scale;
    end else if (offer) begin
      if (offer_beats_left != 10'd1) begin
        offer_beats_left <= offer_beats_left - 10'd1;
      end else if (offer_tiles_left == 17'd0) begin
        offer_open <= 1'b0;
      end else begin
        offer_beats_left <= offer_next_beats;
        offer_tiles_left <= offer_next_left;
        weight_beats <= offer_next_weight;
        scale_beats <= offer_next_scale;
      end
    end
  end

  // FILL TO READ
  // The sequencer checks its first read of a half-load against the time at
  // which the half-load's last beat of each kind reached its bank.
  assign last_offer = offer && offer_beats_left == 10'd1;
  assign weight_distance = (offer && !bus_scale) ? 6'd0 : weight_age;
  assign scale_distance = (offer && bus_scale) ? 6'd0 : scale_age;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      weight_age <= '1;
      scale_age <= '1;
      last_taken <= 1'b0;
    end else begin
      last_taken <= take && beats_now == 10'd1;
      if (offer && !bus_scale) begin
        weight_age <= 6'd1;
      end else if (weight_age != 6'h3F) begin
        weight_age <= weight_age + 6'd1;
      end
      if (offer && bus_scale) begin
        scale_age <= 6'd1;
      end else if (scale_age != 6'h3F) begin
        scale_age <= scale_age + 6'd1;
      end
    end
  end

  // CHECKS
  // An offered beat is always taken, and the last beat of a half-load reaches
  // its bank in the cycle after its take.
  bit checks_armed = 1'b0;                 // set by the first reset
  always_ff @(posedge clk) checks_armed <= checks_armed || !reset_n;

  always_ff @(posedge clk) begin
    if (checks_armed && reset_n) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (bank_valid[bank]) begin
          assert (bus_scale ? bank_scale_ready[bank] : bank_weight_ready[bank]);
        end
      end
      if (last_offer) begin
        assert (last_taken);
      end
    end
  end

endmodule
