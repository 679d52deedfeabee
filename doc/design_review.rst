Powellite-GEMV design review
============================

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across the
levels and corners, the clock and power plans, and the design's own hazards.
R1 to R10 are the faults that this showed. R11 to R14 were found by working
further cases through the corrected plan. R16 to R22 come from a review of
the plan's Final revision section by a reviewer outside the plan, who had
only the requirements and the plan. Two of its seven findings (R18 and R19)
are checks that found no fault. Each row gives the failing case, its
severity, the fix now in the plan or the reason there is none, and the test
or run that covers it.

The bench runs named below are workload, fillrate, shapes, halfload,
backpressure, reconfig, reset_core, reset_apb, reset_cross and seeds. All of
them pass on the frozen base RTL (run top-function-2 in the runs table).
The final revision has neither RTL nor a reference model yet.

* R9 stays open. The rule and its cost are in the plan, and the interface
  now states what another KBLK does (R21), but nothing has yet shown that
  zero codes and zero activations add nothing to a result.
* The final part of R6 is closed for K = 1024 and open for K = 3072. The
  final revision keeps the fill path and its counts, and halfload ran
  K = 1024 on it (top-function-2). No bench case has K = 3072.
* R3 and the final part of R2 stay open. The plan now gives the lanes, the
  scale reads and the FP step edge by edge, and the review's recount agrees
  with both the lane rate and the 22 cycles, but their covering runs need
  the final RTL.

* R2: bench_max_latency_cycles is 21 (top-function-2, and again in
  top-signoff-2), and the stage slack check gives every register group of
  the routed bank positive setup slack at SS, the least +2.4 ps at the
  weight SRAMs' write data (bank-backend-7). At the top, 4 of 189 groups
  miss on top-backend-6: the scan inputs of banks 3 and 2 (-71.0 and
  -13.1 ps), the scale stage's sum (-12.3 ps) and the result FIFO
  (-0.8 ps), so R2 stays open at the top.
* R7: top-backend-6 and top-backend-7 routed the strip as built with 0
  overflow at global route. The congestion map in the runs folder is
  top-backend-7's global route (the top back-end record, sixth pass); the
  strip is the busiest part of the die, most of all its west part, with no
  overflow. The eco route of top-backend-8 stalled in that west part.
* R8: the flat clock script on bank-backend-7 and top-backend-6 measured
  497.7 ps from the clk pin to the latest sink (limit 595), 229.9 to
  259.7 ps to the bank pins (budget 280), 235.6 ps inside each bank (budget
  285) and 85.2 ps of spread over both levels (limit 100). R8 is met in the
  base revision; the final revision is not run.
* R10 is covered by the first synthesis (bank-synth-1). R15 was found by the
  fillrate run.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A half-load holds 65,536 codes, so a 4096 x 4096 projection always
       streams. It fills 576 beats per 512 compute cycles and takes 73,728
       cycles per token plus 512 for the activations, against the 65,536
       that the compute rate gives.
     - high
     - None inside the block, because the 512-bit port carries 4.5 bits per
       code. The plan states both rates, a second goal holds the streamed
       rate at 227.0 codes per cycle, and the 4096 x 4096 figure is a listed
       miss with its cause.
     - workload (codes_per_cycle and stream_codes_per_cycle), and a pending
       entry with the cycles per token of a streamed run at K = 4096
   * - R2
     - An accumulator of up to eight stages gives 28 cycles of latency, and
       an FP subtraction in series in the final revision gives 24, against
       23.
     - high
     - An edge-by-edge budget for both revisions, bank 10 (final 11) and top
       11, so 21 (final 22). The top adds the four partials with one
       rounding, and the final bank uses a three-operand accumulate.
     - workload and halfload (latency_cycles) in both revisions, and the
       placed timing at SS of every stage
   * - R3
     - In the final revision a 32-code group closes for all eight rows every
       four cycles. A lane that corrects one row per cycle falls behind by
       the eighth cycle.
     - high
     - Two integer lanes, each with both products, serve two rows per cycle.
     - shapes in the final revision at K = 1024 and 4096, seeds with random
       scales and mins, and mutants in the lane
   * - R4
     - The last scale beat is taken at cycle t and written over t+1 to t+16,
       while the switched half's first scale read comes near t+13 on the same
       single-port SRAM.
     - high
     - A half-load is complete only when all its beats are counted and both
       holding registers have drained.
     - halfload, ending half-loads on a scale beat and on a weight beat with
       the engine waiting, and an RTL assertion that no SRAM is read and
       written in one cycle
   * - R5
     - rst_n in mid-projection clears the core's copy of a toggle request
       while the pclk side stays set, and a projection that nobody asked for
       starts two cycles after release. presetn alone returns K and N to
       their reset values under a running sequencer.
     - high
     - The core copies the configuration when the synchronized start
       arrives, and either reset clears both ends of each handshake. The
       interface note states what each reset does.
     - reset_core, reset_apb and reset_cross, at the minimum lengths, alone
       and together, with an access in the first cycle after each reset
   * - R6
     - K = 768 gives 10.67 tiles per half and K = 2304 gives 13.5 scale
       beats, so a bank that waits for a rounded count hangs or switches
       early.
     - medium
     - T = floor(8192/K) tiles, T x K/64 weight beats and ceil(T x K/512)
       scale beats, with the unused words of a half-used scale beat ignored.
     - shapes with K = 256 and N = 8, K = 768, 2304, and 4096 with N = 8
       (base), and K = 1024 and 3072 (final)
   * - R7
     - About 830 wires cross the north strip between banks 0 and 1. A 25 um
       strip gives about 1,100 horizontal tracks after the global-route
       adjustment, 76% taken before the strip's own logic and pins.
     - medium
     - The strip is about 40 um high, derived from the M2, M4 and M6 tracks,
       and the top about 500 x 260 um.
     - the top's first global route (overflow and congestion map)
   * - R8
     - A bank of 300 ps and a top of 250 ps of mean insertion give 577 ps
       with the 5% late derate, which leaves 18 ps for the spread over 44
       SRAM clock pins and 15,000 flops.
     - medium
     - The budget is on the latest sink, 567 ps underated over both levels,
       with the bank at most 285 ps and the top at most 280 ps to the bank
       pins. SRAM clock pins are on the register tree.
     - the flat insertion and skew script at SS with derates, at both levels
       and in both revisions
   * - R9
     - In the final revision K = 1536 puts 1.5 super-blocks in each bank's
       quarter, which needs more than one scale word per 64 codes.
     - medium
     - K is a multiple of 1024 in the final revision. A host pads any other
       K with zero codes and zero activations, and the plan states the cost.
     - shapes in the final revision, with K = 1536 run as 2048
   * - R10
     - ROWS = 10 gives a 320-bit word (1.6 words per beat), 320 scale words
       per half and 1.25 corrections per cycle.
     - low
     - The plan states that another ROWS reopens the beat packing, the scale
       store and the lane rate.
     - the first synthesis cell count, recorded with the ROWS decision
   * - R11
     - A K written between two projections reaches the activation buffer
       and the banks' beat counts only after the start, so the first beats
       of the new projection are placed and counted with the old K.
     - high
     - The configuration is copied into clk registers at START, and act\_
       and fill\_ take nothing before START.
     - reconfig
   * - R12
     - A half released at its last weight read is refilled while the
       correction lane still reads its last scale words, and the new scale
       beat overwrites them.
     - high
     - A half is freed only after the last scale read of its last token
       pass.
     - backpressure, with a scale beat waiting at the port for the released
       half
   * - R13
     - The other domain's reset asserts asynchronously into running
       handshake logic, and an edge detector sees a rising request that
       starts a projection.
     - high
     - Each reset reaches the other domain through a plain two-flop
       synchronizer, and the start handshake is four-phase with no edge
       detector.
     - reset_cross
   * - R14
     - A DMA that sends each bank's weights in one piece fills both halves of
       bank 0, and bank 0's first beat of half-load 2 then blocks the port.
       It waits for a half that only the computation of half-load 0 frees,
       and that computation needs beats queued behind it.
     - high
     - Fixed in the specification: every beat of half-load h comes before
       any beat of h+1. The integration notes state the rule.
     - an assertion in the bench's DMA, active in every run
   * - R15
     - With the interleaved order the fill port stalls one cycle at the last
       beat of every half-load, so a streamed half-load takes 577 port
       cycles and the rate is 227.2 codes per cycle, not 227.6.
     - low
     - None in the RTL: the router holds a half-load's last beat until it
       can go straight to its bank, which keeps the fill-to-read offsets
       exact. The interface note states the cost, and 227.2 meets the goal
       of 227.0.
     - fillrate, which fails on any other stall
   * - R16
     - One FP step takes rows 0 to 7 at edges 36 to 43 of a super-block,
       while the next super-block's group 0 writes the sums of rows 6 and 7
       at edge 42. Row 7 then converts the new super-block's first term
       instead of its own total, on every pair of back-to-back
       super-blocks.
     - high
     - Each row has holding registers for S1 and S2 (8 x 48 flops), which
       take group 7's sums, and the FP step reads only them. They are in
       the plan's area count.
     - shapes in the final revision at K = 2048 and 4096, where every tile
       has back-to-back super-blocks. This bench does not exist yet.
   * - R17
     - The plan said that each (sc, m) pair arrives before its 32-code group
       closes, which is false for rows 6 and 7 of group 0. A pair is needed
       when the lane takes its row, and a row-by-row order brings row 7's
       word 1 at edge 21, 11 cycles late. The start edge, the order, reads
       during a pause, the storage and the way group ends are found from
       the step pins were not stated.
     - high
     - Reads start with each super-block's first step and go word by word
       in address order, one per step, with row 7 one cycle ahead of need
       at groups 0 and 2. The steps of a tile are consecutive, 1,024 flops
       hold the words, and group ends and super-block starts come from
       ``step_addr``.
     - seeds in the final revision with a different (sc, m) pair in every
       group and row, so that a late or misplaced word changes a result.
       This bench does not exist yet.
   * - R18
     - Release while the last super-block is read. The reads tied to steps
       end with the release step's own read, before ``status_full`` falls.
     - none
     - None needed. The bank keeps the base revision's release timing.
     - backpressure in the final revision, not run yet
   * - R19
     - Latency of the final revision, counted edge by edge, is 11 edges in
       the bank and 11 in the top, 22 against 23.
     - none
     - None needed. The new contents of edges 5 to 10 keep the same edges.
     - workload and halfload (latency_cycles) in the final revision, not run
       yet
   * - R20
     - The plan gave 31,216 cells for the first synthesis and also said it
       had not run, and its "8% more logic (27,000 cells)" is below that
       synthesis. The flops that the final format needs take more than the
       8% on their own. The top's width used a 107 um bank (499 um), where
       the frozen bank is 109.0 um and the built top 510 um.
     - medium
     - The plan counts the added logic (1,897 flops, about 6,300 cells) and
       gives about 48.4% starting and 54% routed utilization, against a
       limit of 70% routed from the placement density target. Rows per bank
       quotes bank-synth-1. The top is given as built, 510 x 258 um, with
       the clock pin at x 272.0 um.
     - the final revision's first synthesis and placement (utilization and
       the north end's bins), not run yet
   * - R21
     - The final revision did not say what a KBLK other than 3, 7, 11 or 15
       does.
     - medium
     - The interface states it. Nothing checks KBLK, and the projection
       takes that K's beats, streams its results and ends, with undefined
       values. The bank also ends a super-block at each tile end, so every
       tile gives its partials.
     - a final-revision bench case with KBLK = 4 that checks the beat
       counts and the end of the projection. It does not exist yet.
   * - R22
     - The final format's arithmetic was not stated. S1 reaches 26 bits, so
       converting it to FP32 rounds twice (S1 = 2^24 + 1 and d = 1.5 give
       25,165,826 with one rounding, 25,165,824 with two), and two
       roundings of the three-operand accumulate turn 2^24 + 1 - 1 into
       16,777,215.
     - high
     - The plan's Arithmetic section states the format once: exact dot,
       asum, S1 (26 bits) and S2 (22 bits), unsigned sc and m, exact
       products, and one rounding per super-block in the window of the
       top's sum, from A = +0 over the K/1024 super-blocks.
     - corner tests of a final-revision reference model, with both failing
       cases, and the final bench against that model. Neither exists yet.
