// Activation buffer: stream intake, four SRAMs and transport to the banks.
module gemv_top_act (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            port_enable,       // core reset synchronizer output
  input  logic            projection_begin,
  input  logic [6:0]      tile_words_last,
  input  logic            two_tokens,
  input  logic            act_tvalid,
  output logic            act_tready,
  input  logic [63:0]     act_tdata,
  input  logic            act_tlast,
  input  logic [31:0]     act_tuser,
  output logic            loaded,
  output logic [1:0][31:0] token_scale,
  input  logic            read_valid,
  input  logic [7:0]      read_addr,
  output logic [3:0][63:0] bank_act
);

  logic            ready_q;
  logic            take;
  logic [6:0]      word;
  logic [1:0]      quarter;
  logic            token;
  logic            last_beat;
  logic            write_valid;
  logic            write_last;
  logic [1:0]      write_quarter;
  logic [7:0]      write_addr;
  logic [63:0]     write_data;
  logic            read_valid_q;
  logic [7:0]      read_addr_q;
  logic [3:0]      sram_ce;
  logic [3:0]      sram_we;
  logic [7:0]      sram_addr;
  logic [3:0][63:0] sram_rdata;
  logic [3:0][63:0] act_read;

  // INTAKE
  // Beat w of token t goes to SRAM w / (K/32) at t x 128 + w mod (K/32).
  assign act_tready = ready_q && port_enable;
  assign take = act_tvalid && act_tready;
  assign last_beat = word == tile_words_last && quarter == 2'd3 && token == two_tokens;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      word <= '0;
      quarter <= '0;
      token <= 1'b0;
      write_valid <= 1'b0;
      write_last <= 1'b0;
      loaded <= 1'b0;
    end else begin
      write_valid <= take;
      write_last <= take && last_beat;
      if (projection_begin) begin
        ready_q <= 1'b1;
        word <= '0;
        quarter <= '0;
        token <= 1'b0;
        loaded <= 1'b0;
      end else begin
        if (take) begin
          if (last_beat) begin
            ready_q <= 1'b0;
          end
          if (word != tile_words_last) begin
            word <= word + 7'd1;
          end else begin
            word <= '0;
            quarter <= quarter + 2'd1;
            if (quarter == 2'd3) begin
              token <= 1'b1;
            end
          end
        end
        if (write_last) begin
          loaded <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      write_quarter <= quarter;
      write_addr <= {token, word};
      write_data <= act_tdata;
      if (act_tlast) begin
        token_scale[token] <= act_tuser;
      end
    end
  end

  // SRAMS
  // Loads and passes never overlap, the sequencer starts reading only after
  // the last write.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= read_valid;
    end
  end

  bit checks_armed = 1'b0;                 // set by the first reset
  always_ff @(posedge clk) checks_armed <= checks_armed || !reset_n;

  always_ff @(posedge clk) begin
    if (checks_armed && reset_n) begin
      assert (!(read_valid_q && write_valid));
    end
  end

  always_ff @(posedge clk) begin
    read_addr_q <= read_addr;
  end

  assign sram_addr = write_valid ? write_addr : read_addr_q;

  for (genvar index = 0; index < 4; index++) begin : g_sram
    assign sram_we[index] = write_valid && write_quarter == 2'(index);
    assign sram_ce[index] = sram_we[index] || read_valid_q;

    gemv_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (sram_ce[index]),
      .we    (sram_we[index]),
      .addr  (sram_addr),
      .wdata (write_data),
      .rdata (sram_rdata[index])
    );
  end

  // TRANSPORT
  // One register beside the SRAMs and one at each bank.
  always_ff @(posedge clk) begin
    act_read <= sram_rdata;
    bank_act <= act_read;
  end

endmodule
