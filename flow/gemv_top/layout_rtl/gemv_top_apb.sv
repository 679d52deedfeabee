// The APB block that the base top's layout was built from, before the START wait.
module gemv_top_apb (
  input  logic        pclk,
  input  logic        reset_n,            // pclk reset synchronizer output
  input  logic        core_reset_n,       // clk domain, synchronized here
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [7:0]  paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        irq,
  output logic        start_request,
  output logic [3:0]  start_kblk,         // held from the START write on
  output logic [15:0] start_ntile,
  output logic        start_two,
  input  logic        core_acknowledge,   // clk domain, synchronized here
  input  logic        core_busy           // clk domain, synchronized here
);

  localparam logic [31:0] ID_VALUE = 32'h4745_4D56;

  logic        ready_q;
  logic        core_reset_seen_n;
  logic        acknowledge;
  logic        busy_seen;
  logic        irq_enable;
  logic [3:0]  kblk;
  logic [15:0] ntile;
  logic        two;
  logic        done;
  logic        start_pending;
  logic        busy;
  logic        read_pending;
  logic        write_access;
  logic [5:0]  index;
  logic        start_write;
  logic        done_set;
  logic        done_next;
  logic        irq_enable_next;
  logic [31:0] read_value;

  // SYNCHRONIZERS
  // None of them is reset by presetn, so that BUSY is true from the first
  // cycle after presetn even while the core still runs.
  gemv_level_sync u_core_reset_sync (
    .clk (pclk),
    .d   (core_reset_n),
    .q   (core_reset_seen_n)
  );

  gemv_level_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (core_acknowledge),
    .q   (acknowledge)
  );

  gemv_level_sync u_busy_sync (
    .clk (pclk),
    .d   (core_busy),
    .q   (busy_seen)
  );

  // DECODE
  // pready rises a cycle after the reset synchronizer, so that read data is
  // registered before the first access that completes.
  assign pready = ready_q && reset_n;
  assign index = paddr[7:2];
  assign read_pending = psel && !pwrite && !(penable && pready);
  assign write_access = psel && penable && pwrite && pready;

  // The core's busy level is masked while the acknowledge is high, because
  // the two synchronizers may resolve the end of a projection a cycle apart.
  assign busy = start_pending || start_request || (busy_seen && !acknowledge);

  assign start_write = write_access && index == 6'd0 && pwdata[0] && !busy && core_reset_seen_n;
  assign done_set = start_request && acknowledge && core_reset_seen_n;

  always_comb begin
    done_next = done;
    if (write_access && index == 6'd1 && pwdata[1]) begin
      done_next = 1'b0;
    end
    if (done_set) begin
      done_next = 1'b1;
    end
  end

  assign irq_enable_next = (write_access && index == 6'd0) ? pwdata[1] : irq_enable;

  always_comb begin
    case (index)
      6'd0:    read_value = {30'd0, irq_enable, 1'b0};
      6'd1:    read_value = {30'd0, done, busy};
      6'd2:    read_value = {28'd0, kblk};
      6'd3:    read_value = {16'd0, ntile};
      6'd4:    read_value = {31'd0, two};
      6'd5:    read_value = ID_VALUE;
      default: read_value = 32'd0;
    endcase
  end

  // REGISTERS
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      irq_enable <= 1'b0;
      kblk <= '0;
      ntile <= '0;
      two <= 1'b0;
      done <= 1'b0;
      irq <= 1'b0;
      prdata <= '0;
    end else begin
      ready_q <= 1'b1;
      irq_enable <= irq_enable_next;
      if (write_access && !busy) begin
        if (index == 6'd2) begin
          kblk <= pwdata[3:0];
        end
        if (index == 6'd3) begin
          ntile <= pwdata[15:0];
        end
        if (index == 6'd4) begin
          two <= pwdata[0];
        end
      end
      done <= done_next;
      irq <= done_next && irq_enable_next;
      prdata <= read_pending ? read_value : 32'd0;
    end
  end

  // HANDSHAKE
  // The request rises only while the acknowledge is low, so a START that
  // follows DONE closely waits in start_pending.
  always_ff @(posedge pclk) begin
    if (!reset_n || !core_reset_seen_n) begin
      start_pending <= 1'b0;
      start_request <= 1'b0;
    end else begin
      if (start_write) begin
        start_pending <= 1'b1;
      end else if (!acknowledge) begin
        start_pending <= 1'b0;
      end
      if (start_pending && !acknowledge) begin
        start_request <= 1'b1;
      end else if (acknowledge) begin
        start_request <= 1'b0;
      end
    end
  end

  // The copy for the core keeps its value through presetn, so a start that
  // is still crossing never sees the configuration change under it.
  always_ff @(posedge pclk) begin
    if (start_write) begin
      start_kblk <= kblk;
      start_ntile <= ntile;
      start_two <= two;
    end
  end

endmodule
