`timescale 1ns/1ps

module gemv_tb;

  // OFFSETS AND LIMITS
  localparam int FILL_TO_READ_W = 10;
  localparam int FILL_TO_READ_S = 24;
  localparam int LATENCY_MAX = 23;
  localparam int LATENCY_DESIGN = 21;
  localparam int CORE_RESET_CLK = 40;
  localparam int CORE_RESET_PCLK = 5;
  localparam int APB_RESET_PCLK = 5;
  localparam int APB_RESET_CLK = 8;
  localparam int APB_READY_GRACE = 3;           // pclk edges after presetn release
  localparam int CORE_CROSSING_PCLK = 3;        // pclk edges after rst_n release that a START may still wait
  localparam realtime DONE_WINDOW = 40.0;       // DONE follows the last result beat within 8 pclk cycles
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int START_WAIT_CYCLES = 150;       // a START that was let through shows by then
  localparam int START_KEPT_CYCLES = 3000;      // a START kept through rst_n has taken activations by then
  localparam int JUDGE_AFTER = 3;               // edges before outputs are judged, while reset acts
  localparam realtime PCLK_PERIOD = 5.0;

  localparam int MAX_ACT = 1024;
  localparam int MAX_WEIGHT = 4096;
  localparam int MAX_SCALE = 512;
  localparam int MAX_RESULT = 1024;
  localparam int MAX_HALVES = 64;
  localparam int MAX_PASSES = MAX_RESULT / 4;

  localparam logic [7:0] A_CTRL = 8'h00;
  localparam logic [7:0] A_STATUS = 8'h04;
  localparam logic [7:0] A_KBLK = 8'h08;
  localparam logic [7:0] A_NTILE = 8'h0C;
  localparam logic [7:0] A_TOKENS = 8'h10;
  localparam logic [7:0] A_ID = 8'h14;
  localparam logic [31:0] ID_VALUE = 32'h47454D56;

  // fill orders within a half-load
  localparam int ORDER_SCALE_LAST = 0;          // banks interleaved, a scale beat after every eight weight beats
  localparam int ORDER_SCALE_FIRST = 1;         // banks interleaved, a scale beat before every eight weight beats
  localparam int ORDER_BANK_WEIGHT_FIRST = 2;   // bank by bank, weight beats then scale beats
  localparam int ORDER_BANK_SCALE_FIRST = 3;    // bank by bank, scale beats then weight beats
  localparam int ORDER_RANDOM = 4;

  // result sink modes
  localparam int SINK_READY = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_LONG_STALLS = 2;
  localparam int SINK_SPARSE = 3;
  localparam int SINK_HELD = 4;

  // what the APB side must show
  typedef enum int {
    AP_IDLE,          // BUSY 0, DONE 0
    AP_RUN,           // BUSY 1, DONE 0
    AP_ENDING,        // last result beat out, DONE being set
    AP_DONE,          // BUSY 0, DONE 1
    AP_CORE,          // after presetn alone: BUSY 1, DONE 0
    AP_CORE_ENDING,   // after presetn alone, core finished: BUSY falling, DONE 0
    AP_LOOSE          // a reset crossed a handshake: BUSY and DONE unknown
  } apb_state_t;

  // check groups
  localparam int G_RESULT = 0;
  localparam int G_FILL = 1;
  localparam int G_ACT = 2;
  localparam int G_APB = 3;
  localparam int G_IRQ = 4;
  localparam int G_RESET = 5;
  localparam int G_TIMING = 6;
  localparam int G_BENCH = 7;
  localparam int GROUPS = 8;

  // CLOCKS AND RESETS
  string test;
  int unsigned seed;
  real period_ns;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b1;

  initial begin
    realtime high;
    realtime low;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8888;
    high = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low = period_ns - high;
    forever begin
      #(low) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  initial begin
    realtime phase;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    phase = 0.37 + (seed % 41) * 0.113;
    #(phase);
    forever begin
      #(PCLK_PERIOD / 2.0) pclk = ~pclk;
    end
  end

  // DUT
  logic         fill_valid = 1'b0;
  wire          fill_ready;
  logic [1:0]   fill_bank = '0;
  logic         fill_scale = 1'b0;
  logic [6:0]   fill_addr = '0;
  logic [511:0] fill_data = '0;
  logic         act_tvalid = 1'b0;
  wire          act_tready;
  logic [63:0]  act_tdata = '0;
  logic         act_tlast = 1'b0;
  logic [31:0]  act_tuser = '0;
  wire          res_tvalid;
  logic         res_tready = 1'b0;
  wire [31:0]   res_tdata;
  wire          res_tlast;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [7:0]   apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire [31:0]   apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          irq;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  wire [8:0]    scan_out;

  gemv_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_bank   (fill_bank),
    .fill_scale  (fill_scale),
    .fill_addr   (fill_addr),
    .fill_data   (fill_data),
    .act_tvalid  (act_tvalid),
    .act_tready  (act_tready),
    .act_tdata   (act_tdata),
    .act_tlast   (act_tlast),
    .act_tuser   (act_tuser),
    .res_tvalid  (res_tvalid),
    .res_tready  (res_tready),
    .res_tdata   (res_tdata),
    .res_tlast   (res_tlast),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ERRORS
  int errors [GROUPS] = '{default: 0};
  int checks [GROUPS] = '{default: 0};
  string group_names [GROUPS] = '{"results", "fill port", "activation port", "apb", "irq", "resets",
                                   "timing", "bench"};
  int error_total = 0;

  task automatic fail(int group, string message);
    errors[group]++;
    error_total++;
    if (error_total <= 30) $display("ERROR at %0.1f ns [%s]: %s", $realtime, group_names[group], message);
  endtask

  task automatic finish_run();
    for (int g = 0; g < GROUPS; g++) begin
      $display("CHECK %s: %0d checks, %0d errors", group_names[g], checks[g], errors[g]);
    end
    if (error_total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_total);
    $finish;
  endtask

  // RANDOM NUMBERS
  logic [63:0] script_random = 64'h2545F4914F6CDD1D;
  logic [63:0] port_random = 64'h9E3779B97F4A7C15;

  function automatic logic [63:0] step_random(logic [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic int unsigned pick(int unsigned range);
    script_random = step_random(script_random);
    return range == 0 ? 0 : int'(script_random[47:16] % range);
  endfunction

  function automatic int unsigned port_pick(int unsigned range);
    port_random = step_random(port_random);
    return range == 0 ? 0 : int'(port_random[47:16] % range);
  endfunction

  function automatic logic [31:0] port_word();
    port_random = step_random(port_random);
    return port_random[55:24];
  endfunction

  // CASE DATA
  string case_name;
  logic [31:0]  config_mem [0:6];
  logic [63:0]  act_mem [0:MAX_ACT-1];
  logic [31:0]  stok_mem [0:1];
  logic [511:0] weight_mem [0:MAX_WEIGHT-1];
  logic [511:0] scale_mem [0:MAX_SCALE-1];
  logic [31:0]  result_mem [0:MAX_RESULT-1];

  int k_size = 0;
  int n_size = 0;
  int tokens = 0;
  int halves = 0;
  int act_total = 0;
  int result_total = 0;
  int half_tiles [MAX_HALVES] = '{default: 0};
  int half_wbeats [MAX_HALVES] = '{default: 0};
  int half_sbeats [MAX_HALVES] = '{default: 0};
  int half_wbase [MAX_HALVES] = '{default: 0};
  int half_sbase [MAX_HALVES] = '{default: 0};

  task automatic load_case(string name);
    string path;
    int tiles;
    int per_half;
    int weight_sum;
    int scale_sum;
    case_name = name;
    path = {"tests/cases/", name, "/"};
    $readmemh({path, "config.hex"}, config_mem);
    $readmemh({path, "act.hex"}, act_mem);
    $readmemh({path, "stok.hex"}, stok_mem);
    $readmemh({path, "weight.hex"}, weight_mem);
    $readmemh({path, "scale.hex"}, scale_mem);
    $readmemh({path, "result.hex"}, result_mem);

    k_size = 256 * (int'(config_mem[0]) + 1);
    n_size = 8 * (int'(config_mem[1]) + 1);
    tokens = int'(config_mem[2]) + 1;
    tiles = n_size / 8;
    per_half = 8192 / k_size;
    halves = 0;
    weight_sum = 0;
    scale_sum = 0;
    while (tiles > 0) begin
      half_tiles[halves] = tiles < per_half ? tiles : per_half;
      half_wbeats[halves] = half_tiles[halves] * k_size / 64;
      half_sbeats[halves] = (half_tiles[halves] * k_size + 511) / 512;
      half_wbase[halves] = weight_sum;
      half_sbase[halves] = scale_sum;
      weight_sum += 4 * half_wbeats[halves];
      scale_sum += 4 * half_sbeats[halves];
      tiles -= half_tiles[halves];
      halves++;
    end
    act_total = tokens * k_size / 8;
    result_total = tokens * n_size / 2;
    if (act_total != int'(config_mem[3]) || weight_sum != int'(config_mem[4]) ||
        scale_sum != int'(config_mem[5]) || result_total != int'(config_mem[6]))
      fail(G_BENCH, $sformatf("case %s: beat counts do not match its configuration", name));
    $display("case %s: K=%0d N=%0d tokens=%0d half-loads=%0d", name, k_size, n_size, tokens, halves);
  endtask

  // FILL PLAN
  typedef struct packed {
    logic        scale;
    logic [1:0]  bank;
    logic [6:0]  addr;
    logic [7:0]  half;
    logic [15:0] index;
    logic [7:0]  gap;
  } fill_beat_t;

  fill_beat_t fill_plan [$];
  int half_order [MAX_HALVES] = '{default: 0};
  int half_first_bank [MAX_HALVES] = '{default: 0};   // bank-by-bank orders start here
  int fill_gap_percent = 0;
  int fill_gap_max = 0;

  function automatic fill_beat_t make_beat(int half, int bank, bit scale, int addr);
    fill_beat_t beat;
    beat.scale = scale;
    beat.bank = 2'(bank);
    beat.addr = 7'(addr);
    beat.half = 8'(half);
    beat.index = 16'(scale ? half_sbase[half] + bank * half_sbeats[half] + addr
                           : half_wbase[half] + bank * half_wbeats[half] + addr);
    beat.gap = 0;
    return beat;
  endfunction

  task automatic build_fill_plan();
    fill_beat_t lane [4][$];
    fill_beat_t flat [$];
    int order;
    int scale_next;
    fill_plan.delete();
    for (int h = 0; h < halves; h++) begin
      order = half_order[h];
      for (int b = 0; b < 4; b++) begin
        lane[b].delete();
        scale_next = 0;
        if (order == ORDER_BANK_SCALE_FIRST) begin
          for (int s = 0; s < half_sbeats[h]; s++) lane[b].push_back(make_beat(h, b, 1'b1, s));
          scale_next = half_sbeats[h];
        end
        for (int w = 0; w < half_wbeats[h]; w++) begin
          if (order == ORDER_SCALE_FIRST && w % 8 == 0 && scale_next < half_sbeats[h])
            lane[b].push_back(make_beat(h, b, 1'b1, scale_next++));
          lane[b].push_back(make_beat(h, b, 1'b0, w));
          if (order != ORDER_SCALE_FIRST && order != ORDER_BANK_WEIGHT_FIRST && w % 8 == 7 &&
              scale_next < half_sbeats[h])
            lane[b].push_back(make_beat(h, b, 1'b1, scale_next++));
        end
        while (scale_next < half_sbeats[h]) lane[b].push_back(make_beat(h, b, 1'b1, scale_next++));
      end

      flat.delete();
      if (order == ORDER_BANK_WEIGHT_FIRST || order == ORDER_BANK_SCALE_FIRST) begin
        for (int b = 0; b < 4; b++) foreach (lane[(b + half_first_bank[h]) % 4][i])
          flat.push_back(lane[(b + half_first_bank[h]) % 4][i]);
      end else begin
        for (int i = 0; i < lane[0].size(); i++)
          for (int b = 0; b < 4; b++) flat.push_back(lane[b][i]);
      end
      if (order == ORDER_RANDOM) begin
        for (int i = flat.size() - 1; i > 0; i--) begin
          int j = int'(pick(i + 1));
          fill_beat_t swap = flat[i];
          flat[i] = flat[j];
          flat[j] = swap;
        end
      end

      foreach (flat[i]) begin
        if (fill_gap_percent > 0 && pick(100) < fill_gap_percent) flat[i].gap = 8'(1 + pick(fill_gap_max));
        fill_plan.push_back(flat[i]);
      end
    end
  endtask

  // BENCH STATE SHARED BY BOTH DOMAINS
  longint cycle = 0;             // clk edges
  longint pclk_cycle = 0;
  longint progress_cycle = 0;
  logic [32:0] expected [$];     // {last, data}
  apb_state_t ap_state = AP_IDLE;
  realtime end_time = 0.0;
  logic [3:0]  kblk_model = '0;
  logic [15:0] ntile_model = '0;
  logic        two_model = '0;
  logic        irq_en_model = '0;
  int starts_taken = 0;          // START writes that the APB side accepted
  longint start_cycle = 0;       // clk edge of the last accepted START

  bit act_allowed = 0;
  bit fill_allowed = 0;
  bit act_run = 0;
  bit fill_run = 0;
  bit act_overrun = 0;           // keep offering a beat after the last one
  bit fill_overrun = 0;
  bit noisy_idle = 0;            // junk on data buses while valid is low
  int act_gap_percent = 0;
  bit act_extra_tlast = 0;       // act_tlast with a junk scale on early beats
  int sink_mode = 0;

  int act_pos = 0;
  int act_gap_left = 0;
  int fill_pos = 0;
  int fill_gap_left = 0;
  int act_taken = 0;
  int fill_taken = 0;
  int fill_stalls = 0;
  longint act_first_cycle = 0;
  longint act_last_cycle = 0;
  int half_taken [MAX_HALVES] = '{default: 0};
  int half_stalls [MAX_HALVES] = '{default: 0};
  int inner_stalls [MAX_HALVES] = '{default: 0};   // stalls before a half-load's last beat
  longint half_last_weight [MAX_HALVES] = '{default: 0};
  longint half_last_scale [MAX_HALVES] = '{default: 0};

  int result_index = 0;
  bit result_seen = 0;
  longint pass_first [MAX_PASSES] = '{default: 0};
  longint first_result_cycle = 0;
  longint last_result_cycle = 0;
  bit res_prev_valid = 0;
  bit res_prev_ready = 0;
  logic [31:0] res_prev_data = '0;
  int sink_left = 0;
  bit sink_level = 0;

  // reset control
  bit core_reset_armed = 0;
  bit apb_reset_armed = 0;
  int core_reset_clk_edges = 0;
  int core_reset_pclk_edges = 0;
  int apb_reset_pclk_edges = 0;
  int apb_reset_clk_edges = 0;
  bit core_reset_seen = 0;
  int apb_since_release = 0;
  int apb_ready_edges = 0;
  realtime core_release_time = 0.0;
  int core_released_edges = 0;   // pclk edges since the rst_n release
  bit start_on_bus_before = 0;
  bit apb_unknown = 0;           // presetn not yet asserted since power-up

  // CORE SIDE: SOURCES, SINK AND CHECKS
  always @(posedge clk) begin : core_side
    bit releasing;
    bit in_reset;
    bit fill_took;
    bit act_took;
    fill_beat_t beat;
    int h;
    int token;
    int beat_in_token;

    // RESET SEQUENCE
    if (!rst_n) core_reset_clk_edges++;
    if (!presetn) apb_reset_clk_edges++;
    releasing = !rst_n && core_reset_armed && core_reset_clk_edges >= CORE_RESET_CLK &&
                core_reset_pclk_edges >= CORE_RESET_PCLK;
    if (releasing) begin
      rst_n <= 1'b1;
      core_reset_armed = 1'b0;
      core_release_time = $realtime;
    end
    in_reset = !rst_n && !releasing;
    if (!rst_n && !core_reset_seen) begin
      core_reset_seen = 1'b1;
      expected.delete();
      act_allowed = 1'b0;
      fill_allowed = 1'b0;
      act_pos = 0;
      fill_pos = 0;
      act_gap_left = 0;
      fill_gap_left = 0;
      result_index = 0;
      result_seen = 1'b0;
      for (int i = 0; i < MAX_HALVES; i++) half_taken[i] = 0;
    end
    if (rst_n) core_reset_seen = 1'b0;

    // OUTPUTS IN EVERY CYCLE
    checks[G_RESULT]++;
    if (cycle >= JUDGE_AFTER && !res_tvalid && (res_tdata != 32'h0 || res_tlast))
      fail(G_RESULT, $sformatf("res_tdata %h or res_tlast %b while res_tvalid is low", res_tdata, res_tlast));
    if (!rst_n && cycle >= JUDGE_AFTER) begin
      checks[G_RESET]++;
      if (res_tvalid) fail(G_RESET, "res_tvalid during rst_n");
      if (fill_ready) fail(G_RESET, "fill_ready during rst_n");
      if (act_tready) fail(G_RESET, "act_tready during rst_n");
    end
    checks[G_FILL]++;
    if (fill_ready && !fill_allowed && rst_n) fail(G_FILL, "fill_ready outside a projection's fill");
    checks[G_ACT]++;
    if (act_tready && !act_allowed && rst_n) fail(G_ACT, "act_tready outside a projection's activation load");

    // RESULT SINK
    if (res_tvalid && rst_n) begin
      checks[G_RESULT]++;
      if (res_prev_valid && !res_prev_ready && res_tdata != res_prev_data)
        fail(G_RESULT, "res_tdata changed while the beat waited");
      if (expected.size() == 0) begin
        fail(G_RESULT, $sformatf("result beat %h without a projection", res_tdata));
      end else begin
        if (res_tdata != expected[0][31:0] || res_tlast != expected[0][32])
          fail(G_RESULT, $sformatf("%s beat %0d: got %h last %b, expected %h last %b", case_name,
                                   result_index, res_tdata, res_tlast, expected[0][31:0], expected[0][32]));
        if (!result_seen) begin
          result_seen = 1'b1;
          if (result_index % 4 == 0 && result_index / 4 < MAX_PASSES) pass_first[result_index / 4] = cycle;
          if (result_index == 0) first_result_cycle = cycle;
        end
        if (res_tready) begin
          progress_cycle = cycle;
          if (expected[0][32]) begin
            last_result_cycle = cycle;
            if (ap_state == AP_RUN) begin
              ap_state = AP_ENDING;
              end_time = $realtime;
            end else if (ap_state == AP_CORE) begin
              ap_state = AP_CORE_ENDING;
              end_time = $realtime;
            end
          end
          void'(expected.pop_front());
          result_index++;
          result_seen = 1'b0;
        end
      end
    end
    if (res_prev_valid && !res_prev_ready && !res_tvalid && rst_n)
      fail(G_RESULT, "res_tvalid fell before the beat was taken");
    res_prev_valid = res_tvalid && rst_n;
    res_prev_ready = res_tready;
    res_prev_data = res_tdata;

    case (sink_mode)
      SINK_READY: res_tready <= 1'b1;
      SINK_RANDOM: res_tready <= port_pick(100) < 70;
      SINK_SPARSE: res_tready <= port_pick(100) < 25;
      SINK_HELD: res_tready <= 1'b0;
      default: begin
        if (sink_left == 0) begin
          sink_level = !sink_level;
          sink_left = sink_level ? 1 + port_pick(60) : 100 + port_pick(500);
        end
        sink_left--;
        res_tready <= sink_level;
      end
    endcase

    // ACTIVATION SOURCE
    act_took = act_tvalid && act_tready && rst_n;
    if (act_took) begin
      checks[G_ACT]++;
      progress_cycle = cycle;
      if (act_taken == 0) act_first_cycle = cycle;
      act_taken++;
      act_last_cycle = cycle;
      if (act_pos < act_total) act_pos++;
      if (act_pos == act_total) act_allowed = 1'b0;
      act_gap_left = (act_gap_percent > 0 && port_pick(100) < act_gap_percent) ? 1 + port_pick(6) : 0;
    end
    if (in_reset || !act_run) begin
      act_tvalid <= 1'b0;
    end else if (!(act_tvalid && !act_took) && act_gap_left > 0) begin
      act_gap_left--;
      act_tvalid <= 1'b0;
    end else if (act_pos < act_total) begin
      token = act_pos / (k_size / 8);
      beat_in_token = act_pos % (k_size / 8);
      act_tvalid <= 1'b1;
      act_tdata <= act_mem[act_pos];
      if (beat_in_token == k_size / 8 - 1) begin
        act_tlast <= 1'b1;
        act_tuser <= stok_mem[token];
      end else if (!(act_tvalid && !act_took)) begin
        act_tlast <= act_extra_tlast && port_pick(100) < 5;
        act_tuser <= act_extra_tlast ? port_word() : 32'h0;
      end
    end else if (act_overrun) begin
      act_tvalid <= 1'b1;
      if (!(act_tvalid && !act_took)) begin
        act_tdata <= {port_word(), port_word()};
        act_tlast <= 1'b1;
        act_tuser <= port_word();
      end
    end else begin
      act_tvalid <= 1'b0;
    end
    if (noisy_idle && (in_reset || !act_run || (!(act_tvalid && !act_took) && act_gap_left > 0) ||
                       (act_pos >= act_total && !act_overrun))) begin
      act_tdata <= {port_word(), port_word()};
      act_tuser <= port_word();
      act_tlast <= port_word() % 2 == 1;
    end

    // FILL DMA
    fill_took = fill_valid && fill_ready && rst_n;
    if (fill_valid && !fill_ready && rst_n) begin
      fill_stalls++;
      if (fill_pos < fill_plan.size()) begin
        half_stalls[fill_plan[fill_pos].half]++;
        if (fill_pos + 1 < fill_plan.size() && fill_plan[fill_pos + 1].half == fill_plan[fill_pos].half)
          inner_stalls[fill_plan[fill_pos].half]++;
      end
    end
    if (fill_took) begin
      checks[G_FILL]++;
      progress_cycle = cycle;
      fill_taken++;
      if (fill_pos < fill_plan.size()) begin
        beat = fill_plan[fill_pos];
        h = int'(beat.half);
        assert (h == 0 || half_taken[h - 1] == 4 * (half_wbeats[h - 1] + half_sbeats[h - 1]))
          else fail(G_BENCH, $sformatf("fill beat of half-load %0d before half-load %0d was complete", h, h - 1));
        half_taken[h]++;
        if (beat.scale) half_last_scale[h] = cycle;
        else half_last_weight[h] = cycle;
        fill_pos++;
        if (fill_pos == fill_plan.size()) fill_allowed = 1'b0;
        fill_gap_left = fill_pos < fill_plan.size() ? int'(fill_plan[fill_pos].gap) : 0;
      end
    end
    if (in_reset || !fill_run) begin
      fill_valid <= 1'b0;
    end else if (!(fill_valid && !fill_took) && fill_gap_left > 0) begin
      fill_gap_left--;
      fill_valid <= 1'b0;
    end else if (fill_pos < fill_plan.size()) begin
      beat = fill_plan[fill_pos];
      fill_valid <= 1'b1;
      fill_bank <= beat.bank;
      fill_scale <= beat.scale;
      fill_addr <= beat.addr;
      fill_data <= beat.scale ? scale_mem[beat.index] : weight_mem[beat.index];
    end else if (fill_overrun && fill_plan.size() > 0) begin
      beat = fill_plan[0];
      fill_valid <= 1'b1;
      fill_bank <= beat.bank;
      fill_scale <= beat.scale;
      fill_addr <= beat.addr;
    end else begin
      fill_valid <= 1'b0;
    end
    if (noisy_idle && (in_reset || !fill_run || (!(fill_valid && !fill_took) && fill_gap_left > 0) ||
                       (fill_pos >= fill_plan.size() && !fill_overrun))) begin
      fill_data <= {16{port_word()}};
      fill_addr <= 7'(port_word());
      fill_bank <= 2'(port_word());
      fill_scale <= port_word() % 2 == 1;
    end

    // WATCHDOG
    if (cycle - progress_cycle > WATCHDOG_CYCLES) begin
      fail(G_BENCH, $sformatf("watchdog: no transfer for %0d cycles", WATCHDOG_CYCLES));
      finish_run();
    end
    cycle++;
  end

  // APB SIDE: MASTER AND CHECKS
  typedef struct packed {
    logic        write;
    logic [7:0]  addr;
    logic [31:0] data;
  } apb_command_t;

  apb_command_t apb_queue [$];
  apb_command_t apb_current = '0;
  int apb_phase = 0;
  int apb_done = 0;
  int apb_issued = 0;
  logic [31:0] apb_read_data = '0;
  bit irq_must_low_before = 0;
  bit irq_must_high_before = 0;

  function automatic bit status_allowed(logic [31:0] value);
    if (value[31:2] != 0) return 1'b0;
    case (ap_state)
      AP_IDLE: return value[1:0] == 2'b00;
      AP_RUN, AP_CORE: return value[1:0] == 2'b01;
      AP_ENDING: return value[1:0] == 2'b01 || value[1:0] == 2'b10;
      AP_DONE: return value[1:0] == 2'b10;
      AP_CORE_ENDING: return value[1:0] == 2'b01 || value[1:0] == 2'b00;
      default: return value[1:0] != 2'b11;
    endcase
  endfunction

  function automatic logic [31:0] register_value(logic [7:0] addr);
    case (addr[7:2])
      6'h00: return {30'h0, irq_en_model, 1'b0};
      6'h02: return {28'h0, kblk_model};
      6'h03: return {16'h0, ntile_model};
      6'h04: return {31'h0, two_model};
      6'h05: return ID_VALUE;
      default: return 32'h0;
    endcase
  endfunction

  bit apb_back_to_back = 0;      // next setup phase in the cycle after an access

  // setup phase of the next queued transfer
  task automatic apb_setup();
    apb_current = apb_queue.pop_front();
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= apb_current.write;
    apb_paddr <= apb_current.addr;
    apb_pwdata <= apb_current.data;
    apb_phase = 1;
  endtask

  function automatic bit busy_known();
    return ap_state == AP_RUN || ap_state == AP_CORE;
  endfunction

  function automatic bit idle_known();
    return ap_state == AP_IDLE || ap_state == AP_DONE;
  endfunction

  task automatic apb_complete(apb_command_t command, logic [31:0] rdata);
    checks[G_APB]++;
    if (!command.write) begin
      apb_read_data = rdata;
      if (command.addr[7:2] == 6'h01) begin
        if (!status_allowed(rdata))
          fail(G_APB, $sformatf("STATUS read %h in state %s", rdata, ap_state.name()));
        if (ap_state == AP_ENDING && rdata[1]) ap_state = AP_DONE;
        if (ap_state == AP_CORE_ENDING && !rdata[0]) ap_state = AP_IDLE;
      end else if (rdata != register_value(command.addr)) begin
        fail(G_APB, $sformatf("read of %h gave %h, expected %h", command.addr, rdata,
                              register_value(command.addr)));
      end
      return;
    end
    case (command.addr[7:2])
      6'h00: begin
        irq_en_model = command.data[1];
        if (command.data[0]) begin
          if (ap_state == AP_IDLE) begin
            ap_state = AP_RUN;
            starts_taken++;
            start_cycle = cycle;
            act_allowed = 1'b1;
            fill_allowed = 1'b1;
          end else if (!busy_known()) begin
            fail(G_BENCH, $sformatf("START written in state %s", ap_state.name()));
          end
        end
      end
      6'h01: begin
        if (command.data[1]) begin
          if (ap_state == AP_DONE) ap_state = AP_IDLE;
          else if (ap_state == AP_ENDING || ap_state == AP_CORE_ENDING)
            fail(G_BENCH, $sformatf("DONE cleared in state %s", ap_state.name()));
        end
      end
      6'h02, 6'h03, 6'h04: begin
        if (idle_known()) begin
          if (command.addr[7:2] == 6'h02) kblk_model = command.data[3:0];
          if (command.addr[7:2] == 6'h03) ntile_model = command.data[15:0];
          if (command.addr[7:2] == 6'h04) two_model = command.data[0];
        end else if (!busy_known()) begin
          fail(G_BENCH, $sformatf("configuration written in state %s", ap_state.name()));
        end
      end
      default: ;
    endcase
  endtask

  always @(posedge pclk) begin : apb_side
    bit releasing;
    bit must_low;
    bit must_high;
    bit start_on_bus;
    bit start_may_wait;

    // RESET SEQUENCE
    if (!rst_n) core_reset_pclk_edges++;
    if (!presetn) apb_reset_pclk_edges++;
    releasing = !presetn && apb_reset_armed && apb_reset_pclk_edges >= APB_RESET_PCLK &&
                apb_reset_clk_edges >= APB_RESET_CLK;
    if (releasing) begin
      presetn <= 1'b1;
      apb_reset_armed = 1'b0;
    end

    // START WAIT WINDOW
    // A START write to CTRL may wait while rst_n is asserted or its release crosses. The decode
    // behind apb_pready may be registered, so the cycle after such a write is excused too.
    if (!rst_n) core_released_edges = 0;
    else if (core_released_edges <= CORE_CROSSING_PCLK) core_released_edges++;
    start_on_bus = apb_psel && apb_pwrite && apb_paddr[7:2] == 6'h00 && apb_pwdata[0];
    start_may_wait = (start_on_bus || start_on_bus_before) && core_released_edges <= CORE_CROSSING_PCLK;
    start_on_bus_before = start_on_bus;

    // OUTPUTS IN EVERY CYCLE
    checks[G_APB]++;
    if (pclk_cycle >= JUDGE_AFTER && apb_pslverr) fail(G_APB, "apb_pslverr high");
    if (pclk_cycle >= JUDGE_AFTER && !apb_unknown && !(apb_psel && apb_penable && !apb_pwrite) && apb_prdata != 32'h0)
      fail(G_APB, $sformatf("apb_prdata %h outside a read access", apb_prdata));
    if (!presetn && pclk_cycle < JUDGE_AFTER) begin
      apb_since_release = 0;
    end else if (!presetn) begin
      apb_since_release = 0;
      apb_ready_edges = 0;
      checks[G_RESET]++;
      if (apb_pready) fail(G_RESET, "apb_pready during presetn");
      if (irq && apb_reset_pclk_edges > 1) fail(G_RESET, "irq during presetn");
    end else begin
      apb_since_release++;
      if (apb_since_release > APB_READY_GRACE && !apb_pready && !start_may_wait && !apb_unknown)
        fail(G_APB, "apb_pready low");
      if (apb_pready && apb_ready_edges == 0) apb_ready_edges = apb_since_release;
    end

    // IRQ, ALLOWING ONE CYCLE FOR ITS REGISTER
    must_low = !irq_en_model || ap_state == AP_IDLE || ap_state == AP_RUN || ap_state == AP_CORE ||
               ap_state == AP_CORE_ENDING;
    must_high = irq_en_model && ap_state == AP_DONE;
    checks[G_IRQ]++;
    if (presetn && pclk_cycle >= JUDGE_AFTER && must_low && irq_must_low_before && irq)
      fail(G_IRQ, $sformatf("irq high in state %s with IRQ_EN %b", ap_state.name(), irq_en_model));
    if (presetn && must_high && irq_must_high_before && !irq) fail(G_IRQ, "irq low while DONE and IRQ_EN are set");
    irq_must_low_before = must_low && presetn && !apb_unknown;
    irq_must_high_before = must_high && presetn && !apb_unknown;

    // DONE WINDOW
    if (ap_state == AP_ENDING && $realtime - end_time > DONE_WINDOW) ap_state = AP_DONE;
    if (ap_state == AP_CORE_ENDING && $realtime - end_time > DONE_WINDOW) ap_state = AP_IDLE;

    // MASTER
    case (apb_phase)
      0: begin
        if (apb_queue.size() > 0 && (presetn || releasing)) begin
          apb_setup();
        end else if (noisy_idle) begin
          apb_pwrite <= port_word() % 2 == 1;
          apb_paddr <= 8'(port_word());
          apb_pwdata <= port_word();
        end
      end
      1: begin
        apb_penable <= 1'b1;
        apb_phase = 2;
      end
      default: begin
        if (apb_pready && presetn) begin
          apb_complete(apb_current, apb_prdata);
          apb_psel <= 1'b0;
          apb_penable <= 1'b0;
          apb_phase = 0;
          apb_done++;
          progress_cycle = cycle;
          if (apb_back_to_back && apb_queue.size() > 0) apb_setup();
        end
      end
    endcase
    pclk_cycle++;
  end

  // APB TASKS
  task automatic apb_write(logic [7:0] addr, logic [31:0] data);
    int ticket = apb_issued++;
    apb_queue.push_back({1'b1, addr, data});
    wait (apb_done > ticket);
  endtask

  task automatic apb_read(logic [7:0] addr, output logic [31:0] data);
    int ticket = apb_issued++;
    apb_queue.push_back({1'b0, addr, 32'h0});
    wait (apb_done > ticket);
    data = apb_read_data;
  endtask

  task automatic apb_check(logic [7:0] addr);
    logic [31:0] data;
    apb_read(addr, data);
  endtask

  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(posedge pclk);
  endtask

  // PROJECTION STEPS
  task automatic set_orders(int order, int first_bank = 0);
    for (int h = 0; h < MAX_HALVES; h++) begin
      half_order[h] = order;
      half_first_bank[h] = first_bank;
    end
  endtask

  task automatic configure();
    apb_write(A_KBLK, k_size / 256 - 1);
    apb_write(A_NTILE, n_size / 8 - 1);
    apb_write(A_TOKENS, tokens - 1);
    apb_check(A_KBLK);
    apb_check(A_NTILE);
    apb_check(A_TOKENS);
  endtask

  task automatic push_expected();
    for (int i = 0; i < result_total; i++) expected.push_back({i == result_total - 1, result_mem[i]});
  endtask

  // Sources restart from the first beat and stay idle until enabled.
  task automatic arm_sources();
    build_fill_plan();
    act_pos = 0;
    fill_pos = 0;
    act_gap_left = 0;
    fill_gap_left = 0;
    act_taken = 0;
    fill_taken = 0;
    fill_stalls = 0;
    result_index = 0;
    result_seen = 1'b0;
    for (int h = 0; h < MAX_HALVES; h++) begin
      half_taken[h] = 0;
      half_stalls[h] = 0;
      inner_stalls[h] = 0;
      half_last_weight[h] = 0;
      half_last_scale[h] = 0;
    end
    for (int p = 0; p < MAX_PASSES; p++) pass_first[p] = 0;
  endtask

  task automatic start(bit irq_enable);
    int starts_before = starts_taken;
    if (ap_state != AP_IDLE) fail(G_BENCH, $sformatf("START in state %s", ap_state.name()));
    push_expected();
    apb_write(A_CTRL, {30'h0, irq_enable, 1'b1});
    if (starts_taken != starts_before + 1) fail(G_BENCH, "START not taken by the APB model");
  endtask

  task automatic wait_results();
    while (expected.size() != 0) @(posedge clk);
  endtask

  // DONE by irq or by polling STATUS, then write 1 to clear it.
  task automatic collect_done();
    logic [31:0] status;
    if (irq_en_model) begin
      wait (ap_state != AP_ENDING || irq);
      wait_pclk(2);
    end
    do begin
      apb_read(A_STATUS, status);
    end while (ap_state == AP_ENDING);
    if (ap_state != AP_DONE) fail(G_APB, $sformatf("projection ended in state %s", ap_state.name()));
    if (irq_en_model && !irq) fail(G_IRQ, "irq low after DONE");
    apb_write(A_STATUS, 32'h2);
    apb_read(A_STATUS, status);
  endtask

  task automatic run_projection(string name, bit irq_enable, bit measure);
    load_case(name);
    configure();
    arm_sources();
    act_run = 1'b1;
    fill_run = 1'b1;
    start(irq_enable);
    wait_results();
    collect_done();
    checks[G_RESULT]++;
    $display("projection %s: %0d result beats exact, %0d fill stalls", name, result_total, fill_stalls);
    if (measure) begin
      measure_latency();
      check_pass_timing();
    end
  endtask

  // TIMING FROM THE PORTS
  int latency_count = 0;
  int latency_min = 1000;
  int latency_max = -1;

  function automatic int pass_of_half(int half);
    int pass = 0;
    for (int h = 0; h < half; h++) pass += half_tiles[h] * tokens;
    return pass;
  endfunction

  task automatic measure_latency();
    for (int h = 0; h < halves; h++) begin
      int p0 = pass_of_half(h);
      longint first_read;
      longint last_read;
      longint waited_since;
      int latency;
      string kind;
      first_read = half_last_weight[h] + FILL_TO_READ_W;
      if (half_last_scale[h] + FILL_TO_READ_S > first_read) first_read = half_last_scale[h] + FILL_TO_READ_S;
      waited_since = h == 0 ? act_last_cycle + 64 : pass_first[p0 - 1];
      if (first_read < waited_since) continue;
      last_read = first_read + k_size / 32 - 1;
      latency = int'(pass_first[p0] - 1 - last_read);
      kind = half_last_scale[h] > half_last_weight[h] ? "scale" : "weight";
      $display("%s half-load %0d: engine waited for a last %s beat, latency %0d", case_name, h, kind, latency);
      latency_count++;
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
      checks[G_TIMING]++;
      if (latency > LATENCY_MAX || latency != LATENCY_DESIGN)
        fail(G_TIMING, $sformatf("%s half-load %0d: latency %0d cycles", case_name, h, latency));
    end
  endtask

  // Every pass starts right after the previous one, or when its half-load can first be read.
  task automatic check_pass_timing();
    longint previous_read = 0;
    longint first_read;
    longint read_start;
    int p;
    for (int h = 0; h < halves; h++) begin
      first_read = half_last_weight[h] + FILL_TO_READ_W;
      if (half_last_scale[h] + FILL_TO_READ_S > first_read) first_read = half_last_scale[h] + FILL_TO_READ_S;
      for (int i = 0; i < half_tiles[h] * tokens; i++) begin
        p = pass_of_half(h) + i;
        if (p == 0) begin
          previous_read = pass_first[0] - 1 - LATENCY_DESIGN;
          continue;
        end
        read_start = previous_read + 1;
        if (i == 0 && first_read > read_start) read_start = first_read;
        previous_read = read_start + k_size / 32 - 1;
        checks[G_TIMING]++;
        if (pass_first[p] != previous_read + LATENCY_DESIGN + 1) begin
          fail(G_TIMING, $sformatf("%s pass %0d of half-load %0d: first beat at cycle %0d, expected %0d",
                                   case_name, i, h, pass_first[p], previous_read + LATENCY_DESIGN + 1));
          previous_read = pass_first[p] - 1 - LATENCY_DESIGN;
        end
      end
    end
  endtask

  task automatic report_latency();
    checks[G_TIMING]++;
    if (latency_count == 0) begin
      fail(G_TIMING, "no tile whose half-load the engine waited for");
    end else begin
      $display("latency over %0d waited half-loads: %0d to %0d cycles", latency_count, latency_min, latency_max);
      if (latency_min != latency_max) fail(G_TIMING, "latency differs between tiles");
      $display("FIGURE latency_cycles %0d", latency_max);
    end
  endtask

  task automatic report_throughput();
    real codes;
    real cycles;
    longint span;
    codes = 0.0;
    cycles = 0.0;
    for (int h = 0; h < halves; h++) begin
      int p0 = pass_of_half(h);
      int count = half_tiles[h] * tokens;
      if (count < 2) continue;
      codes += real'(count - 1) * 8.0 * real'(k_size);
      cycles += real'(pass_first[p0 + count - 1] - pass_first[p0]);
    end
    checks[G_TIMING]++;
    if (cycles == 0.0) fail(G_TIMING, "no resident passes to time");
    else $display("FIGURE codes_per_cycle %0.1f", codes / cycles);

    // The first half-loads fill while the activations load, so the steady state starts at the fourth.
    codes = 0.0;
    for (int h = 3; h < halves - 2; h++) codes += real'(half_tiles[h]) * 8.0 * real'(k_size) * real'(tokens);
    span = pass_first[pass_of_half(halves - 2)] - pass_first[pass_of_half(3)];
    checks[G_TIMING]++;
    if (halves < 7 || span <= 0) fail(G_TIMING, "too few half-loads for the streaming figure");
    else $display("FIGURE stream_codes_per_cycle %0.1f", codes / real'(span));
  endtask

  // RESETS
  // The short delay lets Verilator settle the design's asynchronous reset before the next edge.
  task automatic assert_resets(bit core, bit apb);
    if (core) begin
      core_reset_clk_edges = 0;
      core_reset_pclk_edges = 0;
      core_reset_armed = 1'b1;
      rst_n = 1'b0;
    end
    if (apb) begin
      apb_reset_pclk_edges = 0;
      apb_reset_clk_edges = 0;
      apb_reset_armed = 1'b1;
      apb_unknown = 1'b0;
      presetn = 1'b0;
      kblk_model = '0;
      ntile_model = '0;
      two_model = 1'b0;
      irq_en_model = 1'b0;
    end
    #0.001;
  endtask

  task automatic random_phase();
    #(period_ns * (0.05 + 0.9 * real'(pick(1000)) / 1000.0));
  endtask

  // Both domains idle, DONE clear and nothing pending.
  task automatic settle_idle();
    logic [31:0] status;
    int polls = 0;
    wait (rst_n && presetn);
    do begin
      apb_read(A_STATUS, status);
      polls++;
    end while (status[0] && polls < 200);
    if (status[0]) fail(G_RESET, "BUSY stays 1");
    if (status[1]) apb_write(A_STATUS, 32'h2);
    ap_state = AP_IDLE;
    apb_check(A_STATUS);
  endtask

  // TESTS
  task automatic test_workload();
    sink_mode = SINK_READY;
    set_orders(ORDER_SCALE_LAST);
    run_projection("workload", 1'b1, 1'b1);
    $display("FIGURE cycles %0d", last_result_cycle - first_result_cycle);
    report_throughput();
    report_latency();
  endtask

  // Past the first half-loads the next half is always free, so the port takes a beat every cycle
  // except for the one cycle that the last beat of each half-load waits for its bank.
  task automatic test_fillrate();
    sink_mode = SINK_READY;
    for (int order = ORDER_SCALE_LAST; order <= ORDER_SCALE_FIRST; order++) begin
      set_orders(order);
      run_projection("workload", 1'b0, 1'b1);
      for (int h = 3; h < halves; h++) begin
        checks[G_FILL]++;
        if (inner_stalls[h] != 0 || half_stalls[h] > 1)
          fail(G_FILL, $sformatf("port stalled %0d cycles in half-load %0d with the interleaved order, %0d before its last beat",
                                 half_stalls[h], h, inner_stalls[h]));
      end
    end
  endtask

  task automatic test_shapes();
    string names [6] = '{"k256_n8_t1", "k768_n96_t2", "k2304_n32_t2", "k4096_n8_t1", "k4096_n8_t2",
                         "corner_k512_n80_t2"};
    sink_mode = SINK_READY;
    foreach (names[i]) begin
      set_orders(i % 2 == 0 ? ORDER_SCALE_LAST : ORDER_SCALE_FIRST);
      run_projection(names[i], i % 2 == 1, 1'b1);
    end
    report_latency();
  endtask

  task automatic test_halfload();
    sink_mode = SINK_READY;
    // activations first, so that the engine waits for the first half-load too
    load_case("k1024_n160_t2");
    half_order[0] = ORDER_SCALE_LAST;
    half_order[1] = ORDER_SCALE_FIRST;
    half_order[2] = ORDER_BANK_WEIGHT_FIRST;
    configure();
    arm_sources();
    act_run = 1'b1;
    start(1'b0);
    wait (act_pos == act_total);
    wait_clk(100);
    fill_run = 1'b1;
    wait_results();
    collect_done();
    $display("projection %s: exact, %0d fill stalls", case_name, fill_stalls);
    measure_latency();
    check_pass_timing();

    half_order[0] = ORDER_BANK_SCALE_FIRST;
    half_order[1] = ORDER_RANDOM;
    run_projection("k768_n96_t2", 1'b1, 1'b1);
    checks[G_FILL]++;
    if (fill_stalls == 0) fail(G_FILL, "bank-by-bank order never stalled the port");

    set_orders(ORDER_BANK_WEIGHT_FIRST);
    run_projection("k2304_n32_t2", 1'b0, 1'b1);

    // The bank that ends one half-load with its scale beats starts the next with weight beats.
    for (int last_bank = 0; last_bank < 4; last_bank++) begin
      set_orders(ORDER_BANK_WEIGHT_FIRST);
      for (int h = 0; h < MAX_HALVES; h++) half_first_bank[h] = (last_bank + 1 + 3 * h) % 4;
      run_projection("k768_n96_t2", 1'b0, 1'b1);
    end
    report_latency();
  endtask

  task automatic test_backpressure();
    sink_mode = SINK_LONG_STALLS;
    set_orders(ORDER_SCALE_FIRST);
    run_projection("k1024_n160_t2", 1'b1, 1'b0);
    for (int first_bank = 3; first_bank >= 0; first_bank -= 3) begin
      set_orders(ORDER_BANK_WEIGHT_FIRST, first_bank);
      run_projection("k1024_n160_t2", 1'b0, 1'b0);
    end
    sink_mode = SINK_SPARSE;
    set_orders(ORDER_BANK_SCALE_FIRST);
    run_projection("k2304_n32_t2", 1'b0, 1'b0);
    sink_mode = SINK_LONG_STALLS;
    set_orders(ORDER_SCALE_FIRST);
    fill_gap_percent = 0;
    run_projection("k768_n96_t2", 1'b1, 1'b0);
    for (int first_bank = 0; first_bank < 4; first_bank++) held_projection(first_bank);
  endtask

  // The sink holds every result until the port has stopped in half-load 2, so
  // half 0 is still in use when the first bank of half-load 2 is offered its
  // weights. A bank that took them would overwrite words that the second token
  // of half-load 0 has yet to read.
  task automatic held_projection(int first_bank);
    int taken_before;
    int filled_before;
    sink_mode = SINK_HELD;
    set_orders(ORDER_BANK_WEIGHT_FIRST, first_bank);
    load_case("k1024_n160_t2");
    configure();
    arm_sources();
    act_run = 1'b1;
    fill_run = 1'b1;
    start(1'b0);
    do begin
      taken_before = fill_taken;
      wait_clk(200);
    end while (fill_taken != taken_before);
    filled_before = 4 * (half_wbeats[0] + half_sbeats[0] + half_wbeats[1] + half_sbeats[1]);
    checks[G_BENCH]++;
    if (fill_taken <= filled_before || fill_taken >= fill_plan.size())
      fail(G_BENCH, $sformatf("held results: port stopped after %0d beats, not inside half-load 2", fill_taken));
    $display("held results: port stopped after %0d beats, %0d of them in half-load 2", fill_taken,
             fill_taken - filled_before);
    sink_mode = SINK_READY;
    wait_results();
    collect_done();
    $display("projection %s: exact after held results, half-load 2 from bank %0d", case_name, first_bank);
  endtask

  task automatic test_reconfig();
    logic [31:0] data;
    sink_mode = SINK_RANDOM;
    set_orders(ORDER_SCALE_LAST);

    // registers after reset, and undefined addresses
    for (int a = 0; a < 8'h20; a += 1) apb_check(8'(a));
    apb_check(8'hFC);
    apb_check(8'h80);
    apb_write(A_ID, 32'h0);
    apb_write(8'h18, 32'hFFFFFFFF);
    apb_write(A_KBLK, 32'hFFFFFFFF);
    apb_write(A_NTILE, 32'hFFFFFFFF);
    apb_write(A_TOKENS, 32'hFFFFFFFF);
    apb_write(A_CTRL, 32'hFFFFFFFC);
    for (int a = 0; a < 8'h18; a += 4) apb_check(8'(a));
    apb_write(A_CTRL, 32'h0);
    apb_check(A_CTRL);

    // sources offer beats before START: nothing may be taken
    load_case("k4096_n8_t2");
    arm_sources();
    act_run = 1'b1;
    fill_run = 1'b1;
    act_overrun = 1'b1;
    fill_overrun = 1'b1;
    configure();
    wait_clk(200);
    checks[G_ACT]++;
    if (act_taken != 0 || fill_taken != 0) fail(G_ACT, "beats taken before START");

    // busy: configuration, START and activations are ignored
    start(1'b0);
    apb_check(A_STATUS);
    apb_write(A_KBLK, 32'h3);
    apb_write(A_NTILE, 32'h5);
    apb_write(A_TOKENS, 32'h0);
    apb_write(A_CTRL, 32'h3);
    apb_check(A_KBLK);
    apb_check(A_NTILE);
    apb_check(A_TOKENS);
    apb_check(A_CTRL);
    apb_check(A_STATUS);
    wait_results();
    wait (irq || ap_state != AP_ENDING);
    wait_pclk(3);
    apb_check(A_STATUS);
    checks[G_IRQ]++;
    if (!irq) fail(G_IRQ, "irq low after the projection with IRQ_EN set while busy");

    // irq follows IRQ_EN and DONE
    apb_write(A_CTRL, 32'h0);
    wait_pclk(3);
    if (irq) fail(G_IRQ, "irq high with IRQ_EN clear");
    apb_write(A_CTRL, 32'h2);
    wait_pclk(3);
    if (!irq) fail(G_IRQ, "irq low with DONE and IRQ_EN set");
    apb_write(A_STATUS, 32'h1);
    apb_check(A_STATUS);
    apb_write(A_STATUS, 32'h2);
    apb_check(A_STATUS);
    wait_pclk(3);
    if (irq) fail(G_IRQ, "irq high after DONE was cleared");
    wait_clk(300);
    $display("projection k4096_n8_t2: exact, busy writes ignored");

    // second projection with new activations and weights
    act_overrun = 1'b1;
    fill_overrun = 1'b1;
    load_case("k2048_n48_t2");
    configure();
    arm_sources();
    start(1'b1);
    apb_write(A_CTRL, 32'h1);
    apb_check(A_CTRL);
    apb_write(A_CTRL, 32'h3);
    wait_results();
    collect_done();
    wait_clk(300);
    $display("projection k2048_n48_t2: exact after reconfiguration");

    // START together with IRQ_EN from IRQ_EN clear
    act_overrun = 1'b0;
    fill_overrun = 1'b0;
    apb_write(A_CTRL, 32'h0);
    load_case("k256_n8_t1");
    configure();
    arm_sources();
    start(1'b1);
    wait_results();
    collect_done();
    apb_read(A_CTRL, data);
    if (data != 32'h2) fail(G_APB, "IRQ_EN lost after START and IRQ_EN in one write");
  endtask

  // A projection cut by rst_n at a random point, then a clean one. The cuts fall in the
  // activation load, in the fill before any result, and among the results.
  task automatic test_reset_core();
    string names [3] = '{"k1024_n160_t2", "k768_n96_t2", "k2304_n32_t2"};
    int mark;
    foreach (names[i]) begin
      sink_mode = i == 2 ? SINK_LONG_STALLS : SINK_RANDOM;
      set_orders(ORDER_RANDOM);
      fill_gap_percent = 10;
      fill_gap_max = 4;
      load_case(names[i]);
      configure();
      arm_sources();
      act_run = 1'b1;
      fill_run = 1'b1;
      start(1'b1);
      case (i)
        0: begin
          mark = 8 + int'(pick(act_total - 16));
          while (act_taken < mark) @(posedge clk);
        end
        1: begin
          mark = 100 + int'(pick(300));
          while (fill_taken < mark) @(posedge clk);
        end
        default: begin
          mark = 4 + int'(pick(result_total - 8));
          while (result_index < mark) @(posedge clk);
        end
      endcase
      wait_clk(int'(pick(8)));
      random_phase();
      ap_state = AP_LOOSE;
      assert_resets(1'b1, 1'b0);
      $display("rst_n at %0.1f ns after %0d results", $realtime, result_index);
      wait (rst_n);
      ap_state = AP_IDLE;
      apb_check(A_STATUS);
      wait_clk(300);
      apb_check(A_STATUS);
      apb_check(A_KBLK);
      apb_check(A_NTILE);
      apb_check(A_TOKENS);
      apb_check(A_CTRL);

      // full projection after the reset
      fill_gap_percent = 0;
      arm_sources();
      start(1'b1);
      wait_results();
      collect_done();
      $display("projection %s: exact after rst_n", case_name);
    end
  endtask

  // presetn alone while the core runs: the core finishes, the APB side reports nothing.
  task automatic test_reset_apb();
    logic [31:0] status;
    int mark;
    sink_mode = SINK_RANDOM;
    set_orders(ORDER_SCALE_LAST);
    load_case("k1024_n160_t2");
    configure();
    arm_sources();
    act_run = 1'b1;
    fill_run = 1'b1;
    start(1'b1);
    mark = 4 + int'(pick(result_total / 2));
    while (result_index < mark) @(posedge clk);
    while (apb_phase != 0 || apb_queue.size() != 0) @(posedge pclk);
    random_phase();
    assert_resets(1'b0, 1'b1);
    ap_state = AP_CORE;
    apb_queue.push_back({1'b0, A_STATUS, 32'h0});
    apb_issued++;
    while (apb_done != apb_issued) @(posedge pclk);
    $display("presetn at %0d results; STATUS %h after release, apb_pready at edge %0d", result_index,
             apb_read_data, apb_ready_edges);
    apb_check(A_KBLK);
    apb_check(A_NTILE);
    apb_check(A_TOKENS);
    apb_check(A_CTRL);
    apb_write(A_CTRL, 32'h2);
    apb_write(A_KBLK, 32'h7);
    apb_check(A_KBLK);
    apb_write(A_CTRL, 32'h3);
    apb_check(A_STATUS);
    wait_results();
    do apb_read(A_STATUS, status); while (ap_state != AP_IDLE);
    checks[G_IRQ]++;
    if (irq) fail(G_IRQ, "irq after a projection whose start was reset");
    wait_clk(300);
    $display("projection %s: all results exact after presetn, DONE 0", case_name);

    // a clean projection afterwards
    configure();
    arm_sources();
    start(1'b1);
    wait_results();
    collect_done();
    $display("projection %s: exact after presetn", case_name);
  endtask

  // Resets swept over the START and DONE crossings.
  int sweep_alive = 0;
  int sweep_cancelled = 0;

  task automatic cross_reset(int kind);
    assert_resets(kind != 1, kind != 0);
  endtask

  task automatic start_crossing(int kind, int offset);
    int taken_before;
    bit alive;
    arm_sources();
    act_run = 1'b1;
    fill_run = 1'b0;
    start(1'b1);
    while (cycle < start_cycle + offset) @(posedge clk);
    random_phase();
    ap_state = AP_LOOSE;
    cross_reset(kind);
    wait (rst_n && presetn);
    taken_before = kind == 1 ? 0 : act_taken;
    act_allowed = 1'b1;
    fill_allowed = 1'b1;
    wait_clk(START_WAIT_CYCLES);
    alive = act_taken > taken_before;
    if (alive) begin
      sweep_alive++;
      if (expected.size() == 0) push_expected();
      fill_run = 1'b1;
      wait_results();
    end else begin
      sweep_cancelled++;
      expected.delete();
    end
    act_allowed = 1'b0;
    fill_allowed = 1'b0;
    settle_idle();
    wait_clk(START_WAIT_CYCLES);
  endtask

  task automatic done_crossing(int kind, int offset);
    arm_sources();
    act_run = 1'b1;
    fill_run = 1'b1;
    start(1'b1);
    wait_results();
    while (cycle < last_result_cycle + offset) @(posedge clk);
    random_phase();
    ap_state = AP_LOOSE;
    cross_reset(kind);
    settle_idle();
    wait_clk(START_WAIT_CYCLES);
  endtask

  task automatic test_reset_cross();
    int start_span;
    int done_span;
    sink_mode = SINK_READY;
    set_orders(ORDER_SCALE_LAST);
    load_case("k256_n8_t1");
    configure();

    // crossing lengths, from the port
    arm_sources();
    act_run = 1'b1;
    fill_run = 1'b1;
    start(1'b1);
    wait (act_taken > 0);
    start_span = int'(act_first_cycle - start_cycle);
    wait_results();
    wait (irq);
    done_span = int'(cycle - last_result_cycle);
    collect_done();
    $display("START crossing %0d cycles, DONE crossing %0d cycles", start_span, done_span);

    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= start_span + 2; offset++) start_crossing(kind, offset);
      for (int offset = 0; offset <= done_span + 2; offset++) done_crossing(kind, offset);
    end
    $display("START sweep: %0d projections let through, %0d cancelled", sweep_alive, sweep_cancelled);

    arm_sources();
    start(1'b1);
    wait_results();
    collect_done();
    $display("projection %s: exact after the sweeps", case_name);
  endtask

  // START written around an rst_n release. The engine is idle with DONE clear, so the
  // reset leaves STATUS at 0 and the model stays in AP_IDLE until the write moves it to AP_RUN.
  realtime release_predicted = 0.0;

  // Edges are counted from the release: 1 is the first pclk edge after it, 0 the last one before.
  function automatic int release_edge(realtime edge_time);
    return int'($ceil((edge_time - release_predicted) / PCLK_PERIOD));
  endfunction

  task automatic start_at_release(int target);
    realtime previous;
    realtime now;
    realtime first_edge;
    int ticket;
    int starts_before;
    int completed;
    longint written;
    logic [31:0] status;
    string place;
    place = target > 0 ? $sformatf("at pclk edge %0d after rst_n release", target)
                       : $sformatf("during rst_n, at pclk edge %0d before its release", 1 - target);

    // rst_n alone from idle
    while (apb_phase != 0 || apb_queue.size() != 0) @(posedge pclk);
    wait_clk(int'(pick(6)));
    random_phase();
    assert_resets(1'b1, 1'b0);

    // The sequencer releases on the clk edge that completes the minimum, so the release time
    // follows from the clk period and the edges counted so far. Writes at edges 1 and 2 need
    // it, because their setup phase starts before the release.
    @(posedge clk);
    previous = $realtime;
    @(posedge clk);
    now = $realtime;
    #0.001;
    release_predicted = now + (CORE_RESET_CLK - core_reset_clk_edges) * (now - previous);

    // sources armed after the bench has seen the reset
    arm_sources();
    push_expected();
    act_run = 1'b1;
    fill_run = 1'b1;

    // CTRL write queued three edges ahead
    do @(posedge pclk); while (release_edge($realtime) < target - 3);
    checks[G_BENCH]++;
    if (release_edge($realtime) != target - 3)
      fail(G_BENCH, $sformatf("START %s: queued too late, at edge %0d", place, release_edge($realtime)));

    // The write is queued 1 ns after the edge, so that the master takes it at the next edge
    // whatever order the two processes run in.
    #1;
    starts_before = starts_taken;
    ticket = apb_issued++;
    apb_queue.push_back({1'b1, A_CTRL, 32'h3});
    wait (apb_done > ticket);
    written = cycle;
    completed = release_edge($realtime);
    first_edge = $realtime + (1 - completed) * PCLK_PERIOD;

    // A write in progress at the release waits until the release has crossed, which takes at least
    // one pclk edge after it, and ends with the edge after the crossing window at the latest.
    checks[G_APB]++;
    if (completed < (target > 2 ? target : 2) || completed > (target > CORE_CROSSING_PCLK ? target : CORE_CROSSING_PCLK + 1))
      fail(G_APB, $sformatf("START %s: write completed at edge %0d after the release", place, completed));
    if (starts_taken != starts_before + 1) fail(G_BENCH, "START not taken by the APB model");

    apb_read(A_STATUS, status);
    wait (rst_n);
    checks[G_BENCH]++;
    if (core_release_time < release_predicted - 0.0005 || core_release_time > release_predicted + 0.0005)
      fail(G_BENCH, $sformatf("rst_n released at %0.3f ns, predicted %0.3f ns", core_release_time,
                              release_predicted));
    checks[G_RESET]++;
    if (!status[0]) fail(G_RESET, $sformatf("START %s: STATUS reads %h after the write, BUSY lost", place, status));

    // projection from the kept START
    while (act_taken == 0 && cycle < written + START_KEPT_CYCLES) @(posedge clk);
    checks[G_RESET]++;
    if (act_taken == 0) begin
      fail(G_RESET, $sformatf("START %s: no activation taken within %0d clk cycles, projection never started",
                              place, START_KEPT_CYCLES));

      // back to idle for the next variant
      act_run = 1'b0;
      fill_run = 1'b0;
      act_allowed = 1'b0;
      fill_allowed = 1'b0;
      expected.delete();
      ap_state = AP_LOOSE;
      settle_idle();
      return;
    end
    wait_results();
    collect_done();
    $display("START %s (release %0.3f ns before pclk edge 1): projection exact, DONE", place,
             first_edge - release_predicted);
  endtask

  task automatic test_reset_start();
    int targets [5] = '{1, 2, 3, 4, 0};
    sink_mode = SINK_READY;
    set_orders(ORDER_SCALE_LAST);

    // KBLK 15 is legal in both revisions, so the final bench runs this test unchanged.
    load_case("k4096_n8_t1");
    configure();
    targets[4] = -int'(pick(3));
    foreach (targets[i]) start_at_release(targets[i]);
  endtask

  // START written around an rst_n assertion. rst_n falls between pclk edges 0 and 1 and the write's
  // access phase reaches edge target, with the engine idle or running a projection.
  task automatic start_at_assertion(int target, bit running);
    realtime edge_zero = 0.0;
    realtime phase;
    realtime done_time;
    int write_ticket;
    int read_ticket = 0;
    int starts_before;
    int completed;
    int mark;
    int last_step;
    bit cancelled;
    longint written;
    logic [31:0] status;
    string place;
    cancelled = target <= 2;
    place = $sformatf("START at pclk edge %0d after rst_n assertion, %s", target, running ? "busy" : "idle");

    // projection to cut
    if (running) begin
      arm_sources();
      act_run = 1'b1;
      fill_run = 1'b1;
      start(1'b1);
      mark = 8 + int'(pick(act_total - 16));
      while (act_taken < mark) @(posedge clk);
    end
    while (apb_phase != 0 || apb_queue.size() != 0) @(posedge pclk);

    // rst_n and the CTRL write, placed by pclk edge
    phase = 1.5 + 3.0 * real'(pick(1000)) / 1000.0;
    starts_before = starts_taken;
    apb_back_to_back = cancelled;
    last_step = target > 3 ? target - 3 : 0;
    for (int step = -2; step <= last_step; step++) begin
      @(posedge pclk);
      if (step == 0) edge_zero = $realtime;
      if (step == target - 3) begin
        #1;
        write_ticket = apb_issued++;
        apb_queue.push_back({1'b1, A_CTRL, 32'h3});
        if (cancelled) begin
          read_ticket = apb_issued++;
          apb_queue.push_back({1'b0, A_STATUS, 32'h0});
        end
      end
      if (step == 0) begin
        #(edge_zero + phase - $realtime);
        assert_resets(1'b1, 1'b0);
      end
    end

    // sources armed after the bench has seen the reset
    wait_clk(2);
    arm_sources();
    act_run = 1'b1;
    fill_run = 1'b1;
    if (!cancelled) push_expected();

    if (cancelled) begin
      // cancelled or ignored
      wait (apb_done > write_ticket);
      completed = int'(($realtime - edge_zero) / PCLK_PERIOD);
      act_allowed = 1'b0;
      fill_allowed = 1'b0;
      if (running) ap_state = AP_LOOSE;
      checks[G_APB]++;
      if (completed != target) fail(G_APB, $sformatf("%s: write completed at edge %0d", place, completed));
      checks[G_BENCH]++;
      if (starts_taken != starts_before + (running ? 0 : 1)) fail(G_BENCH, "START not modelled as written");
      wait (apb_done > read_ticket);
      apb_back_to_back = 1'b0;
      status = apb_read_data;
      checks[G_APB]++;
      if (status[1]) fail(G_APB, $sformatf("%s: STATUS reads %h after the write, DONE set", place, status));

      // BUSY clear from the third edge on
      while ($realtime < edge_zero + 3.0 * PCLK_PERIOD + 0.5) @(posedge pclk);
      ap_state = AP_IDLE;
      apb_check(A_STATUS);
      wait (rst_n);
      wait_clk(START_WAIT_CYCLES);
      apb_check(A_STATUS);
      checks[G_RESET]++;
      if (act_taken != 0 || fill_taken != 0 || irq) begin
        fail(G_RESET, $sformatf("%s: %0d activation and %0d fill beats taken, irq %b after the cancelled START",
                                place, act_taken, fill_taken, irq));
        ap_state = AP_LOOSE;
        assert_resets(1'b1, 1'b0);
        settle_idle();
      end
      $display("%s: STATUS %h after the write, no projection", place, status);

      // next START
      arm_sources();
      start(1'b1);
      wait_results();
      collect_done();
      return;
    end

    // kept until the release has crossed
    if (running) begin
      while ($realtime < edge_zero + 3.0 * PCLK_PERIOD + 0.5) @(posedge pclk);
      ap_state = AP_IDLE;
    end
    wait (apb_done > write_ticket);
    done_time = $realtime;
    written = cycle;
    completed = int'((done_time - edge_zero) / PCLK_PERIOD);
    checks[G_APB]++;
    if (completed <= target || !rst_n)
      fail(G_APB, $sformatf("%s: write completed at edge %0d without waiting for the release", place, completed));
    else if (done_time - core_release_time > (CORE_CROSSING_PCLK + 1) * PCLK_PERIOD)
      fail(G_APB, $sformatf("%s: write completed %0.1f ns after the release", place, done_time - core_release_time));
    checks[G_BENCH]++;
    if (starts_taken != starts_before + 1) begin
      fail(G_BENCH, $sformatf("%s: write completed while the model was busy", place));
      ap_state = AP_LOOSE;
      assert_resets(1'b1, 1'b0);
      settle_idle();
      return;
    end
    apb_check(A_STATUS);

    // projection from the kept START
    while (act_taken == 0 && cycle < written + START_KEPT_CYCLES) @(posedge clk);
    checks[G_RESET]++;
    if (act_taken == 0) begin
      fail(G_RESET, $sformatf("%s: no activation taken within %0d clk cycles", place, START_KEPT_CYCLES));
      act_allowed = 1'b0;
      fill_allowed = 1'b0;
      expected.delete();
      ap_state = AP_LOOSE;
      settle_idle();
      return;
    end
    wait_results();
    collect_done();
    $display("%s: waited until %0.1f ns after the release, projection exact, DONE", place,
             done_time - core_release_time);
  endtask

  task automatic test_reset_assert();
    sink_mode = SINK_READY;
    set_orders(ORDER_SCALE_LAST);
    load_case("k4096_n8_t1");
    configure();
    for (int running = 0; running < 2; running++)
      for (int target = 1; target <= 7; target++) start_at_assertion(target, running == 1);
  endtask

  // rst_n alone from power-up, before presetn has ever been asserted. The run starts every register
  // at all ones, so the APB side holds a pending START and its presetn synchronizer reads released.
  bit core_alone_at_power_up = 0;

  task automatic power_up_core_alone();
    apb_unknown = 1'b1;
    core_alone_at_power_up = 1'b1;
    assert_resets(1'b1, 1'b0);
    wait (rst_n);
    wait_clk(int'(pick(201)));
    random_phase();
    $display("presetn %0.1f ns after the rst_n release", $realtime - core_release_time);
    assert_resets(1'b0, 1'b1);
  endtask

  // act_tready and fill_ready were judged low throughout, and STATUS read 0 after presetn.
  task automatic test_reset_power();
    checks[G_BENCH]++;
    if (!core_alone_at_power_up) fail(G_BENCH, "reset_power must be the first test of its run");
    sink_mode = SINK_READY;
    set_orders(ORDER_SCALE_LAST);
    run_projection("k4096_n8_t1", 1'b1, 1'b0);
  endtask

  task automatic test_seeds();
    string names [8] = '{"seed0", "seed1", "seed2", "seed3", "seed4", "seed5", "corner_k256_n16_t2",
                         "corner_k512_n80_t2"};
    noisy_idle = 1'b1;
    act_extra_tlast = 1'b1;
    foreach (names[i]) begin
      sink_mode = int'(pick(4));
      set_orders(int'(pick(5)));
      for (int h = 0; h < MAX_HALVES; h++) begin
        if (pick(3) == 0) half_order[h] = int'(pick(5));
        half_first_bank[h] = int'(pick(4));
      end
      fill_gap_percent = int'(pick(3)) * 10;
      fill_gap_max = 1 + int'(pick(8));
      act_gap_percent = int'(pick(3)) * 10;
      run_projection(names[i], pick(2) == 1, 1'b0);
    end
  endtask

  // MAIN
  // A run may list several tests, separated by commas, which run one after the other.
  string test_names [$];

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "fillrate": test_fillrate();
      "shapes": test_shapes();
      "halfload": test_halfload();
      "backpressure": test_backpressure();
      "reconfig": test_reconfig();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_assert": test_reset_assert();
      "reset_power": test_reset_power();
      "reset_cross": test_reset_cross();
      "reset_start": test_reset_start();
      "seeds": test_seeds();
      default: fail(G_BENCH, {"unknown test ", name});
    endcase
  endtask

  initial begin
    int from = 0;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    script_random = script_random ^ {32'(seed), 32'(seed * 7919)};
    port_random = port_random ^ {32'(seed * 104729), 32'(seed)};
    for (int i = 0; i <= test.len(); i++) begin
      if (i == test.len() || test[i] == ",") begin
        test_names.push_back(test.substr(from, i - 1));
        from = i + 1;
      end
    end

    if (test_names[0] == "reset_power") power_up_core_alone();
    else assert_resets(1'b1, 1'b1);
    wait (rst_n && presetn);
    wait_clk(10);
    apb_check(A_STATUS);
    apb_check(A_ID);

    foreach (test_names[i]) run_test(test_names[i]);
    wait_clk(50);
    if (expected.size() != 0) fail(G_RESULT, $sformatf("%0d result beats never came", expected.size()));
    finish_run();
  end

  initial begin
    #5ms;
    fail(G_BENCH, "simulation time limit");
    finish_run();
  end

endmodule
