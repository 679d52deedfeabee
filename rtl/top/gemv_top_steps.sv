// Step transport from the sequencer to the four bank inputs.
module gemv_top_steps (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            issue_valid,
  input  logic            issue_half,
  input  logic [7:0]      issue_addr,
  input  logic            issue_group_last,
  input  logic            issue_tile_last,
  input  logic            issue_release,
  input  logic            issue_begin,
  output logic [3:0]      step_valid,
  output logic [3:0]      step_half,
  output logic [3:0][7:0] step_addr,
  output logic [3:0]      step_group_last,
  output logic [3:0]      step_tile_last,
  output logic [3:0]      step_release,
  output logic [3:0]      step_begin
);

  // Three stages put a step at the bank one cycle ahead of its activation
  // word, which passes the address register, the SRAM, the register beside
  // the SRAMs and the register at the bank.
  logic       middle_valid;
  logic       middle_half;
  logic [7:0] middle_addr;
  logic       middle_group_last;
  logic       middle_tile_last;
  logic       middle_release;
  logic       middle_begin;
  logic       far_valid;
  logic       far_half;
  logic [7:0] far_addr;
  logic       far_group_last;
  logic       far_tile_last;
  logic       far_release;
  logic       far_begin;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      middle_valid <= 1'b0;
      middle_release <= 1'b0;
      middle_begin <= 1'b0;
      far_valid <= 1'b0;
      far_release <= 1'b0;
      far_begin <= 1'b0;
      step_valid <= '0;
      step_release <= '0;
      step_begin <= '0;
    end else begin
      middle_valid <= issue_valid;
      middle_release <= issue_release;
      middle_begin <= issue_begin;
      far_valid <= middle_valid;
      far_release <= middle_release;
      far_begin <= middle_begin;
      step_valid <= {4{far_valid}};
      step_release <= {4{far_release}};
      step_begin <= {4{far_begin}};
    end
  end

  // ADDRESSES
  always_ff @(posedge clk) begin
    middle_half <= issue_half;
    middle_addr <= issue_addr;
    middle_group_last <= issue_group_last;
    middle_tile_last <= issue_tile_last;
    far_half <= middle_half;
    far_addr <= middle_addr;
    far_group_last <= middle_group_last;
    far_tile_last <= middle_tile_last;
    step_half <= {4{far_half}};
    step_addr <= {4{far_addr}};
    step_group_last <= {4{far_group_last}};
    step_tile_last <= {4{far_tile_last}};
  end

endmodule
