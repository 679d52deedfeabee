// Result FIFO, transport to the west column and the res_ output register.
module gemv_top_result (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        port_enable,        // core reset synchronizer output
  input  logic        beat_valid,
  input  logic [31:0] beat_data,
  input  logic        beat_last,
  output logic        credit_return,
  output logic        projection_end,
  output logic        res_tvalid,
  input  logic        res_tready,
  output logic [31:0] res_tdata,
  output logic        res_tlast
);

  // Entries of the west buffer, counting the output register. The credit
  // loop is five cycles long and beats come at most every other cycle.
  localparam logic [2:0] WEST_CREDITS = 3'd4;

  logic [32:0] head;
  logic        empty;
  logic        pop;
  logic [2:0]  west_credits;
  logic        transport_valid;
  logic [32:0] transport;
  logic        credit_west;
  logic        credit_home;
  logic [32:0] west_head;
  logic        west_empty;
  logic        west_push;
  logic        west_pop;
  logic        out_valid;
  logic        out_last;
  logic [31:0] out_data;
  logic        consume;
  logic        out_load;

  // RESULT FIFO
  gemv_top_fifo #(
    .WIDTH      (33),
    .DEPTH_LOG2 (5),
    .GATED      (1'b1)
  ) u_fifo (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (beat_valid),
    .push_data ({beat_last, beat_data}),
    .pop       (pop),
    .head      (head),
    .empty     (empty),
    .full      ()
  );

  assign pop = !empty && west_credits != 3'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      west_credits <= WEST_CREDITS;
      transport_valid <= 1'b0;
      credit_return <= 1'b0;
      credit_home <= 1'b0;
    end else begin
      west_credits <= west_credits - 3'(pop) + 3'(credit_home);
      transport_valid <= pop;
      credit_return <= pop;
      credit_home <= credit_west;
    end
  end

  bit checks_armed = 1'b0;                 // set by the first reset
  always_ff @(posedge clk) checks_armed <= checks_armed || !reset_n;

  always_ff @(posedge clk) begin
    if (checks_armed && reset_n) begin
      assert (west_credits <= WEST_CREDITS);
    end
  end

  always_ff @(posedge clk) begin
    transport <= head;
  end

  // WEST BUFFER
  assign res_tvalid = out_valid && port_enable;
  assign res_tdata = out_data & {32{port_enable}};
  assign res_tlast = out_last && port_enable;

  assign consume = res_tvalid && res_tready;
  assign out_load = !out_valid || consume;
  assign west_pop = out_load && !west_empty;
  assign west_push = transport_valid && !(out_load && west_empty);

  gemv_top_fifo #(
    .WIDTH      (33),
    .DEPTH_LOG2 (2)
  ) u_west (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (west_push),
    .push_data (transport),
    .pop       (west_pop),
    .head      (west_head),
    .empty     (west_empty),
    .full      ()
  );

  // res_tdata and res_tlast are held at 0 while res_tvalid is low.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_data <= '0;
      credit_west <= 1'b0;
      projection_end <= 1'b0;
    end else begin
      credit_west <= consume;
      projection_end <= consume && out_last;
      if (out_load) begin
        if (!west_empty) begin
          out_valid <= 1'b1;
          out_last <= west_head[32];
          out_data <= west_head[31:0];
        end else if (transport_valid) begin
          out_valid <= 1'b1;
          out_last <= transport[32];
          out_data <= transport[31:0];
        end else begin
          out_valid <= 1'b0;
          out_last <= 1'b0;
          out_data <= '0;
        end
      end
    end
  end

endmodule
