// Single-port 256x64 SRAM behind the project's wrapper.
module gemv_sram_256x64 (
  input  logic        clk,
  input  logic        ce,     // access this cycle
  input  logic        we,     // write when ce is high
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata   // valid the cycle after a read
);

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
