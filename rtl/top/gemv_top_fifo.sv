// Flip-flop FIFO whose head is read without a register.
module gemv_top_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 3,
  parameter bit GATED = 1'b0          // one clock gate per entry instead of load enables
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0]    entry [DEPTH];
  logic [DEPTH_LOG2:0] write_pointer;
  logic [DEPTH_LOG2:0] read_pointer;

  // STORAGE
  if (GATED) begin : g_gated
    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
      logic             entry_clk;
      logic [WIDTH-1:0] stored;

      gemv_clock_gate u_gate (
        .clk       (clk),
        .enable    (push && write_pointer[DEPTH_LOG2-1:0] == DEPTH_LOG2'(index)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= push_data;
      end

      assign entry[index] = stored;
    end
  end else begin : g_enabled
    logic [WIDTH-1:0] stored [DEPTH];

    always_ff @(posedge clk) begin
      if (push) begin
        stored[write_pointer[DEPTH_LOG2-1:0]] <= push_data;
      end
    end

    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
      assign entry[index] = stored[index];
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // CHECKS
  bit checks_armed = 1'b0;                 // set by the first reset
  always_ff @(posedge clk) checks_armed <= checks_armed || !reset_n;

  always_ff @(posedge clk) begin
    if (checks_armed && reset_n) begin
      assert (!(push && full));
      assert (!(pop && empty));
    end
  end

  assign head = entry[read_pointer[DEPTH_LOG2-1:0]];
  assign empty = write_pointer == read_pointer;
  assign full = (write_pointer[DEPTH_LOG2] != read_pointer[DEPTH_LOG2])
             && (write_pointer[DEPTH_LOG2-1:0] == read_pointer[DEPTH_LOG2-1:0]);

endmodule
