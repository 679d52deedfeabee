// Flip-flop FIFO whose head is read without a register.
module gemv_top_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic             clk,
  input  logic             reset_n,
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
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer[DEPTH_LOG2-1:0]] <= push_data;
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      assert (!(push && full));
      assert (!(pop && empty));
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  assign head = entry[read_pointer[DEPTH_LOG2-1:0]];
  assign empty = write_pointer == read_pointer;
  assign full = (write_pointer[DEPTH_LOG2] != read_pointer[DEPTH_LOG2])
             && (write_pointer[DEPTH_LOG2-1:0] == read_pointer[DEPTH_LOG2-1:0]);

endmodule
