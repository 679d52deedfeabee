// Step sequencer over half-loads, tokens, tiles and words, with result credits.
module gemv_top_sequencer (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            projection_begin,
  input  logic [4:0]      groups,
  input  logic [6:0]      tile_words_last,
  input  logic [5:0]      tiles_per_half,
  input  logic [16:0]     tile_count,
  input  logic            two_tokens,
  input  logic            act_loaded,
  input  logic [3:0][1:0] bank_full,          // status_full of every bank
  input  logic            credit_return,      // a beat left the result FIFO
  input  logic            fill_last_offer,    // last beat of a half-load at its bank
  input  logic [5:0]      fill_weight_distance,
  input  logic [5:0]      fill_scale_distance,
  output logic            issue_valid,
  output logic            issue_half,
  output logic [7:0]      issue_addr,
  output logic            issue_group_last,
  output logic            issue_tile_last,
  output logic            issue_release,
  output logic            issue_begin,
  output logic [7:0]      issue_act_addr,
  output logic            tag_push,
  output logic            tag_token,
  output logic            tag_last
);

  // Edges from the take of a half-load's last beat to its first weight read,
  // when the engine waits for it. The read comes five edges after the issue
  // register: three transport registers, the bank's input register and the
  // SRAM clock.
  localparam int FILL_TO_READ_W = 10;
  localparam int FILL_TO_READ_S = 24;
  localparam logic [5:0] RESULT_CREDITS = 6'd32;

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    PASS
  } state_t;

  state_t          state;
  logic [3:0][1:0] bank_full_q;
  logic [1:0]      all_full;
  logic            half;
  logic            token;
  logic [4:0]      tile;
  logic [6:0]      word;
  logic [7:0]      addr;
  logic [5:0]      tiles_in_half;
  logic [16:0]     tiles_left;
  logic [5:0]      credits;
  logic [16:0]     size_tiles_left;
  logic [5:0]      next_tiles;
  logic [16:0]     next_tiles_left;
  logic            tile_start;
  logic            credits_ok;
  logic            issue;
  logic            last_word;
  logic            last_tile;
  logic            last_token;
  logic            final_half;
  logic            half_end;
  logic            waiting_for_half;
  logic signed [7:0] weight_due;
  logic signed [7:0] scale_due;
  logic signed [7:0] read_due;
  logic            check_armed;
  logic            half_start;
  logic            status_wait;

  // HALF-LOAD SIZE
  // The tiles of the next half-load follow a cycle after the tiles left, and
  // the sequencer needs them only at the end of a half-load or at the start.
  assign size_tiles_left = (state == IDLE) ? tile_count : tiles_left;

  gemv_top_half_size u_size (
    .clk            (clk),
    .tiles_per_half (tiles_per_half),
    .groups         (groups),
    .tiles_left     (size_tiles_left),
    .tiles          (next_tiles),
    .tiles_after    (next_tiles_left),
    .weight_beats   (),
    .scale_beats    (),
    .all_beats      ()
  );

  // ISSUE DECISION
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_full_q <= '0;
    end else begin
      bank_full_q <= bank_full;
    end
  end

  assign all_full[0] = bank_full_q[0][0] && bank_full_q[1][0] && bank_full_q[2][0] && bank_full_q[3][0];
  assign all_full[1] = bank_full_q[0][1] && bank_full_q[1][1] && bank_full_q[2][1] && bank_full_q[3][1];

  assign tile_start = word == 7'd0;
  assign credits_ok = credits >= 6'd4;
  assign issue = state == PASS && (!tile_start || (all_full[half] && credits_ok));

  assign last_word = word == tile_words_last;
  assign last_tile = 6'(tile) == tiles_in_half - 6'd1;
  assign last_token = token == two_tokens;
  assign final_half = tiles_left == 17'd0;
  assign half_end = last_word && last_tile && last_token;

  // POSITION
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      half <= 1'b0;
      token <= 1'b0;
      tile <= '0;
      word <= '0;
      addr <= '0;
      tiles_in_half <= '0;
      tiles_left <= '0;
    end else if (projection_begin) begin
      state <= LOAD;
      half <= 1'b0;
      token <= 1'b0;
      tile <= '0;
      word <= '0;
      addr <= '0;
      tiles_in_half <= next_tiles;
      tiles_left <= next_tiles_left;
    end else if (state == LOAD) begin
      if (act_loaded) begin
        state <= PASS;
      end
    end else if (issue) begin
      if (!last_word) begin
        word <= word + 7'd1;
        addr <= addr + 8'd1;
      end else begin
        word <= '0;
        if (!last_tile) begin
          tile <= tile + 5'd1;
          addr <= addr + 8'd1;
        end else begin
          tile <= '0;
          addr <= '0;
          if (!last_token) begin
            token <= 1'b1;
          end else begin
            token <= 1'b0;
            if (final_half) begin
              state <= IDLE;
            end else begin
              half <= !half;
              tiles_in_half <= next_tiles;
              tiles_left <= next_tiles_left;
            end
          end
        end
      end
    end
  end

  // CREDITS
  // Four result beats are reserved when a tile's first step issues.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= RESULT_CREDITS;
    end else begin
      credits <= credits - ((issue && tile_start) ? 6'd4 : 6'd0) + (credit_return ? 6'd1 : 6'd0);
    end
  end

  // ISSUE REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
      issue_release <= 1'b0;
      issue_begin <= 1'b0;
    end else begin
      issue_valid <= issue;
      issue_release <= issue && half_end;
      issue_begin <= projection_begin;
    end
  end

  always_ff @(posedge clk) begin
    issue_half <= half;
    issue_addr <= addr;
    issue_group_last <= word[2:0] == 3'd7;
    issue_tile_last <= last_word;
    issue_act_addr <= {token, word};
  end

  assign tag_push = issue && tile_start;
  assign tag_token = token;
  assign tag_last = last_tile && last_token && final_half;

  // FILL TO READ CHECK
  // A half-load completes a fixed time after the last beat of each kind
  // reached its bank. read_due counts the edges still to come before the
  // first read, which is checked when the issue waited for status_full.
  assign half_start = tile_start && tile == 5'd0 && !token;
  assign waiting_for_half = state == PASS && half_start && !all_full[half];
  assign weight_due = 8'(FILL_TO_READ_W) - 8'(fill_weight_distance);
  assign scale_due = 8'(FILL_TO_READ_S) - 8'(fill_scale_distance);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_due <= '0;
      check_armed <= 1'b0;
      status_wait <= 1'b0;
    end else begin
      status_wait <= waiting_for_half;
      if (fill_last_offer) begin
        read_due <= ((weight_due > scale_due) ? weight_due : scale_due) - 8'sd1;
        check_armed <= 1'b1;
      end else begin
        read_due <= read_due - 8'sd1;
        if (issue && half_start) begin
          check_armed <= 1'b0;
        end
      end
    end
  end

  // CHECKS
  bit checks_armed = 1'b0;                 // set by the first reset
  always_ff @(posedge clk) checks_armed <= checks_armed || !reset_n;

  always_ff @(posedge clk) begin
    if (checks_armed && reset_n) begin
      assert (credits <= RESULT_CREDITS);
      if (check_armed && status_wait && issue && half_start) begin
        assert (read_due == 8'sd6);
      end
    end
  end

endmodule
