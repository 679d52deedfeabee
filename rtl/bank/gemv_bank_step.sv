// Step input registers, weight read enables and the word control pipeline.
module gemv_bank_step (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       step_valid,
  input  logic       step_half,
  input  logic [7:0] step_addr,
  input  logic [7:0] step_saddr,
  input  logic       step_group_last,
  input  logic       step_tile_last,
  input  logic       step_release,
  output logic [1:0] weight_read,
  output logic [7:0] weight_read_addr,
  output logic       read_valid,        // a word was read at the last edge
  output logic       read_half,
  output logic       group_end,         // that word ends a group
  output logic [7:0] group_saddr,
  output logic       group_tile_last,
  output logic       group_release,
  output logic       word_valid,
  output logic       word_group_last
);

  logic       step_valid_q;
  logic       step_half_q;
  logic [7:0] step_addr_q;
  logic [7:0] step_saddr_q;
  logic       step_group_last_q;
  logic       step_tile_last_q;
  logic       step_release_q;

  logic       read_group_last;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid_q <= 1'b0;
    end else begin
      step_valid_q <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    step_half_q <= step_half;
    step_addr_q <= step_addr;
    step_saddr_q <= step_saddr;
    step_group_last_q <= step_group_last;
    step_tile_last_q <= step_tile_last;
    step_release_q <= step_release;
  end

  // WEIGHT READ
  assign weight_read = {step_valid_q & step_half_q, step_valid_q & ~step_half_q};
  assign weight_read_addr = step_addr_q;

  // WORD PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      read_valid <= step_valid_q;
      word_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_half <= step_half_q;
    read_group_last <= step_group_last_q;
    group_saddr <= step_saddr_q;
    group_tile_last <= step_tile_last_q;
    group_release <= step_release_q;
    word_group_last <= read_group_last;
  end

  assign group_end = read_valid & read_group_last;

endmodule
