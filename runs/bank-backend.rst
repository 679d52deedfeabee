Bank back end, first pass
=========================

bank-backend-1 took the bank from bank-place-3 through the clock tree,
global route, detailed route, the final database, GDS and the per-corner
views, and ran the whole ``signoff`` on it. Detailed routing stopped at 8
markers, so the final stages ran on the database that the router left
(``droute_failed.odb``, copied by hand) and outside make. The run is a
first look, not a reproducible result, and the verdict is SIGNOFF FAIL with
22 checks passing and 6 failing.

==================  ============  ===================  ========  ===========
stage               SS WNS (ps)   SS TNS (ps)          SS hold   FF hold
==================  ============  ===================  ========  ===========
place (ideal)       +0.5          0                    n/a       n/a
cts                 +1.1          0                    +19.7     +12.0
route_global        -16.2         -19.0                +29.8     +12.1
final (extracted)   -8.8          -30.3                +12.5     -1.2
==================  ============  ===================  ========  ===========

* Global route had no overflow. Detailed route took about 27 minutes on 8
  threads and went from 8,465 markers to 8, which stayed from iteration 6
  to 33.
* Clock: 245 ps of insertion from the clk pin (budget 285), skew 50.5 ps by
  the flow's measure (aim 30); sign-off read clock_latency_ns 0.226,
  clock_skew_ns 0.047 and port_skew_ns 0.022.
* 37,000 cells without fill and taps, 48% utilization, 77.7 mW, static IR
  drop 0.43% (the bank's share is 0.6%). LVS passed.

Failing items, in the tool's words:

* slack: ``setup/func/SS: -0.008754 ns``, from
  ``u_fill.weight_second`` to the write data of a weight SRAM, a net with
  high fanout and hold buffers; ``hold/func/FF`` and ``hold/shift/FF``:
  ``-0.003399 ns``, from ``act_data[42]`` to ``u_tables.act_word[42]``.
* routing: ``rules/Metal_Spacing/M4: 8``. The weight SRAMs of a column are
  stacked without a gap, so the ``rd_out[0]`` pin of each upper macro,
  0.048 um above its bottom edge, cannot be reached clear of the M4
  blockage of the macro below. A gap of two rows (0.54 um) between stacked
  macros clears it; that floorplan change has not been run.
* clocks: ``slew/func/TT: 72.415 ps (at most 60)`` on 12 of 3,074 clock
  pins, also in shift.
* electrical: ``slew/func/SS``: 5 pins over, worst 0.3597 ns against 0.32.
* gatesim: 0 of 20, ``Assertion failed in gemv_tb.dut.u_reduce`` at
  gemv_top_reduce.sv line 92 from random and all-ones starts, on the
  synthesized netlist too, so an RTL assertion fires before reset has
  acted.
* record: runs/signoff.csv has no row yet.

The top's first clock tree clocked the bank pins at 331 to 347 ps (budget
280) and its own registers up to 672 ps, because the tree builder put the
banks and 33 clock gates on one macro tree; it needs a built H-tree. It was
stopped after global route.

Bank back end, second and third passes
======================================

bank-backend-2 took the first pass's fixes through detailed routing on an
unstitched bank, and bank-backend-3 is the stitched bank built by make from
commit bb62334, from synthesis to GDS and the per-corner views.

Fixes after the first pass:

* The stacked weight SRAMs now stand two rows (0.54 um) apart. Detailed
  route ended at 0 violations in both passes, against 8 M4 spacing markers.
* The first clock-tree trial of bank-backend-2 stopped with ``Signal 11`` in
  ``odb::dbITerm::getInst`` under ``repair_design``, in the session that had
  destroyed the gates' branch buffers. Timing repair now runs in a session of
  its own (the repair stage), and has not crashed since.
* Smaller leaf clusters (20 sinks, 35 um) raised the skew from 50 to 69 ps
  and were dropped. Leaves whose sinks see more than 50 ps of estimated slew
  at SS get a BUFx12f instead (7 of 112).
* A trial that cloned the fill clock gates at every leaf raised the latest
  sink to 356 ps (budget 285) and was dropped. The gates keep the first
  pass's flattened subtree and delay cell.
* The flow wrote the routed databases after extraction, which drops the
  router's patches, so the first ECO route on bank-backend-2 stopped with
  ``checkConnectivity break`` on 2,192 nets. The databases are now written
  before extraction, and the ECO route of bank-backend-3 ended at 0.

bank-backend-3, at SS and FF with the flow's own extraction:

==================  =========  =========  ========  ========  ==========
stage               SS WNS     SS TNS     SS hold   FF hold   insertion,
                    (ps)       (ps)       (ps)      (ps)      skew (ps)
==================  =========  =========  ========  ========  ==========
place (ideal)       -0.2       -0.4       n/a       n/a       n/a
cts                 -45.9      -1,798     -68.4     -53.1     262, 70
repair              -30.9      -118       9.8       -17.0     262, 70
route_global        -9.9       -26        38.4      10.4      278, 71
droute              -44.2      -162       22.4      11.8      241, 53
eco                 +2.4       0          22.4      11.7      242, 53
==================  =========  =========  ========  ========  ==========

* The stitch gives two chains of 1,537 flops (2,599 and 2,360 um of chain
  wire). Hold repair on the chains and the SRAM inputs took 183 buffers at
  the repair stage.
* Detailed route took 21 minutes on 8 threads (8,599, 1,425, 1,107 and
  down to 0 violations). Setup fell from -9.9 to -44.2 ps on the path from
  ``u_fill.weight_second``, which selects the half of the 512-bit holding
  register for every bit of the weight SRAMs' write data, through its
  buffer tree and an AOI21x1 with 205 ps of slew to ``wd_in``. The eco stage
  resized 12 cells and routed 61 nets again (265 violations down to 0 in
  four passes) and closed at +2.4 ps.
* Insertion from the clk pin 241.7 ps (budget 285), skew 52.7 ps over flops
  and SRAM clock pins (aim 30). 40,386 cells without fill and taps,
  4,679 um2 of cells.

Sign-off of bank-backend-3
--------------------------

bank-signoff-1 ran ``signoff run signoff/gemv_bank.toml`` on bank-backend-3
with every check, in both modes at SS, TT and FF. It failed two checks::

    FAIL  structure    fail listed: 2 [[allow]] names that match no finding:
                       constant_output scan_out, unread_input scan_in
    FAIL  electrical   fail port_buffers: 2 ports meet logic with no buffer or
                       pad between: scan_out[0], scan_out[1]

The two allowances date from before the chains were stitched and were
dropped. The stitch stage then learnt to drive a scan_out port through a
buffer. bank-backend-4 rebuilt the bank with those buffers: detailed route
ended at 0 violations and -16.8 ps, but its eco route stopped with
``DRT-1231`` (``u_fill.weight_hold[364]/SI`` has no access point), and on
the second attempt, with that net's wires removed, stayed at 47 violations
for three passes. The run was stopped there for time. The bank of record is
therefore bank-backend-3, without the port buffers, and only the bank's
settings leave them out. bank-signoff-2 reran the whole sign-off on it::

    SIGNOFF OPEN gemv_bank (not signed off): 26 passed; open: electrical

================================  ===========  ================
figure (bank-signoff-2)           measured     limit or aim
================================  ===========  ================
setup slack, func SS              +1.6 ps      at least 0
hold slack, FF                    +14.3 ps     at least 0
clock latency (mean)              225 ps       285 to the latest
clock skew                        35.6 ps      aim 30
port skew                         17.3 ps
clock slew, TT                    48.9 ps      at most 60
utilization (final)               48.7%
cells placed                      40,410
power (workload, TT)              78.4 mW
static IR drop                    0.45%        at most 0.6%
DRC                               0
LVS, equivalence, gatesim         pass
mutants, control mutants          100%, 95%
================================  ===========  ================

The setup and hold figures of paths that touch the SRAMs are estimates,
because the SRAM views are typical only. The port_buffers miss stands in the
pending list.

bank-backend-5 and bank-backend-6
---------------------------------

bank-backend-5 rebuilt the bank with the scan_out port buffers again, on a
working copy whose eco stage held unchanged cells in place (LOCKED) around
legalisation and fell back to a full reroute of every signal net on the kept
global guides. Detailed route ended at 0 violations, but the eco route left
39 violations after the incremental route and the same 39 after the full
reroute, most of them Metal1 and Metal2 spacing between the double-spaced
clock root nets (``clknet_0_clk``, the weight and scale gates' outputs) and
the supply rails near the north edge, at x 20 to 65 um. The cause was not
found. That machine was then replaced and the run's databases went with it;
these figures are from its logs as read at the time, and no file of it is
kept. The port buffers stay out of the bank's settings, and the eco stage
keeps the fallback (which only runs when the incremental route leaves
violations) but not the locking.

bank-backend-6 rebuilt the bank of record from a clean build folder with
the flow of commit 0a6aaeb and the settings of bank-backend-3, on 8 threads.
Every stage's figures equal bank-backend-3's (route_global -9.9 ps at SS,
eco +2.4 ps at SS, hold +22.4 ps at SS and +11.7 ps at FF, 61 nets routed
again in the eco stage, insertion 241.7 ps, skew 52.7 ps), so the flow
repeats at a fixed thread count. It took 51 minutes to the views (droute
23 minutes, eco 14). Its views, each corner written in a session of its
own from the SDC without set_driving_cell, fed top-backend-5, which was lost
with that machine before its detailed route ended.

bank-backend-7 and bank-signoff-3
---------------------------------

bank-backend-7 rebuilt the bank on a new machine from an empty build folder,
with commit 7873ca5 and 8 threads, in 45 minutes to the views. Every stage's
figures again equal bank-backend-3's, down to the 61 nets of the eco stage
and the 241.7 ps insertion. top-backend-6 reads its views.

bank-signoff-3 ran every check on it::

    SIGNOFF OPEN gemv_bank (not signed off): 27 passed; open: electrical;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its figures are those of bank-signoff-2 (setup +1.6 ps at SS, hold +14.3 ps
at FF, power 78.4 mW, IR drop 0.45%, 0 DRC). The one open item is still the
scan_out port buffers.

bank-backend-8: the port buffers with the new eco route
-------------------------------------------------------

Commit f11af8f made the eco stage's route remove the wires of every touched
net and of every net that the router names in ``DRT-1231`` before each new
attempt, with up to eight attempts. bank-backend-8 tried the scan_out port
buffers once more with it, on a working copy of that commit with
``scan_out_buffer`` set in the bank's settings, 6 threads and its own build
folder. Its figures repeat bank-backend-4's: detailed route 0 violations
and -16.8 ps at SS; the eco stage routed 130 nets again, stopped once with
``DRT-1231`` at ``u_fill.weight_hold[364]$_DFF_P_/SI``, then stayed at 47
violations for the remaining passes, and its full reroute of every signal
net (32 minutes) ended at 47 as well: 31 Metal1 and Metal2 spacing
markers, 7 shorts on Metal2 to Metal5 and 9 end-of-line and cut spacing
markers (the router's table after its last pass). The marker file that
was read holds 13 of an earlier pass, 12 of them within 12 um of the north
edge at x 23 to 34 um, among the fill_data pins. The buffers themselves
stand at the scan_out pins (x 91 um), so these markers come from the
changed placement and tree of the whole bank rather than from the buffers'
own wires; that is inferred from the positions, not shown. The stage stopped with its error, and the port buffers stay out
of the bank's settings.

bank-backend-9: the port buffers with a fresh global route
----------------------------------------------------------

Commit fa94aaf's eco stage routes every signal net anew, globally and in
detail, when its incremental route leaves markers. bank-backend-9 tried
the scan_out port buffers a fourth time with it, on a working copy of that
commit with ``scan_out_buffer`` set in the bank's settings, 4 threads and
its own build folder. The detailed route stage again ended at 0 violations
(-16.8 ps at SS, as in bank-backend-4 and -8). In the eco stage 130 nets
were routed again; the incremental route stopped once with ``DRT-1231`` at
``u_fill.weight_hold[364]$_DFF_P_/SI``, went past it and stayed at 47
violations for 30 passes. The fresh global and detailed route then went
8,774, 1,499, 1,167, 97, 55, 55 and again 47 for its remaining passes, and
the stage stopped with ``the ECO route ended with 47 violations``::

    Viol/Layer          M1     M2     M3     M4     V4     M5
    CutSpcTbl            0      0      0      0      2      0
    EOL                  0      0      0      1      0      0
    Metal Spacing       10     21      2      1      0      0
    Short                0      2      1      2      0      2
    eolKeepOut           0      0      0      3      0      0

This time the marker file is the last pass's. Most markers lie at x 20 to 70
um, 39 of the 47 within 30 um of the bank's north edge, and the nets most
often named are the roots of the fill clock gates' trees
(``clknet_0_u_fill.u_weight_gate.gated_clk`` 10 times,
``clknet_0_u_fill.scale_clock`` 7 times, the two gates' own outputs twice
each and ``clknet_0_clk_regs`` twice), mostly against ``VSS`` and ``VDD``. A
route from new guides ends at the same 47 as the kept guides, which points
at the placement that the eco stage's repair leaves near those clock roots
rather than at the routes (inferred, not shown). This is the fourth attempt,
after bank-backend-4, -5 and -8, each with a different route, so the item
stays listed with its cause and the bank of record keeps its scan_out ports
without buffers. A fix would have to move or protect the fill clock roots at
the north edge before routing, which was not tried.

Scan output buffers on the routed bank (bank-backend-10)
--------------------------------------------------------

The four runs above set the scan_out port buffers at stitching, before
placement and the tree, and each ended in an eco route that did not
converge. Commit 7ac789f puts the buffers in a stage of their own,
``ports``, between the eco and final stages, on the routed database: each
scan_out port gets a ``BUFx4_ASAP7_75t_R`` inside the core under its pin,
the port's branch moves to the buffer's output, and only the nets whose pins
changed lose their wires and are routed again. bank-backend-10 ran that
stage and the final stage from a copy of bank-backend-7's eco database, on
6 threads.

* The buffers follow ``u_fill.weight_hold[245]`` (chain 0) and
  ``u_lane.part_data[15]`` (chain 1). Legalization moved neighbours, so 55
  nets were routed again: 72, 13, 13, 3, 3 and 0 violations, in 1,105 s.
* On the extracted wires: setup +2.4 ps at SS, hold +22.8 ps at SS and
  +11.7 ps at FF, insertion 241.7 ps from the pin (285), skew 52.7 ps;
  40,388 cells (bank-backend-7: 40,386).
* The per-corner views were written again, a session a corner.

bank-signoff-4 is the whole run with ``--record`` (``-j 4``) on
bank-backend-10. It ends::

    SIGNOFF PASS gemv_bank: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

with electrical's port_buffers item passing, setup +1.5 ps at SS, hold
+14.3 ps at FF, power 78.4 mW at TT and one surviving control mutant
(``local_rst_n`` stuck at 1 in the lane), the same as in the earlier bank
runs. A
first attempt of this run was stopped after its electrical check, which
failed only on the pending row for port_buffers that the stage had made
stale; the row was removed (commit 083f154) and the run started again.
bank-backend-10 is the bank of record from here.

The bank from a clean checkout (bank-backend-11)
------------------------------------------------

bank-backend-11 is ``make bank`` on a fresh clone of commit 6e65a55 with an
empty build folder, at the pinned 8 threads. Every stage ran from synthesis
in 54 minutes (detailed route 1,182 s, ports 763 s). The placement, the
final database and the three timing views are byte for byte those of
bank-backend-10, so the piecewise build of record is now reproduced by make.
Only the GDS differs, since the stream writes its date.

bank-signoff-6 ran the whole sign-off on it (``-j 3``)::

    SIGNOFF PASS gemv_bank: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

with setup +1.5 ps at SS, hold +14.3 ps at FF and power 78.4 mW, the
figures of bank-signoff-4 and -5.

Final revision
==============

The final revision's bank must close in the base bank's outline with every
pin in place. ``make final-bank`` builds it in ``build/final/gemv_bank``:
synthesis of the patched RTL with the flow's synthesis script and the base
bank's settings, then the stages of the base bank from the grid on, each
with its content stamp.

The frozen floorplan is carried over from the base bank's grid checkpoint
(``build/gemv_bank/pdn.odb``, from bank-backend-7). A session writes it as
DEF with the ten macros and the two supply nets alone, and the final
revision's pdn stage reads that DEF onto the new netlist with
``read_def -floorplan_initialize``. Die, rows, tracks, pins, macro places
and the supply wires thus come from the base, and the core area, which DEF
does not carry, is copied beside it. The reader leaves the macros FIRM, so
they are locked again. The DEF reader skips a net that the netlist lacks,
so the stage makes the supply nets and their pins first.

A check compares the pdn and final checkpoints with the base after each
build:

==========  ========================================================  ===========
item        compared with                                             pdn stage
==========  ========================================================  ===========
pins        the bank's frozen pin file (outline and 744 pin shapes)   equal
core        the base grid checkpoint's core area                      equal
macros      name, master, orientation, place and status (10)          equal
rows        site, origin, orientation and length (788)                equal
tracks      every track pattern (32)                                  equal
grid        every supply wire and via of VDD and VSS (52,927)         equal
==========  ========================================================  ===========

final-bank-1
------------

final-bank-1 ran commit 055955a on 4 threads up to the repair stage.
Synthesis gave the 41,489 cells of final-synth-1 (11,336 um2 with the
SRAMs). Placement repair stopped far short of the clock::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    place        WNS -208.5 TNS -132935.2

==========  =========  ==========  =======  =========  ===============
stage       SS WNS     SS TNS      SS hold  FF hold    utilization
==========  =========  ==========  =======  =========  ===============
gplace      -276.0     -179,156    n/a      n/a        n/a
place       -208.5     -132,935    n/a      n/a        55%
cts         -265.3     -162,993    -74.6    -54.6      55%
==========  =========  ==========  =======  =========  ===============

Utilization here is the placer's design area with the SRAMs (12,479 um2
after placement, against 10,610 um2 for the base bank). The tree's
insertion was 300.1 ps from the pin (budget 285) with 71.2 ps of skew.
The run was stopped in the repair stage, because no repair after the tree
could recover 265 ps.

The 1,179 failing endpoints after placement are not in one path. They are
in the lane's holding registers and running sums (-208.5 ps), the FP
step's adder, multiplier and accumulator (-181.1 ps), ``part_data``
(-153.0 ps), and also in the row accumulators (-189.4 ps), whose RTL the
final revision does not change. In the base bank the same row path met
with 63.5 ps to spare after routing. In the final netlist synthesis built
its 18-bit carry-propagate adder as a ripple of eight MAJx2 cells, where
the base netlist has a short carry tree. Synthesis reports 886.2 ps
against its 888.8 ps target for both revisions, without wires, clock to
output or setup. The final revision simply has far more paths at that
depth, and the placement repair, which can only size and swap to LVT,
ended on all of them at once.

A repair trial on final-bank-1's placement with the SLVT cells loaded
went from -208.5 to -46.9 ps (TNS -2,094 ps) and made 3,378 of 47,736
cells SLVT (7%), within the specification's 32%. The final bank's settings
(flow/gemv_bank_final) therefore add the SLVT flavour to the base bank's
for every stage after synthesis, which keeps the base bank's flavours.

final-bank-2
------------

final-bank-2 ran commit ad8ee98 from the pdn stage on, with SLVT offered
to every repair. Placement repair went from -267.1 to -76.6 ps and left 280
endpoints, and the repair after the tree stopped with an error::

    repair       -83.8 ps after setup repair, 783 endpoints
    [INFO RSZ-0032] Inserted 10023 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

==========  =========  ==========  =======  =========  ===============
stage       SS WNS     SS TNS      SS hold  FF hold    utilization
==========  =========  ==========  =======  =========  ===============
gplace      -253.1     -140,172    n/a      n/a        n/a
place       -76.6      -7,254      n/a      n/a        55%
cts         -109.5     -19,816     -72.4    -53.0      55%
repair      -83.8      -10,367     n/a      n/a        stopped
==========  =========  ==========  =======  =========  ===============

The tree's insertion was 304.5 ps from the pin (budget 285), skew 70.2 ps.

Hold. After the tree, 1,208 data inputs and 740 scan inputs missed hold at
FF. The data inputs are mostly the fill holding registers behind their
input ports (512 in ``scale_hold``, which the final revision widens to 32
bits, and 512 in ``weight_hold``, up to -40 ps at FF) and the SRAM inputs.
The kit's ban on ``*xp*`` cells also bars the HB delay cells, so the
repair strung two-stage buffers of about 15 ps each and used up its limit
of 20% of the instances with the worst endpoint still 4 ps short of the
20 ps margin. The final bank's back-end settings now free HB1xp67 to
HB4xp67 for the repairs after the tree.

Setup. The 1,060 failing endpoints after the tree start at only 37
registers. The lane's step select (``u_lane.lane_step[0]``) alone starts
248 of them while its own input has 516 ps of slack, and the next largest
groups start at a lane operand register (72, 404 ps of slack), the FP
step's window sign (43, 721 ps) and a row's accumulate flag (27, 551 ps).
After placement repair the step select reaches the lane's multiplexers
through 212 ps of buffer tree and five repair buffers in a row. The final
bank's clock tree stage therefore moves the clock pin of each register
that starts a failing path up to two buffers higher in the tree, as long as
its own inputs keep 60 ps of slack, before the repair stage.

final-bank-3
------------

final-bank-3 ran commit c32ac49 from the clock tree on, on final-bank-2's
placement. The early launch moved 28 of the 36 launching registers, each
about 90 ps earlier onto the first-level nets of the register tree
(``clknet_1_0_0_clk_regs`` and ``clknet_1_1_0_clk_regs``). Setup repair
after the tree then reached -20.6 ps, and hold repair finished within the
buffer limit. Global routing ended with no overflow::

    Total          2151706        606674           28.20%             0 /  0 /  0
    route_global slow     WNS -63.2 TNS -5577.4 hold 1.4
    route_global fast     WNS 106.1 TNS 0.0 hold -37.1

==============  =========  ==========  =======  =========  ===========  ===========
stage           SS WNS     SS TNS      SS hold  FF hold    overflow     utilization
==============  =========  ==========  =======  =========  ===========  ===========
cts             -83.1      -11,315     -94.7    -73.6      n/a          55%
repair          -20.6      -580        -1.1     -35.1      n/a          58%
route_global    -63.2      -5,577      +1.4     -37.1      0            58%
==============  =========  ==========  =======  =========  ===========  ===========

The taps on the first-level nets loaded them, so every other sink came
about 33 ps later: insertion rose from 304.5 to 336.5 ps from the pin and
the skew to 163.6 ps. The worst setup path after global route runs from
the ``fill_scale`` port to ``u_fill.fill_wready`` (-63.2 ps), through an
HB4xp67 that hold repair had added (123.7 ps at SS). The next are the
lane's running sums from the handoff registers (-59.7 ps). The run was
not taken to detailed routing. HB3xp67 and HB4xp67 are barred again in the
next run.

final-bank-4
------------

final-bank-4 ran commit c1bb225 from the clock tree on, on final-bank-2's
placement, with HB3xp67 and HB4xp67 barred again. The fill port path
closed, and global routing again ended with no overflow::

    route_global slow     WNS -55.8 TNS -2894.5 hold 34.4
    route_global fast     WNS 109.1 TNS 0.0 hold -23.7

==============  =========  ==========  =======  =========  ===========  ===========
stage           SS WNS     SS TNS      SS hold  FF hold    overflow     utilization
==============  =========  ==========  =======  =========  ===========  ===========
cts             -83.1      -11,315     -94.7    -73.6      n/a          55%
repair          -29.5      -640        +24.9    -20.5      n/a          57%
route_global    -55.8      -2,895      +34.4    -23.7      0            58%
==============  =========  ==========  =======  =========  ===========  ===========

Global routing reads the lane about 30 ps worse than the placement estimate
(-63.4 ps before its own repair), and all five worst paths now start at a
handoff register (``u_lane.handoff[2][4]``, -55.8 ps into the running
sums), which was not among the early launch registers because its paths
still met at the tree stage. Hold at FF misses by 23.7 ps on the scan input
of an FP step register and on port inputs, where the repair would break
setup. Insertion was 346.2 ps from the pin and skew 174.5 ps. The run was
not taken to detailed routing.

final-bank-5
------------

final-bank-5 ran commit 5c35d31 from the clock tree on, where the early
launch also took registers whose paths were within 40 ps of failing. It
moved 37 of 47 registers, and the repair after the tree reached -36.8 ps
with hold at FF -11.5 ps. Global routing then gave the taps on the
first-level clock nets long wires::

    route_global slow     WNS -159.1 TNS -25027.9 hold 23.0
    route_global slow     clock arrival 181.3 to 484.3 ps, spread 303.0 ps

The window was taken out again (commit ebf611c). make then rebuilt
final-bank-4's tree, repair and global route from those scripts (the
databases had been copied back with new times), and all three databases
are identical to final-bank-4's, byte for byte.

final-bank-6
------------

final-bank-6 ran commit 89e8789 from the clock tree on, on final-bank-2's
placement. The early launch registers under one branch buffer now hang on
a BUFx8 of their own, placed at their centre and fed from the first-level
clock net, so that the trunk takes one load per branch and not a wire to
every register, and paths within 40 ps of failing count again. It moved 37
registers onto 8 buffers::

    route_global slow     WNS -62.2 TNS -3443.6 hold 22.4
    route_global fast     WNS 108.4 TNS 0.0 hold -11.7

==============  =========  ==========  =======  =========  ===========  ===========
stage           SS WNS     SS TNS      SS hold  FF hold    overflow     utilization
==============  =========  ==========  =======  =========  ===========  ===========
cts             -74.9      -9,870      -77.7    -57.9      n/a          55%
repair          -36.8      -1,945      +20.7    -3.9       n/a          58%
route_global    -62.2      -3,444      +22.4    -11.7      0            58%
==============  =========  ==========  =======  =========  ===========  ===========

Insertion was 326.3 ps from the pin and skew 121.2 ps (final-bank-4:
346.2 and 174.5 ps). The new buffer costs the moved registers part of
their gain, and the five worst paths start at the lane's step select again
(-62.2 ps into the holding registers). The build folder holds this run.

final-bank-7
------------

final-bank-7 ran commit 7da2319 in a build folder of its own on 4 threads,
from synthesis to global route, on a grid checkpoint of the base bank built
again from the floorplan and pdn stages of the same commit (the frozen check
passes on it). The final RTL now registers each lane's products in
carry-save form, so the running sums' loop holds one full-adder level and
the adder, and the select registers that fed 50 to 200 bits have one copy
per group of loads (plan, section Final bank RTL). The FP step selects its
row one-hot, finds leading bits by a tree, shifts by registered amounts and
zeroes a product at its source. The rows' loop control, which synthesis had
merged into one register for all eight rows, is kept per row. The latency
grows to 23 cycles (final-bench-3). Synthesis gave 44,854 cells, 5,724 flops
and 39 clock gates, 11,740 um2 with the SRAMs (final-synth-2).

==============  =========  ==========  =======  =========  ===========  ===========
stage           SS WNS     SS TNS      SS hold  FF hold    overflow     utilization
==============  =========  ==========  =======  =========  ===========  ===========
gplace          -49.4      -669        n/a      n/a        n/a          n/a
place           0.0        0           n/a      n/a        n/a          55%
cts             -39.5      -1,915      -82.3    -65.6      n/a          55%
repair          -15.7      -113        +28.5    +2.4       n/a          58%
route_global    -11.2      -43         +36.2    -1.9       0            58%
==============  =========  ==========  =======  =========  ===========  ===========

Before repair the placement reads -49.4 ps against -253.1 ps on
final-bank-2's netlist, and placement repair closes it. The tree's
insertion was 298.3 ps from the pin with 63.4 ps of skew. The early launch
still moved 29 registers (rows' loop control, the augend, weight word
bits), which took the insertion to 312.4 ps and the skew to 110.1 ps and
made WNS worse (-31.1 ps before it, -39.5 ps after). After global route the
insertion was 316.2 ps and the skew 109.6 ps.

Every path that fails after global route starts at an input port::

    route_global slow     WNS -11.2 TNS -42.6 hold 36.2
    route_global fast     WNS 112.1 TNS 0.0 hold -1.9
    fill_data[485] -> u_fill.weight_hold[485]     -11.2
    fill_data[485] -> u_fill.scale_hold[15][5]     -8.3
    act_data[29]   -> u_tables.act_word[29]        -6.1

The fill path carries two HB2xp67 that hold repair put in for FF (141 ps
at SS), and the capture register's clock comes 50 ps before the mean
arrival that the port budgets start from. The final fill also loads each
fill data bit with a scale holding bit, since it keeps all 32 bits of a
scale word. Inside the bank the least slack after global route was +4.6 ps
at the row accumulators and +15.6 ps at the running sums (a session of our
own on this database, routed again). Hold at FF misses by 1.9 ps on a scan
input.

final-bank-8
------------

final-bank-8 ran commit 2430816 from the clock tree on, on final-bank-7's
placement, with the early launch off (``early_launch_levels`` 0 in the
final bank's settings), since no register starts hundreds of failing paths
any more::

    early launch: 0 of 37 launching registers moved, on 0 buffers
    route_global slow     WNS -9.4 TNS -61.7 hold 29.2
    route_global fast     WNS 111.4 TNS 0.0 hold 1.0

==============  =========  ==========  =======  =========  ===========  ===========
stage           SS WNS     SS TNS      SS hold  FF hold    overflow     utilization
==============  =========  ==========  =======  =========  ===========  ===========
cts             -31.1      -2,641      -78.1    -55.9      n/a          55%
repair          -16.5      -109        +27.0    +2.9       n/a          58%
route_global    -9.4       -62         +29.2    +1.0       0            58%
==============  =========  ==========  =======  =========  ===========  ===========

Insertion after global route was 318.1 ps from the pin (277.1 to 354.1 ps
at the sinks, 298.3 ps after the tree) and the skew 77.0 ps. Hold is
repaired at both corners. The five worst setup paths are again input ports
into the fill's holding registers and beat counts (``fill_data[40]`` into
``u_fill.scale_hold[1][8]`` -9.4 ps, ``fill_sbeats[1]`` -6.2 ps). Routed
again in a session of our own, the database also shows the lane's
``sum_first[0]`` into a holding register at -3.5 ps, the only internal
path below zero. The run was not taken to detailed routing.

final-bank-9
------------

final-bank-9 ran commit 4a60050 from the clock tree on, on final-bank-7's
placement, on 4 threads. It goes after the 35 ps of insertion over the
budget and after the input ports.

Tree. The tree stage of final-bank-8 already put the latest sink 298.3 ps
from the pin, and its log shows where most of it came from::

    [INFO CTS-0011]  Clock net "clk" for macros has 39 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 2895 sinks.
    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 18 delay buffers

The tree builder clocks the 39 gates from a tree of their own and pads it
and the register tree until both meet its estimate of each gated subtree.
The base bank has two gates and got one pad. In the final bank the estimate
still counted a branch level under the 32 scale word gates and the four
holding register gates, so three BUFx12f pads (83 ps at SS) stood between
the clk pin and the register tree's root, and chains of up to three pads
(50 to 60 ps) before the gates. The base script then flattens the compact
gated subtrees and sets each gate with a delay cell of its own, so the pads
balanced subtrees that were no longer there. The latest sink itself was
scale SRAM 0's clock pin (334.0 ps): its copy of a leaf buffer starts at
the leaf, 65 um from the pin, and the pin read 53 ps after the copy's
output.

The final bank's tree stage now runs the base script and then:

* takes out every pad except the one on the clk pin's net, which carries
  the clock 87 um south to the register tree's root (17 of 18),
* places each SRAM clock copy beside its pin and sizes it again,
* lets each gate's delay cell take its clock up to two buffers higher in
  the gates' tree (``gate_tap_levels``), where the tap and cell that bring
  the gate's flops closest to the free flops' mean plus 20 ps win, as in
  the base script. The two fill gates and the running sums' gate moved one
  level up. The 32 scale word gates keep their taps with the slowest cell
  (HB2xp67) and still come 10 to 15 ps before the free flops' mean.

Ports. At the tree stage, before any repair, ``fill_data[40]`` had
+138.2 ps of setup at SS and -14.8 ps of hold at FF (-18.2 ps at SS). Hold
repair works to a 20 ps margin and put two HB2xp67 on the port, each about
30 ps at FF but 55 to 90 ps at SS, so after final-bank-8's global route the path
kept +43.3 ps of hold at FF and missed setup by 9.4 ps, and 137 input ports
had less than 20 ps of setup with more than 30 ps of hold at FF. After hold repair
the final bank's repair stage now makes each HB2xp67 on an input port's
path that is short of the 20 ps setup margin an HB1xp67, where every
endpoint behind it keeps the 20 ps hold margin at both corners. In a
session of our own on final-bank-8's repair database this took WNS from
-16.5 to +0.5 ps with hold unchanged. In final-bank-9::

    port hold cells: 90 HB2xp67 made HB1xp67, 13 kept
    repair       slow     WNS 0.8 TNS 0.0 hold 23.6
    repair       fast     WNS 117.8 TNS 0.0 hold 4.7

Global route then read the fill inputs short again, because its own hold
repair puts HB2xp67 cells back where the routed wires take a port below
the margin::

    route_global slow     WNS -14.8 TNS -50.1 hold 24.5
    fill_data[150] -> u_fill.scale_hold[4][22]    -14.8
                      (HB2xp67 62.9, 61.1 and 68.8 ps, the first from
                      the global route's repair)

==============  =========  ==========  =======  =========  =========  ==========  =====
stage           SS WNS     SS TNS      SS hold  FF hold    overflow   insertion   skew
==============  =========  ==========  =======  =========  =========  ==========  =====
cts, fb-8       -31.1      -2,641      -78.1    -55.9      n/a        298.3       63.4
cts             -38.8      -2,490      -74.8    -54.0      n/a        256.7       48.6
repair, fb-8    -16.5      -109        +27.0    +2.9       n/a        298.3       63.4
repair          +0.8       0           +23.6    +4.7       n/a        256.7       48.6
groute, fb-8    -9.4       -62         +29.2    +1.0       0          318.1       77.0
groute          -14.8      -50         +24.5    +6.4       0          276.0       62.6
==============  =========  ==========  =======  =========  =========  ==========  =====

Insertion is from the clk pin to the latest register or SRAM clock pin and
skew is over the same pins, both in ps at SS on the stage's wires (fb-8 is
final-bank-8). Utilization stays at 55% after the tree and 58% after
repair and global route (13,101 um2).

final-bank-10
-------------

final-bank-10 ran commit 0602342 from final-bank-9's repair stage, which
make ran again with the same figures because its trim had moved into a file
of its own (``eco/gemv_bank/port_hold.tcl``). The final bank now has a
global-route stage of its own, the base stage with the trim after its hold
repair::

    port hold cells: 35 HB2xp67 made HB1xp67, 22 kept
    route_global slow     WNS 1.2 TNS 0.0 hold 24.5
    route_global fast     WNS 115.0 TNS 0.0 hold 7.4
    route_global late arrival at the clk pin 36.2 ps, at the sinks 249.7 to
      312.2 ps, insertion from the pin 276.0 ps (budget 285.0), skew 62.6 ps

The worst setup paths after global route are inside the bank or on ports
without hold cells: the lane's ``sum_first[1]`` into
``u_lane.g_hold[3].s1_pair[0][50]`` (+1.2 ps), ``scan_in[1]`` into
``u_lane.part_data[27]`` (+2.1 ps) and ``act_data[2]`` into
``u_tables.act_word[2]`` (+2.6 ps). The latest clock pins are now the
lane's holding registers. Each holding gate's 96 flops hang on one BUFx16f
over 93 um, which the base script's flattening allows (span up to twice
the 50 um cluster diameter), and they spread from 253.6 to 312.2 ps. The
free flops reach 249.8 to 297.1 ps (mean 276.7 ps), the fill's holding
registers 267.4 to 285.7 ps and the SRAMs 274.5 to 301.6 ps.

Detailed route then ran on 4 threads for 75 minutes and was stopped,
because it no longer converged. Its passes left 13,408, 2,105, 1,760, 72,
17 and 17 violations, and the seventh pass had done 10% after five minutes.
The router writes its marker report every ten passes and at its end, so
where the 17 markers lie was not seen, and no detailed-route database was
written. The eco, ports and final stages, GDS, views, the frozen check on
the final database and the sign-off run were not reached. The frozen check
on the global-route database passes (pins, core, 10 macros, 788 rows, 32
tracks and 52,927 supply shapes equal to the base). The global route has
53,729 cells without taps, of which 1.5% are SLVT.

Sign-off configuration
----------------------

The final bank has a sign-off configuration of its own on the base bank's
locked limits. Its design description is written by the final bench's
generator, with the bank's patched RTL and the final bench, cases and
model. Its ``[frozen]`` table starts from the routed base bank
(bank-backend-10's final database) and keeps pins, pin order and outline,
and its goals bound the cells added and the nets rerouted.
``make final-bank-signoff`` runs it whole once the final bank is built.
Two partial runs were made, both with the base bank's routed database read
from its own build folder:

================  ===========================================  ==========================
run               what                                         result
================  ===========================================  ==========================
final-signoff-1   ``--early`` on final-bank-2's placement      PARTIAL, 5 passed (lock,
                                                               placement taps,
                                                               exceptions, constrained,
                                                               sdc), 23,172 endpoints
final-signoff-2   ``--only frozen`` on final-bank-4's global   PARTIAL, frozen passes:
                  route (``-D stage=route_global``)            0 changes to pins, pin
                                                               order and outline; 34,345
                                                               cells added, 41,564 nets
                                                               rerouted
================  ===========================================  ==========================

State of the final bank
-----------------------

final-bank-10 is the first final bank to meet the clock at global route,
with the insertion inside its budget. It has not been routed in detail:

==============================  ======================  ======================  ======================  ====================
figure after global route       final-bank-6            final-bank-8            final-bank-10           target
==============================  ======================  ======================  ======================  ====================
setup, SS                       -62.2 ps (TNS -3,444)   -9.4 ps (TNS -62),      +1.2 ps (TNS 0)         at least 0
                                                        input ports
hold, FF                        -11.7 ps                +1.0 ps                 +7.4 ps                 at least 0
global-route overflow           0                       0                       0                       0
utilization (design area)       58% (13,090 um2)        58% (13,105 um2)        58% (13,101 um2)
cells (no fill or tap)          55,348                  not counted             53,729                  planned 50,000
SLVT share                      11.1%                   not counted             1.5%                    at most 32%
clock insertion from the pin    326.3 ps                318.1 ps                276.0 ps                at most 285 ps
clock skew                      121.2 ps                77.0 ps                 62.6 ps
frozen floorplan                equal to the base       pdn stage equal         equal to the base       equal to the base
detailed route                  not run                 not run                 stopped at 17           0
                                                                                violations
==============================  ======================  ======================  ======================  ====================

Utilization is the placer's design area with the SRAMs, and the frozen
floorplan row is the frozen check on the global-route database (pins,
core, macros, rows, tracks and grid). The flow's figures are estimates on
the SRAMs' typical views.

Up to final-bank-6 the cause was the depth of the final RTL at 888.8 ps.
Synthesis maps every revision to 886 ps without wires, clock to output or
setup, but the first final netlist had about a thousand endpoints at that
depth instead of a few, in the lane's multiply-adds, the FP step's stages
and the row adders, and a few select registers drove hundreds of them.
SLVT cells and an earlier clock for those registers took placement from
-208.5 ps to -76.6 ps. The RTL of commits c781b4c and 7da2319 takes it to
0.0 ps (final-bank-7), and the earlier clock is no longer used. What
remains open:

* The lane and the FP step met after global route in final-bank-8 and
  final-bank-10, the lane at the cost of the spare latency cycle (23
  cycles). The lane's ``sum_first[1]`` into a holding register is the worst
  path after final-bank-10's global route, at +1.2 ps.
* The insertion (276.0 ps after final-bank-10's global route) has 9 ps to
  spare. The latest pins are the lane's holding registers, whose 96 flops
  per gate hang on one BUFx16f over 93 um and spread by 58 ps. Two roots per
  gate, each at the centre of its half, would be the next step for both
  insertion and skew.
* Detailed route stopped at 17 violations in final-bank-10 without a marker
  report. A second run of the same stage at the same 4 threads (commit
  fd4e74f) repeated its passes exactly (13,408, 2,105, 1,760, 72, 17 and
  17 violations) and went on into the sixth pass, a stubborn-tiles pass,
  which had taken the count to 10 at half way and to 7 at 80%, 2 h 30 min
  in, when the machine's out-of-memory killer ended it (``Out of memory:
  Killed process ... openroad.bin``, anon-rss 20.8 GB) while top runs and
  their checks shared the machine. A third run, the same again with the
  router first in line for that killer, finished: ``violations by
  iteration: 13408 2105 1760 72 17 17 0`` in 2 h 11 min, no antenna
  violation (``Found 0 pin violations``), setup -1.4 ps at SS on one
  endpoint and hold +9.2 ps at FF on the extracted wires, a clock insertion
  of 274.5 ps from the bank pin (budget 285 ps) and 71.3 ps of skew. Its
  eco stage then could not route (section final-bank-10's eco stage), so
  the final bank has no final database, GDS, views or sign-off run yet.

final-bank-10's eco stage
-------------------------

The eco stage ran on final-bank-10's detailed route (commit 478f743, the
base bank's eco script). Its repair swapped three cells for faster
threshold twins and its incremental route of the nine nets around them
stopped on a pin that it had not touched::

    eco_routed   slow     WNS -1.4 TNS -1.4 hold 15.2
    eco_routed   fast     WNS 118.0 TNS 0.0 hold 9.2
    [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
    eco          nets routed again 9
    [ERROR DRT-1231] Pin u_scale_store.g_slot\[0\].g_row\[2\].word\[17\]$_DFF_P_/SE
      does not have access point

The stage's retry routes the named pin's net again with the touched nets.
The second attempt stopped on ``u_fill.scale_hold[10][31]``'s SE pin and
the third on ``u_lane.ring_s2[2][33]``'s, after passes of 4,888, 4,798 and
4,798 violations. It was stopped after 70 minutes. Every named pin is the
SE pin of an ``SDFHx1_ASAP7_75t_L``. What we tried next, each in the stage
or in a session of its own on the same database:

==========================================  ===================================================
attempt                                     result
==========================================  ===================================================
twin-aware net pins (working copy before    the repair's slew buffer still touched 2 nets, and
commit 83e00e1): a cell swapped for its     the route stopped on the same SE pin as the first
threshold twin keeps its wires, since the   attempt
twins' LEF pins and obstructions differ
only in implant
``pin_access`` alone on the routed          every standard-cell pin has a preferred access
database                                    point (179,063 pins), so the fault shows only
                                            inside the detailed route
``detailed_route -no_pin_access``           signal 6 in the guide processor (an assertion on
                                            the pin access index)
every scan enable net (256 nets) routed     5,436 violations after the first pass and 3,488
again with the touched nets and the         after the second, then an SI pin of
scan_out buffers (commit 83e00e1)           ``g_row[1].u_row.plane_sum[0][1]`` without an
                                            access point; the retry started again from 6,411,
                                            and the stage was stopped
==========================================  ===================================================

The base bank's eco and ports stages route the same way on bank-backend-11
(61 and 55 nets, 265 and 72 violations after the first pass, 0 at the end),
so the fault belongs to the final bank's routed database, and we have not
found its cause inside the router. final-bank-11 therefore keeps every
planned edit before the detailed route: the scan_out buffers, which the
base bank adds in its ports stage, go in at global route, and the eco
stage keeps the wires of cells swapped for their twins.

final-bank-11
-------------

final-bank-11 ran commit b2258c2 from final-bank-10's repair stage: its
global-route stage with the two scan_out buffers (the same figures as
final-bank-10's: +1.2 ps of setup at SS, +7.4 ps of hold at FF, 0
overflow, 276.0 ps of insertion and 62.6 ps of skew), then detailed route
on 4 threads.

