Powellite-GEMV design review
============================

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across the
levels and corners, the clock and power plans, and the design's own hazards.
R1 to R10 are the faults that this showed. R11 to R14 were found by working
further cases through the corrected plan. Each row gives the failing case,
its severity, the fix now in the plan or the reason there is none, and the
test or run that covers it.

The bench runs named below are workload, fillrate, shapes, halfload,
backpressure, reconfig, reset_core, reset_apb, reset_cross and seeds. All of
them pass on the frozen base RTL (run top-function-2 in the runs table). The
rows whose cover is a final-revision run (R3, R9, and the final parts of R2
and R6) stay open until that revision exists.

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
