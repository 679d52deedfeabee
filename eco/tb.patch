--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -87,6 +87,84 @@
     return codes, d, dmin, sc, m
 
 
+# Token 0 of a corner case has activations of 127 in the first super-block of
+# banks 0 and 1. In the rounding rows bank 0 puts a partial there that one
+# wrong rounding moves by 2, and bank 1 takes back all but about 128 or 190 of
+# it exactly, so that the difference survives the rounding to BF16. S1 of bank
+# 0 is 127 x 132105 = 2^24 + 119, which is odd and rounds up to even as FP32.
+ROUNDING_SUM = 132105
+
+
+def group_terms(total):
+    """sc and code sums of the eight groups of a super-block with sum(sc x codes) = total."""
+    whole, rest = divmod(total, 63)
+    sums = []
+    for _ in range(7):
+        sums.append(min(whole, 480))
+        whole -= sums[-1]
+    assert whole == 0
+    return [63] * 7 + [rest], sums + [1 if rest else 0]
+
+
+def group_codes(sums):
+    codes = []
+    for total in sums:
+        group = [15] * (total // 15) + ([total % 15] if total % 15 else [])
+        codes += group + [0] * (32 - len(group))
+    return codes
+
+
+def rounding_row(k, hazard):
+    # s1: a rounding of S1 to FP32 before d x S1 gives 192 instead of 190.
+    # window: dmin x S2 lies below the window, and the exact sum without it
+    # breaks the tie of d x S1 the other way (126 instead of 128).
+    # twice: rounding d x S1 before subtracting dmin x S2 gives 128 instead of 126.
+    quarter = k // 4
+    codes = [0] * k
+    d = [0] * (k // 256)
+    dmin = [0] * (k // 256)
+    sc = [0] * (k // 32)
+    m = [0] * (k // 32)
+
+    sc[:8], sums = group_terms(ROUNDING_SUM)
+    codes[:256] = group_codes(sums)
+    d[0] = 0x3FC0 if hazard == "s1" else 0x3F80
+    if hazard != "s1":
+        m[0] = 1
+        dmin[0] = 0x0D80 if hazard == "window" else 0x3980
+
+    first = quarter // 32
+    sc[first:first + 8], sums = group_terms((ROUNDING_SUM - 1) // 2)
+    codes[quarter:quarter + 256] = group_codes(sums)
+    d[quarter // 256] = 0xC040 if hazard == "s1" else 0xC000
+    return codes, d, dmin, sc, m
+
+
+# Bank 0 of the negative tie row has d x S1 - dmin x S2 = 381/32 - 1048512, which
+# lies exactly halfway between two FP32 values, the lower of them odd, so it rounds
+# away from zero to -1048500.125. A low bit lost from the magnitude of the negative
+# sum rounds it to -1048500.0625 instead. Bank 1 adds dmin x S2 back exactly, so the
+# row gives 11.875 against 11.9375.
+def negative_tie_row(k):
+    quarter = k // 4
+    codes = [0] * k
+    d = [0] * (k // 256)
+    dmin = [0] * (k // 256)
+    sc = [0] * (k // 32)
+    m = [0] * (k // 32)
+
+    sc[:8], sums = group_terms(3)
+    codes[:256] = group_codes(sums)
+    d[0] = 0x3D00
+    m[:8] = [63, 63, 63, 63, 6, 0, 0, 0]
+    dmin[0] = 0x3F80
+
+    first = quarter // 32
+    m[first:first + 8] = m[:8]
+    dmin[quarter // 256] = 0xBF80
+    return codes, d, dmin, sc, m
+
+
 def corner_row(rng, k, style):
     if style == "realistic":
         return realistic_row(rng, k)
@@ -113,20 +191,25 @@
     if style == "zero_codes":
         _, d, dmin, sc, m = realistic_row(rng, k)
         return [0] * k, d, dmin, sc, m
+    if style == "negative_tie":
+        return negative_tie_row(k)
+    if style.startswith("rounding_"):
+        return rounding_row(k, style[len("rounding_"):])
     raise ValueError(style)
 
 
 CORNER_STYLES = ["realistic", "bits", "large", "small", "wide", "cancel", "near_cancel", "flushed", "extreme",
-                 "zero_codes"]
+                 "zero_codes", "rounding_s1", "rounding_window", "rounding_twice"]
+ROUNDING_STYLES = ["negative_tie", "rounding_s1", "rounding_window", "rounding_twice"]
 
 
 # CASE BUILDING
 
-def build(seed, k, n, tokens, corner=False, token_scales=None, true_k=None):
+def build(seed, k, n, tokens, corner=False, token_scales=None, true_k=None, styles=CORNER_STYLES):
     rng = random.Random(seed)
     rows = []
     for row in range(n):
-        style = CORNER_STYLES[row % len(CORNER_STYLES)] if corner else "realistic"
+        style = styles[row % len(styles)] if corner else "realistic"
         rows.append(corner_row(rng, k, style))
     codes, d, dmin, sc, m = (list(column) for column in zip(*rows))
 
@@ -205,6 +288,8 @@
         ("corner_k2048_n16_t2", dict(seed=10, k=2048, n=16, tokens=2, corner=True,
                                      token_scales=[0x00400000, 0x7FC00000])),
         ("k1536_padded_n40_t2", dict(seed=11, k=2048, n=40, tokens=2, true_k=1536)),
+        ("rounding_k1024_n16_t2", dict(seed=12, k=1024, n=16, tokens=2, corner=True, styles=ROUNDING_STYLES,
+                                       token_scales=[0x3F800000, 0x3C812345])),
     ]
     rng = random.Random(20)
     for index in range(6):
--- a/tb/gemv_tb.sv
+++ b/tb/gemv_tb.sv
@@ -6,7 +6,7 @@
   localparam int FILL_TO_READ_W = 10;
   localparam int FILL_TO_READ_S = 24;
   localparam int LATENCY_MAX = 23;
-  localparam int LATENCY_DESIGN = 21;
+  localparam int LATENCY_DESIGN = 23;
   localparam int CORE_RESET_CLK = 40;
   localparam int CORE_RESET_PCLK = 5;
   localparam int APB_RESET_PCLK = 5;
@@ -175,7 +175,7 @@
   task automatic fail(int group, string message);
     errors[group]++;
     error_total++;
-    if (error_total <= 30) $display("ERROR at %0.1f ns [%s]: %s", $realtime, group_names[group], message);
+    if (errors[group] <= 10) $display("ERROR at %0.1f ns [%s]: %s", $realtime, group_names[group], message);
   endtask
 
   task automatic finish_run();
@@ -213,6 +213,11 @@
     return port_random[55:24];
   endfunction
 
+  function automatic logic [31:0] script_word();
+    script_random = step_random(script_random);
+    return script_random[55:24];
+  endfunction
+
   // CASE DATA
   string case_name;
   logic [31:0]  config_mem [0:6];
@@ -234,14 +239,38 @@
   int half_wbase [MAX_HALVES] = '{default: 0};
   int half_sbase [MAX_HALVES] = '{default: 0};
 
+  int weight_total = 0;
+  int scale_total = 0;
+  bit values_free = 0;           // beats and their order are checked, result values are not
+
+  task automatic plan_half_loads();
+    int tiles = n_size / 8;
+    int per_half = 8192 / k_size;
+    halves = 0;
+    weight_total = 0;
+    scale_total = 0;
+    while (tiles > 0) begin
+      half_tiles[halves] = tiles < per_half ? tiles : per_half;
+      half_wbeats[halves] = half_tiles[halves] * k_size / 64;
+      half_sbeats[halves] = (half_tiles[halves] * k_size + 511) / 512;
+      half_wbase[halves] = weight_total;
+      half_sbase[halves] = scale_total;
+      weight_total += 4 * half_wbeats[halves];
+      scale_total += 4 * half_sbeats[halves];
+      tiles -= half_tiles[halves];
+      halves++;
+    end
+    act_total = tokens * k_size / 8;
+    result_total = tokens * n_size / 2;
+  endtask
+
+  // The final model writes its cases into the build folder.
   task automatic load_case(string name);
     string path;
-    int tiles;
-    int per_half;
-    int weight_sum;
-    int scale_sum;
     case_name = name;
-    path = {"tests/cases/", name, "/"};
+    values_free = 1'b0;
+    config_mem = '{default: '0};
+    path = {"build/final/tests/cases/", name, "/"};
     $readmemh({path, "config.hex"}, config_mem);
     $readmemh({path, "act.hex"}, act_mem);
     $readmemh({path, "stok.hex"}, stok_mem);
@@ -252,30 +281,32 @@
     k_size = 256 * (int'(config_mem[0]) + 1);
     n_size = 8 * (int'(config_mem[1]) + 1);
     tokens = int'(config_mem[2]) + 1;
-    tiles = n_size / 8;
-    per_half = 8192 / k_size;
-    halves = 0;
-    weight_sum = 0;
-    scale_sum = 0;
-    while (tiles > 0) begin
-      half_tiles[halves] = tiles < per_half ? tiles : per_half;
-      half_wbeats[halves] = half_tiles[halves] * k_size / 64;
-      half_sbeats[halves] = (half_tiles[halves] * k_size + 511) / 512;
-      half_wbase[halves] = weight_sum;
-      half_sbase[halves] = scale_sum;
-      weight_sum += 4 * half_wbeats[halves];
-      scale_sum += 4 * half_sbeats[halves];
-      tiles -= half_tiles[halves];
-      halves++;
-    end
-    act_total = tokens * k_size / 8;
-    result_total = tokens * n_size / 2;
-    if (act_total != int'(config_mem[3]) || weight_sum != int'(config_mem[4]) ||
-        scale_sum != int'(config_mem[5]) || result_total != int'(config_mem[6]))
+    plan_half_loads();
+    if (act_total != int'(config_mem[3]) || weight_total != int'(config_mem[4]) ||
+        scale_total != int'(config_mem[5]) || result_total != int'(config_mem[6]))
       fail(G_BENCH, $sformatf("case %s: beat counts do not match its configuration", name));
+    if (k_size % 1024 != 0) fail(G_BENCH, $sformatf("case %s: K=%0d is not whole super-blocks", name, k_size));
     $display("case %s: K=%0d N=%0d tokens=%0d half-loads=%0d", name, k_size, n_size, tokens, halves);
   endtask
 
+  // Random beats for a K that the final format does not allow. Such a projection
+  // must still take its beats, stream N results per token and end.
+  task automatic load_random_case(int k, int n, int token_count);
+    case_name = $sformatf("random_k%0d_n%0d_t%0d", k, n, token_count);
+    values_free = 1'b1;
+    k_size = k;
+    n_size = n;
+    tokens = token_count;
+    plan_half_loads();
+    for (int i = 0; i < act_total; i++) act_mem[i] = {script_word(), script_word()};
+    for (int t = 0; t < tokens; t++) stok_mem[t] = script_word();
+    for (int i = 0; i < weight_total; i++) weight_mem[i] = {16{script_word()}};
+    for (int i = 0; i < scale_total; i++) scale_mem[i] = {16{script_word()}};
+    for (int i = 0; i < result_total; i++) result_mem[i] = '0;
+    $display("case %s: K=%0d N=%0d tokens=%0d half-loads=%0d, values not checked", case_name, k_size, n_size,
+             tokens, halves);
+  endtask
+
   // FILL PLAN
   typedef struct packed {
     logic        scale;
@@ -480,7 +511,7 @@
       if (expected.size() == 0) begin
         fail(G_RESULT, $sformatf("result beat %h without a projection", res_tdata));
       end else begin
-        if (res_tdata != expected[0][31:0] || res_tlast != expected[0][32])
+        if ((!values_free && res_tdata != expected[0][31:0]) || res_tlast != expected[0][32])
           fail(G_RESULT, $sformatf("%s beat %0d: got %h last %b, expected %h last %b", case_name,
                                    result_index, res_tdata, res_tlast, expected[0][31:0], expected[0][32]));
         if (!result_seen) begin
@@ -938,6 +969,10 @@
 
   task automatic run_projection(string name, bit irq_enable, bit measure);
     load_case(name);
+    run_loaded(irq_enable, measure);
+  endtask
+
+  task automatic run_loaded(bit irq_enable, bit measure);
     configure();
     arm_sources();
     act_run = 1'b1;
@@ -946,7 +981,8 @@
     wait_results();
     collect_done();
     checks[G_RESULT]++;
-    $display("projection %s: %0d result beats exact, %0d fill stalls", name, result_total, fill_stalls);
+    $display("projection %s: %0d result beats %s, %0d fill stalls", case_name, result_total,
+             values_free ? "counted" : "exact", fill_stalls);
     if (measure) begin
       measure_latency();
       check_pass_timing();
@@ -1123,14 +1159,19 @@
   endtask
 
   task automatic test_shapes();
-    string names [6] = '{"k256_n8_t1", "k768_n96_t2", "k2304_n32_t2", "k4096_n8_t1", "k4096_n8_t2",
-                         "corner_k512_n80_t2"};
+    string names [7] = '{"k1024_n8_t1", "k3072_n40_t2", "k2048_n32_t2", "k4096_n8_t1", "k4096_n8_t2",
+                         "corner_k1024_n80_t2", "k1536_padded_n40_t2"};
     sink_mode = SINK_READY;
     foreach (names[i]) begin
       set_orders(i % 2 == 0 ? ORDER_SCALE_LAST : ORDER_SCALE_FIRST);
       run_projection(names[i], i % 2 == 1, 1'b1);
     end
     report_latency();
+
+    // KBLK 4, with 1.25 super-blocks in each bank's quarter and a half-used last scale beat
+    set_orders(ORDER_SCALE_LAST);
+    load_random_case(1280, 56, 2);
+    run_loaded(1'b1, 1'b0);
   endtask
 
   task automatic test_halfload();
@@ -1155,18 +1196,18 @@
 
     half_order[0] = ORDER_BANK_SCALE_FIRST;
     half_order[1] = ORDER_RANDOM;
-    run_projection("k768_n96_t2", 1'b1, 1'b1);
+    run_projection("k3072_n40_t2", 1'b1, 1'b1);
     checks[G_FILL]++;
     if (fill_stalls == 0) fail(G_FILL, "bank-by-bank order never stalled the port");
 
     set_orders(ORDER_BANK_WEIGHT_FIRST);
-    run_projection("k2304_n32_t2", 1'b0, 1'b1);
+    run_projection("k2048_n32_t2", 1'b0, 1'b1);
 
     // The bank that ends one half-load with its scale beats starts the next with weight beats.
     for (int last_bank = 0; last_bank < 4; last_bank++) begin
       set_orders(ORDER_BANK_WEIGHT_FIRST);
       for (int h = 0; h < MAX_HALVES; h++) half_first_bank[h] = (last_bank + 1 + 3 * h) % 4;
-      run_projection("k768_n96_t2", 1'b0, 1'b1);
+      run_projection("k3072_n40_t2", 1'b0, 1'b1);
     end
     report_latency();
   endtask
@@ -1181,11 +1222,11 @@
     end
     sink_mode = SINK_SPARSE;
     set_orders(ORDER_BANK_SCALE_FIRST);
-    run_projection("k2304_n32_t2", 1'b0, 1'b0);
+    run_projection("k2048_n32_t2", 1'b0, 1'b0);
     sink_mode = SINK_LONG_STALLS;
     set_orders(ORDER_SCALE_FIRST);
     fill_gap_percent = 0;
-    run_projection("k768_n96_t2", 1'b1, 1'b0);
+    run_projection("k3072_n40_t2", 1'b1, 1'b0);
     for (int first_bank = 0; first_bank < 4; first_bank++) held_projection(first_bank);
   endtask
 
@@ -1305,7 +1346,7 @@
     act_overrun = 1'b0;
     fill_overrun = 1'b0;
     apb_write(A_CTRL, 32'h0);
-    load_case("k256_n8_t1");
+    load_case("k1024_n8_t1");
     configure();
     arm_sources();
     start(1'b1);
@@ -1318,7 +1359,7 @@
   // A projection cut by rst_n at a random point, then a clean one. The cuts fall in the
   // activation load, in the fill before any result, and among the results.
   task automatic test_reset_core();
-    string names [3] = '{"k1024_n160_t2", "k768_n96_t2", "k2304_n32_t2"};
+    string names [3] = '{"k1024_n160_t2", "k3072_n40_t2", "k2048_n32_t2"};
     int mark;
     foreach (names[i]) begin
       sink_mode = i == 2 ? SINK_LONG_STALLS : SINK_RANDOM;
@@ -1477,7 +1518,7 @@
     int done_span;
     sink_mode = SINK_READY;
     set_orders(ORDER_SCALE_LAST);
-    load_case("k256_n8_t1");
+    load_case("k1024_n8_t1");
     configure();
 
     // crossing lengths, from the port
@@ -1493,12 +1534,21 @@
     collect_done();
     $display("START crossing %0d cycles, DONE crossing %0d cycles", start_span, done_span);
 
+    // A START let through after presetn copies the reset values (K = 256, N = 8, one token), which the
+    // final format does not allow. Sweeps with presetn therefore run random beats of that shape, whose
+    // result values are undefined, so that every projection has the same shape whichever way it went.
     for (int kind = 0; kind < 3; kind++) begin
+      if (kind == 1) begin
+        load_random_case(256, 8, 1);
+        configure();
+      end
       for (int offset = 0; offset <= start_span + 2; offset++) start_crossing(kind, offset);
       for (int offset = 0; offset <= done_span + 2; offset++) done_crossing(kind, offset);
     end
     $display("START sweep: %0d projections let through, %0d cancelled", sweep_alive, sweep_cancelled);
 
+    load_case("k1024_n8_t1");
+    configure();
     arm_sources();
     start(1'b1);
     wait_results();
@@ -1795,9 +1845,15 @@
     run_projection("k4096_n8_t1", 1'b1, 1'b0);
   endtask
 
+  task automatic test_rounding();
+    sink_mode = SINK_READY;
+    set_orders(ORDER_SCALE_LAST);
+    run_projection("rounding_k1024_n16_t2", 1'b1, 1'b0);
+  endtask
+
   task automatic test_seeds();
-    string names [8] = '{"seed0", "seed1", "seed2", "seed3", "seed4", "seed5", "corner_k256_n16_t2",
-                         "corner_k512_n80_t2"};
+    string names [8] = '{"seed0", "seed1", "seed2", "seed3", "seed4", "seed5", "corner_k2048_n16_t2",
+                         "corner_k1024_n80_t2"};
     noisy_idle = 1'b1;
     act_extra_tlast = 1'b1;
     foreach (names[i]) begin
@@ -1833,6 +1889,7 @@
       "reset_cross": test_reset_cross();
       "reset_start": test_reset_start();
       "seeds": test_seeds();
+      "rounding": test_rounding();
       default: fail(G_BENCH, {"unknown test ", name});
     endcase
   endtask
