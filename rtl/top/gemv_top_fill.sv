// Weight fill router: port skid register, north bus and per-bank valid.
module gemv_top_fill (
  input  logic           clk,
  input  logic           reset_n,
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

  logic         ready_q;
  logic         take;
  logic         bus_valid;
  logic [1:0]   bus_bank;
  logic         skid_valid;
  logic [1:0]   skid_bank;
  logic         skid_scale;
  logic [6:0]   skid_addr;
  logic [511:0] skid_data;
  logic         offer;
  logic         bus_free;
  logic         skid_valid_next;
  logic         port_open;
  logic         port_open_next;
  logic [9:0]   port_beats_left;
  logic [16:0]  port_tiles_left;
  logic [16:0]  port_size_left;
  logic [16:0]  port_next_left;
  logic [9:0]   port_next_beats;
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

  // PORT
  assign fill_ready = ready_q && port_enable;
  assign take = fill_valid && fill_ready;

  assign port_size_left = fill_open ? tile_count : port_tiles_left;

  gemv_top_half_size u_port_size (
    .tiles_per_half (tiles_per_half),
    .groups         (groups),
    .tiles_left     (port_size_left),
    .tiles          (),
    .tiles_after    (port_next_left),
    .weight_beats   (),
    .scale_beats    (),
    .all_beats      (port_next_beats)
  );

  assign port_open_next = fill_open || (port_open && !(take && port_beats_left == 10'd1 && port_tiles_left == 17'd0));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_open <= 1'b0;
      port_beats_left <= '0;
      port_tiles_left <= '0;
    end else begin
      port_open <= port_open_next;
      if (fill_open) begin
        port_beats_left <= port_next_beats;
        port_tiles_left <= port_next_left;
      end else if (take) begin
        if (port_beats_left != 10'd1) begin
          port_beats_left <= port_beats_left - 10'd1;
        end else if (port_tiles_left != 17'd0) begin
          port_beats_left <= port_next_beats;
          port_tiles_left <= port_next_left;
        end
      end
    end
  end

  // SKID AND BUS REGISTERS
  // The bus register drives all four banks. A beat waits in it until its
  // bank can take it, and the skid register keeps fill_ready registered.
  assign bus_free = !bus_valid || offer;
  assign skid_valid_next = bus_free ? (skid_valid && take) : (skid_valid || take);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      bus_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_q <= port_open_next && (last_next ? (!take && straight) : !skid_valid_next);
      if (bus_free) begin
        bus_valid <= skid_valid || take;
      end
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (bus_free) begin
      bus_bank <= skid_valid ? skid_bank : fill_bank;
      bus_scale <= skid_valid ? skid_scale : fill_scale;
      bus_addr <= skid_valid ? skid_addr : fill_addr;
      bus_data <= skid_valid ? skid_data : fill_data;
    end
    if (!skid_valid || bus_free) begin
      skid_bank <= fill_bank;
      skid_scale <= fill_scale;
      skid_addr <= fill_addr;
      skid_data <= fill_data;
    end
  end

  // BANK HANDSHAKE
  // The banks' readies come back through a register, so a beat is offered
  // only when the ready of the cycle before was high and no beat of that kind
  // went to that bank in it. The bank then takes it in this cycle for sure.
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
      for (int bank = 0; bank < 4; bank++) begin
        if (bank_valid[bank]) begin
          assert (bus_scale ? bank_scale_ready[bank] : bank_weight_ready[bank]);
        end
      end
    end
  end

  assign bank_ready = bus_scale ? (scale_ready_q[bus_bank] && !scale_offered[bus_bank])
                                : (weight_ready_q[bus_bank] && !weight_offered[bus_bank]);
  assign offer = bus_valid && bank_ready;

  always_comb begin
    bank_valid = '0;
    bank_valid[bus_bank] = offer;
  end

  // LAST BEAT OF A HALF-LOAD
  // The last beat of a half-load is taken only when it can go straight to its
  // bank, so that the half-load completes at a fixed time after its take.
  // fill_ready drops for it and rises once the beat on the pins, the router
  // and its bank are all clear. This costs one cycle per half-load.
  assign last_next = !fill_open && port_open_next && (take ? port_beats_left == 10'd2 : port_beats_left == 10'd1);

  assign pin_ready = fill_scale ? (scale_ready_q[fill_bank] && !scale_offered[fill_bank])
                                : (weight_ready_q[fill_bank] && !weight_offered[fill_bank]);
  assign straight = fill_valid && !skid_valid && (!bus_valid || offer) && pin_ready
                 && !(offer && bus_bank == fill_bank && bus_scale == fill_scale);

  // HALF-LOAD SIZE AT THE BANKS
  // weight_beats and scale_beats move to the next half-load at the edge that
  // takes the last beat of the current one into its bank.
  assign offer_size_left = fill_open ? tile_count : offer_tiles_left;

  gemv_top_half_size u_offer_size (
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
      offer_beats_left <= '0;
      offer_tiles_left <= '0;
      weight_beats <= '0;
      scale_beats <= '0;
    end else if (fill_open) begin
      offer_beats_left <= offer_next_beats;
      offer_tiles_left <= offer_next_left;
      weight_beats <= offer_next_weight;
      scale_beats <= offer_next_scale;
    end else if (offer) begin
      if (offer_beats_left != 10'd1) begin
        offer_beats_left <= offer_beats_left - 10'd1;
      end else if (offer_tiles_left != 17'd0) begin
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
      if (last_offer) begin
        assert (last_taken);
      end
      last_taken <= take && port_beats_left == 10'd1;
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

endmodule
