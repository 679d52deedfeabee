`timescale 1ns/1ps

module four_state_tb;

  // RESET LENGTHS AND RUN
  localparam int CORE_RESET_CLK = 40;
  localparam int CORE_RESET_PCLK = 5;
  localparam int APB_RESET_PCLK = 5;
  localparam int APB_RESET_CLK = 8;
  localparam int RUN_CYCLES = 400;              // clk cycles judged after both releases
  localparam int READ_AFTER_PCLK = 12;          // pclk cycles from the presetn release to the read
  localparam int READY_WAIT_PCLK = 20;
  localparam logic [7:0] A_ID = 8'h14;
  localparam logic [31:0] ID_VALUE = 32'h47454D56;
  localparam int REPORT_LIMIT = 20;

  // The lengths can be shortened from the command line to show a failure.
  int core_reset_clk = CORE_RESET_CLK;
  int core_reset_pclk = CORE_RESET_PCLK;
  int apb_reset_pclk = APB_RESET_PCLK;
  int apb_reset_clk = APB_RESET_CLK;

  // DESIGN
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         fill_valid = 1'b0;
  logic [1:0]   fill_bank = '0;
  logic         fill_scale = 1'b0;
  logic [6:0]   fill_addr = '0;
  logic [511:0] fill_data = '0;
  logic         act_tvalid = 1'b0;
  logic [63:0]  act_tdata = '0;
  logic         act_tlast = 1'b0;
  logic [31:0]  act_tuser = '0;
  logic         res_tready = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [7:0]   apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  wire          fill_ready;
  wire          act_tready;
  wire          res_tvalid;
  wire  [31:0]  res_tdata;
  wire          res_tlast;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          irq;
  wire  [8:0]   scan_out;

  gemv_top dut (.*);

  always #0.4444 clk = ~clk;

  initial begin
    #1.3;
    forever #2.5 pclk = ~pclk;
  end

  // EDGE COUNTS
  int clk_edges = 0;
  int pclk_edges = 0;
  always @(posedge clk) clk_edges <= clk_edges + 1;
  always @(posedge pclk) pclk_edges <= pclk_edges + 1;

  // RESETS
  // Both resets are low from time 0 and each is released between edges of
  // its own clock once both of its minimum lengths have passed.
  logic released = 1'b0;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("core_reset_clk=%d", core_reset_clk));
    void'($value$plusargs("core_reset_pclk=%d", core_reset_pclk));
    void'($value$plusargs("apb_reset_pclk=%d", apb_reset_pclk));
    void'($value$plusargs("apb_reset_clk=%d", apb_reset_clk));
    $display("four_state: rst_n for %0d clk and %0d pclk edges, presetn for %0d pclk and %0d clk edges",
             core_reset_clk, core_reset_pclk, apb_reset_pclk, apb_reset_clk);
  end

  initial begin
    wait (clk_edges >= core_reset_clk && pclk_edges >= core_reset_pclk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    wait (pclk_edges >= apb_reset_pclk && clk_edges >= apb_reset_clk);
    @(negedge pclk);
    presetn = 1'b1;
  end

  initial begin
    wait (rst_n && presetn);
    released = 1'b1;
  end

  // UNKNOWN CONTROL OUTPUTS
  int errors = 0;

  task automatic judge(string edge_name);
    logic [16:0] control;
    control = {fill_ready, act_tready, res_tvalid, res_tlast, apb_pready, apb_pslverr, irq, scan_out};
    if ((^control) === 1'bx) begin
      errors++;
      if (errors <= REPORT_LIMIT) begin
        $display("four_state: %0t, %s edge: fill_ready %b act_tready %b res_tvalid %b res_tlast %b apb_pready %b apb_pslverr %b irq %b scan_out %b",
                 $realtime, edge_name, fill_ready, act_tready, res_tvalid, res_tlast, apb_pready, apb_pslverr,
                 irq, scan_out);
      end
    end
  endtask

  always @(negedge clk) begin
    if (released) judge("clk");
  end

  always @(negedge pclk) begin
    if (released) judge("pclk");
  end

  // APB READ
  logic [31:0] read_data;
  int waits;

  initial begin
    wait (presetn);
    repeat (READ_AFTER_PCLK) @(posedge pclk);
    apb_psel <= 1'b1;
    apb_paddr <= A_ID;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && waits < READY_WAIT_PCLK) begin
      waits++;
      @(posedge pclk);
    end
    read_data = apb_prdata;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    if (apb_pready !== 1'b1) begin
      errors++;
      $display("four_state: the read of ID got no pready in %0d pclk cycles", READY_WAIT_PCLK);
    end else if (read_data !== ID_VALUE) begin
      errors++;
      $display("four_state: ID read as %h, expected %h", read_data, ID_VALUE);
    end else begin
      $display("four_state: ID read as %h after %0d wait states", read_data, waits);
    end
  end

  // END OF RUN
  initial begin
    wait (released);
    repeat (RUN_CYCLES) @(posedge clk);
    if (errors == 0) begin
      $display("four_state: PASS, no control output unknown in %0d clk cycles after the resets", RUN_CYCLES);
      $finish;
    end
    $display("four_state: FAIL, %0d samples with an unknown control output or a failed read", errors);
    $fatal(1);
  end

endmodule
