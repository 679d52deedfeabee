Top back end, first pass
========================

The top was placed again on the routed bank's views (the LEF abstract and
the per-corner Liberty of bank-backend-1) and taken through its own clock
tree, timing repair, global and detailed route, the repair on the routed
database, the final database and GDS. The clk pin moved from the middle of
the north edge to the centre of the four bank clock pins (x = 272.0 um),
above the channel between banks 1 and 2, and the fill pins moved with it.
Everything else in the floorplan is unchanged.

The first trial with the shared clock-tree stage put the banks and the 33
clock gates on one macro tree: the bank pins came 331 to 347 ps after the
clk pin (budget 280) and the top's registers up to 672 ps, with 297 ps of
skew. The top now has a stage of its own that builds the tree described in
the plan, section Clocking:

* an H-tree in the strip, from a root below the clk pin through a repeater
  to a branch buffer between each pair of banks and a bank buffer above
  each bank's clock pin, four stages of BUFx16f and BUFx12f to every bank;
* beside each bank buffer, one region buffer for the top's registers of
  that quarter of the die and one early buffer, so that the four bank
  buffers carry the same load;
* under each region buffer, taps for compact groups of registers (at most
  60 um across) and one tap for the clock gates, each fed through a
  repeater every 50 um, with a leaf tree built by the tree builder under
  every tap, every gate and pclk;
* the four SRAM clock pins on copies of their nearest leaf buffers.

The bank's Liberty gives 225.3 ps from its clk pin to its registers
(max_clock_tree_path, rise). bank-backend-1 measured 226 to 245 ps from the
pin, so the view sits near the mean of the bank's sinks and not at the
latest one. The top's registers are balanced to the bank pins plus that
latency with chains of delay cells in front of each tap and each gate.

Balancing
---------

top-backend-1 balanced the tree on the placement estimate, with clock wires
as M5. At the cts stage it met every target (bank pins 165 to 175 ps from
the clk pin, top registers 376 to 435 ps, 58.5 ps of spread over both
levels), but on global routes the clock wires came out about twice as slow.
The taps far down the west column, which hold the activation read
registers, arrived 100 ps late, and global route read::

    route_global_routed slow     WNS -138.0 TNS -36479.0 hold -49.4
    route_global_routed fast     WNS 94.6 TNS 0.0 hold -68.4

The repair after global route then made it worse (-654 ps at
``u_act.bank_act[194]``), as in the earlier top run, and the run was
stopped.

top-backend-2 balances on global routes inside the clock-tree stage. The
long wires from one region buffer to several taps were the slowest part of
the tree there (154 ps of wire and 473 ps of slew on one of them), hence the
repeaters every 50 um and the early buffers. The two halves of the trunk
also routed differently around the strip's logic, by up to 40 ps, so the
earlier bank pins get delay cells up to the latest one. Where a group still
ends later than the banks' registers with no delay at all, the top is
balanced to that group, because sign-off holds the top's port registers
close to their own mean. The bank pins then move later too, up to 20 ps
under their budget.

==========================  ===========  =============  =============
cts stage, SS, late (ps)    first trial  top-backend-1  top-backend-2
==========================  ===========  =============  =============
estimate                    placement    placement      global route
bank pins from the clk pin  331 to 347   165 to 175     261 to 266
top sinks from the clk pin  up to 628    361 to 420     451 to 532
spread over both levels     297 (top)    58.5           80.2
==========================  ===========  =============  =============

The spread over both levels counts the top's register and SRAM pins and
each bank pin plus the Liberty's 225.3 ps.

Stages
------

=============  ========  ==========  =======  =======  ========  ========
top-backend-2  WNS (ps)  TNS (ps)    SS hold  FF hold  overflow  time (s)
=============  ========  ==========  =======  =======  ========  ========
place          +0.4      0           n/a      n/a      n/a       99
cts            -117.7    -9,472      -68.3    -45.9    n/a       246
repair         -6.7      -6.7        +28.7    +5.5     n/a       224
route_global   -49.8     -1,230      +22.4    +0.6     0         442
=============  ========  ==========  =======  =======  ========  ========

The cts and repair figures are on the placement estimate, where the tree
balanced on global routes looks 50 ps uneven between the halves. After the
repair on global routes the 20 worst paths run from the reduction's
``row_scale`` registers near bank 0 to ``u_reduce.u_scale.carry_q`` near
bank 1, and their clocks arrive 80 ps apart::

    clkbuf_4_15_0_register_tap_0_8_clock/Y   508.3
    u_reduce.row_scale[6]$_DFF_P_/CLK        515.8
    ...
    u_reduce.u_scale.carry_q[26]$_DFF_P_/CLK 1324.5
    slack (VIOLATED)                         -49.8

The bank buffers, balanced to 5 ps in the clock-tree stage, came 34 ps
apart on the new global route after repair, and the tap near bank 0 has a
leaf tree 45 ps slower than its estimate. The routes of the trunk are not
held between the two global routes, so a balance made on one is only
approximate on the next.

Detailed route
--------------

Detailed routing of top-backend-2 started from the route_global database
with 0 overflow and a clean antenna check, although setup was short of the
-20 ps we aim for at that point, because its repair on extracted
parasitics comes after it. On 4 threads each of the first iterations took
20 to 30 minutes::

    [INFO DRT-0199]   Number of violations = 8587.    (iteration 0)
    [INFO DRT-0199]   Number of violations = 1448.    (iteration 1)
    [INFO DRT-0199]   Number of violations = 946.     (iteration 2)

Most markers of iteration 0 were on M2 to M4 in the strip (eolKeepOut 1,425
and Short 484 on M2, Metal Spacing 537 on M3).

Not run or not checked yet: the end of detailed routing, the repair on the
routed database, extraction, the final database, GDS and sign-off of the
top. The insertion and spread figures above rest on global routes and on
the bank's Liberty, not on extracted wires or a flat timing run. The scan
chains were left unstitched in this run, because the new stitching stage
starts chains at the banks' scan_out pins, and the first bank views carry
no timing arcs on them, which left 8 scan inputs unconstrained at the
place stage's check.

Third pass on the stitched bank
-------------------------------

top-backend-3 ran the top from synthesis on the views of bank-backend-3
(the stitched bank, commit bb62334) with the scan chains stitched through
the banks and a buffer on each top scan_out port, from commit a162a04's
flow, stage by stage outside make.

=============  ========  =========  ========  ========  ==============
stage          SS WNS    SS TNS     SS hold   FF hold   bank pins,
               (ps)      (ps)       (ps)      (ps)      spread (ps)
=============  ========  =========  ========  ========  ==============
place (ideal)  -17.0     -17        n/a       n/a       n/a
cts            -77.6     -17,056    -80.8     -55.9     199-235, 73
repair         -57.6     -58        14.0      7.7       199-235, 73
route_global   -445.5    -43,064    9.0       -18.5     276-288, 323
=============  ========  =========  ========  ========  ==============

* The scan chains came out as planned: eight clk chains of 468 or 469 top
  flops after a bank chain of 1,537, and the pclk chain of 71 flops.
* Global route had 0 overflow (22% of the resources used).
* On global routes the bank pins moved to 276 to 288 ps from the clk pin
  (budget 280) and the top's latest sink to 598.6 ps (limit 595), with
  323 ps of spread, against 73 ps at the cts stage.
* The worst paths run from the activation read registers in the west
  column to ``u_act.bank_act`` beside the far banks, as in top-backend-1.
  Global route gave ``place15401`` a 119 fF net with 967 ps of slew, which
  repair did not split, and ``u_act.bank_act[239]`` reads -445.5 ps at SS
  and -286.0 ps at FF. The long activation wires to banks 2 and 3 need
  repeaters placed in the strip before the tree is balanced, which the flow
  does not do yet.
* Detailed route ran on 14 threads for 65 minutes (10,126, 1,561, 1,304,
  91, 15, 14, 14, then 3 for the remaining 27 iterations) and ended with 3
  M4 spacing markers, each between the ``rdata[0]`` pin of an activation
  SRAM and the SRAM below it in the west column, the fault that the bank's
  0.54 um macro gap cured. The top's floorplan now has the same gap; it
  was not run.
* The eco stage was left out of this pass for time, and the final stage
  ran on the router's database with its 3 markers. The final stage first
  stopped with ``DPL-0050 No fillers found for SLVTN`` and the GDS stream
  with empty SLVT cells, because the top's repair uses SLVT; the fill list
  and the stream now include the SLVT cells.
* Extracted, at the final stage: setup -133.2 ps at SS (TNS -22,815 ps),
  hold -0.3 ps at SS and -23.5 ps at FF; insertion 578.8 ps from the clk
  pin to the latest sink, bank pins 272.5 to 289.9 ps (budget 280), 306 ps
  of spread. 40,204 cells without fill and taps.

Sign-off and flat checks of top-backend-3
-----------------------------------------

top-signoff-1 ran ``signoff run signoff/gemv_top.toml`` with every check on
top-backend-3 and the views of bank-backend-3. It ended::

    SIGNOFF FAIL gemv_top (not signed off): 21 passed; failed: structure,
    routing, power, ir, slack, clocks, electrical, record; open: levels

The power and IR checks stopped with ``power.macro_mw: fakeram7_256x32 must
be a macro of the layout, with a power above zero``: the locked top limits
name a power for the 256x32 SRAM, which only the banks hold, so the
top's IR drop was not measured. This may need a 'tool:' or limits row, and
is not settled. levels is open because the bank's run is OPEN. No --record
was given, so record failed. drc, lvs and mutants passed. The other
failures, in the tool's words::

    FAIL  structure    9 constant outputs (apb_prdata[17] and others) and 18
                       unread inputs (apb_paddr[1:0], apb_pwdata[16] and
                       others) not listed under [[allow]]
    FAIL  electrical   slew/func/SS: 29 pins over; worst place15255/A
                       0.5457 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.1332 ns, u_reduce.u_scale.product[47]
                       to u_result.u_fifo...stored[27]; 588 of 10445
                       endpoints miss; hold/func/TT: -0.005508 ns
    FAIL  clocks       port_skew/func/SS 57.2 ps (at most 44.4) at
                       u_fill.bus_data[433]; slew/func/TT 181.35 ps (at most
                       60) on 67 of 3825 pins
    FAIL  routing      rules/Metal_Spacing/M4: 3, under the activation SRAMs
    PASS  placement, size, grid, crossings, equiv, design, macros, coverage,
          bench, parasitics, corners, gatesim, rtl, constrained, exceptions,
          sdc

The flat scripts on both routed levels (func at SS and FF):

=================================  ==========  ==========
figure                             measured    limit
=================================  ==========  ==========
setup, func SS                     -127.3 ps   0
hold, func FF                      -21.5 ps    0
insertion, clk pin to latest sink  578.8 ps    595
clk pin to bank pins 0 to 3        288.0, 280.4, 270.7, 271.8 ps  280
inside each bank                   235.5 ps    285
spread over both levels            125.2 ps    100
=================================  ==========  ==========

The worst flat hold path runs from ``fill_bank[1]`` to
``u_fill.bus_bank[1]``, a port input with no minimum delay against a late
strip register. The clock slew of 181 ps at TT on the strip's fill bus
registers comes from a leaf of the tree that the balancing left long.

Fourth pass: the tree balanced on routed wires
----------------------------------------------

top-backend-3 lost the tree's balance between the cts stage and the routed
database. The eco stage now balances the tree again on the extracted wires
of the detailed route, before its repair: leaves with more than 50 ps of
slew at SS are split, the bank pins are set to one arrival with chains of
delay cells, and each register tap and clock gate goes to the bank pins
plus the bank's own latency (225.3 ps from its Liberty). Balancing at the
route_global stage was tried first and dropped, because the repair in the
same session then stops with ``EST-0104`` (inconsistent parasitics state),
with or without a new global route in between.

top-backend-4 and top-backend-5 ran this flow on the machine that was then
replaced. top-backend-4 read -135.6 ps at SS after the global route's
repair, and its detailed route was not finished; top-backend-5 was lost
during detailed route. Neither left a database.

top-backend-6 ran the top with commit 0d2d001 on 12 threads, on the views
of bank-backend-7.

=============  ========  =========  ========  ========  ==============
stage          SS WNS    SS TNS     SS hold   FF hold   bank pins from
               (ps)      (ps)       (ps)      (ps)      the clk pin (ps)
=============  ========  =========  ========  ========  ==============
cts            -131.0    -5,765     -57.5     -42.5     199-214
repair         -118.8    -235       16.1      4.0       199-214
route_global   -135.6    -889       23.5      7.2       233-252
droute         -89.9     -233       8.4       -3.5      n/a
eco            -104.3    -225       2.9       -10.1     232-261
final          -71.0     -128       -27.3     -27.5     232-261
=============  ========  =========  ========  ========  ==============

* Detailed route ended at 0 violations in 50 minutes. The two rows of
  space between the stacked activation SRAMs cured the three M4 markers of
  top-backend-3.
* The eco stage split 10 leaves (the fill bus leaves had up to 137.5 ps of
  slew), changed 7 delay cells in front of the bank buffers and 53 in front
  of the taps and gates, and left every group within 9.9 ps of its target
  (bank pins 217.3 ps, top groups 443.9 ps from the clk pin). Its repair
  then added 526 hold buffers, 3,955 nets were routed again (5,137
  violations, then 445, 335, 18 and 0), and the stage took 47 minutes.
* Once routed, the new delay cells' wires moved the bank pins to 231.6 to
  261.4 ps, up to 44 ps from the balance's target. The balance measures a
  new cell with the wire that it will drive still unrouted.
* The eco and final figures differ because the SDC sets the port budgets
  at the mean clock arrival of the top's registers, which it measures when
  it is read. The eco stage read it before the balance, the final stage
  after, so the final stage's figures are the ones that count.
* The worst paths, in the final stage: ``scan_in[7]`` to bank 3 (-71.0 ps
  at SS), ``fill_ready`` from the core reset synchronizer (-30.6 ps) and
  ``scan_in[5]`` to bank 2 (-13.1 ps). In hold, ``act_tuser[16]`` to
  ``u_act.token_scale[16]`` at -27.3 ps: the input's minimum delay of 0
  stands at the registers' mean arrival (395 ps), and this register's clock
  comes 112 ps later, behind two delay cells of its tap.

The flat scripts on top-backend-6 and bank-backend-7:

=================================  ==========================  ==========
figure                             measured                    limit
=================================  ==========================  ==========
insertion, clk pin to latest sink  497.7 ps                    595
clk pin to bank pins 0 to 3        258.2, 259.7, 236.6, 229.9  280
inside each bank                   235.4 to 235.6 ps           285
spread over both levels            85.2 ps                     100
setup, func SS, TT, FF             -167.7, -48.7, +26.6 ps     0
hold, func SS, TT, FF              -17.5, -15.7, -19.0 ps      0
setup, shift SS                    +4,404.7 ps                 0
hold, shift SS, TT, FF             -17.4, -12.9, -16.1 ps      0
=================================  ==========================  ==========

The flat clock check passes on this pair for the first time. The worst
flat setup path is ``scan_in[7]`` through bank 3's port to the first scan
flop of its chain, and the worst hold paths start at the stream and fill
inputs. The flat timing check fails.

Sign-off of top-backend-6
-------------------------

top-signoff-2 ran ``signoff run signoff/gemv_top.toml`` with every check on
top-backend-6 and the views of bank-backend-7, in about an hour on 4 jobs
(drc 56 minutes, mutants 37)::

    SIGNOFF FAIL gemv_top (not signed off): 23 passed; failed: power, ir,
    slack, clocks, electrical, record; open: levels

    FAIL  slack        setup/func/SS: -0.089038 ns, scan_in[7] to
                       u_bank3/scan_in[1]; 6 of 10445 endpoints miss
                       output_setup/func/SS: -0.012538 ns,
                       u_core_reset_sync.stage2$_DFF_PN0_/QN to fill_ready
                       hold/func/FF: -0.01415 ns, act_tuser[16] to
                       u_act.token_scale[48]$_DFFE_PP_/D; 57 of 10441
    FAIL  clocks       slew/func/TT: 61.403 ps (at most 60),
                       u_fill.bus_bank[0]$_DFF_P_/CLK; 3 of 3825 pins over
    FAIL  electrical   slew/func/SS: 5 pins over; worst place14004/Y
                       0.3304 ns (at most 0.32)
    ERROR power, ir    power.macro_mw: fakeram7_256x32 must be a macro of
                       the layout, with a power above zero
    ERROR record       runs/signoff.csv has no row for gemv_top

Against top-signoff-1, structure now passes with the allow rows for the
fixed APB read bits and the ignored write bits, routing and DRC pass with 0
markers, and the clock slew at TT fell from 181.4 ps on 67 pins to 61.4 ps
on 3, after the eco stage split the fill bus leaves. The power and IR
checks stopped again on the same entry, so they stand on the pending list
as 'tool:' rows with the own stand-in, which reads 1.81% (VDD) and 1.80%
(VSS) against 1.4%. No run of the top was made with ``--record``.

Fifth pass: chain pins above their banks
----------------------------------------

Every setup miss of top-backend-6 at the repair and route_global stages
started at ``scan_in[4]`` to ``scan_in[7]``: the top floorplan put the 16
clk chain pins in one group west of the fill port, while the plan places
each above the bank that its chain enters. ``scan_in[7]`` ran about 300 um
to bank 3 under the fill port's 490 ps input budget, with 470 ps of slew at
the bank's pin. Commit 87b431e places each chain's four pins above its
bank's scan pins (bank 1's just west of the fill port), and commit d804830
lets the top's legalizer search 100 um, because the first try stopped with
``DPL-0036`` on a repeater of an activation wire that repair had put over
bank 0, 27 um from a free row.

top-backend-7 ran that flow on 8 threads, partly beside top-backend-6.

=============  ========  =========  ========  ========
stage          SS WNS    SS TNS     SS hold   FF hold
               (ps)      (ps)       (ps)      (ps)
=============  ========  =========  ========  ========
repair         +9.0      0          9.5       3.0
route_global   -63.9     -1,168     5.9       -1.2
droute         -67.9     -1,337     -3.2      -12.8
=============  ========  =========  ========  ========

* The scan inputs left the worst paths. At route_global the worst are
  ``fill_valid`` to ``u_fill.port_tiles_left`` (-63.9 ps): eight levels of
  logic behind the input budget, captured by a register group 60 ps ahead
  of the mean clock arrival.
* Detailed route ended at 0 violations in 74 minutes.
* In the eco stage the balance split 6 leaves and changed 10 + 54 delay
  cells, and 4,898 nets were routed again. The router stopped three times
  with ``DRT-1231`` on a pin next to a moved cell, and the fourth
  incremental route stayed at 1,856 violations. The stage had begun its
  full reroute of every signal net when the run was stopped for time,
  after 108 minutes in the eco stage. No final database, sign-off or flat
  figure exists for this pass.

Sign-off of top-backend-6 with --record
---------------------------------------

top-signoff-3 ran every check again on top-backend-6's layout (the same
databases as top-signoff-2, and bank-backend-7's views), with the
sign-off configuration of commit f11af8f, 4 jobs and ``--record``::

    SIGNOFF FAIL gemv_top (not signed off): 23 passed; failed: record;
    open: power, ir, slack, clocks, electrical, levels

Every figure equals top-signoff-2's (setup -89.0 ps at SS, hold -14.2 ps
at FF, clock slew 61.4 ps at TT, data slew 0.330 ns at SS); mutants and
DRC pass again, and power and IR stop on the same entry with signoff 1.6d.
It wrote the top's 16 figures to ``runs/signoff.csv``. The record check
failed only because the pending list still held the row for the missing
record, which was then removed. A run of size, bench, parasitics, slack,
clocks, electrical and record on the same layout then read ``record`` as
passed, 9 of 9 items.

Sixth pass: the eco stage again on top-backend-7's routed database
-------------------------------------------------------------------

Commit f11af8f changed only the eco stage, so top-backend-8 reran the bank's
eco, final and view stages (their outputs came out unchanged, so the top's
earlier stamps held) and then the top's eco stage on top-backend-7's
``droute.odb``, on 8 threads. Two changes were in it:

* The SDC is read again after the clock balance. At the stage's start it is
  read before the extracted wires, so its port reference pin stood at the
  mean of estimated arrivals. With the second reading the hold repair found
  171 endpoints instead of 386 and inserted 208 hold buffers instead of
  418, and 2,370 nets were routed again instead of 4,898.
* The route's retry after ``DRT-1231`` removes the wires of every touched
  net and of every net named so far, with up to eight attempts.

=============  ========  =========  ========  ========
step           SS WNS    SS TNS     SS hold   FF hold
               (ps)      (ps)       (ps)      (ps)
=============  ========  =========  ========  ========
eco_routed     -67.9     -1,337     -3.2      -12.8
eco_balanced   -58.3     -1,094     -17.3     -17.7
setup repair   -46.6     n/a        n/a       n/a
=============  ========  =========  ========  ========

* The balance gave the same result as in top-backend-7 (6 leaves split,
  10 + 54 delay cells, bank pins at 235.3 ps, top groups at 457.4 ps). The
  worst setup path after the repair is still ``fill_valid`` to
  ``u_fill.port_tiles_left[13]``: the input budget of 490 ps leaves about
  350 ps for an AND, a NOR, an inverter and a NAND behind the input buffer,
  then about 200 ps of repeaters and clones to the counter's registers,
  which the repair could not shorten (RSZ-0075 on the same drivers).
* The router stopped with ``DRT-1231`` at the same three pins as in
  top-backend-7 (``u_result.u_fifo`` entry 4 bit 15 D, ``u_reduce.u_add``
  last_term_q[35] SE, ``u_fill.scale_beats[2]`` SE, the last after two
  passes); the retry went past each. The fourth attempt then fell from
  8,551 to 1,921 violations in four passes and stayed at 1,820 for the
  remaining passes. The full reroute of every signal net on the kept
  global guides fell from 11,900 to 1,885 and also ended at exactly 1,820,
  and the stage stopped with its error after about three hours. The
  markers are shorts and spacing on M2 to M7, four fifths of them at
  y 210 to 240 um and x 10 to 90 um, the west part of the strip, where the
  global route of top-backend-7 is busiest (picture below). That both
  routes end at the same count points at the kept guides there rather than
  at wiring left by the stopped attempts; the scratch test below bears
  that out.
* A scratch test on the stage's failed database (``eco_failed.odb``), run
  by hand outside the flow on 8 threads, removed every signal wire and
  every global guide, routed globally afresh (0 overflow, 21.6% usage,
  1.6 minutes) and then in detail with the droute stage's settings. The
  detailed route went 9,359, 1,466, 1,032, 32, then 1 for three passes,
  then 0 violations after eight passes, in about an hour. Extracted and
  timed by hand in the same way as the flow's stages, that database reads
  -78.4 ps (TNS -1,496 ps) at SS and hold -10.5 ps at SS and -18.8 ps at
  FF, so the fresh routes cost about 32 ps of setup against the eco repair's
  -46.6 ps, and the eco stage's later repair is still needed. So the stall came
  with the guides that the stage kept, and not with the placement or its
  eco cells. Commit 4a9cc95 puts these steps into the eco
  stage's fallback; that fallback has not yet run inside the stage.

.. image:: gemv_top_groute_congestion_backend7.png

This map is byte for byte the one committed with top-backend-6's record
(commit 6c44c3d), which was described there as top-backend-6's. It was
not: to draw it, make had first rebuilt the placement and global route
stages in top-backend-6's build folder with top-backend-7's flow, so it
shows top-backend-7's global route, whose database was identical to the
one in top-backend-7's own folder. That folder's detailed route, eco and
final databases, which sign-off and the own checks read, are still
top-backend-6's. The map of top-groute-3 is back under its own name in the
top placement record.

The top of record therefore stays top-backend-6. ``make top`` at commit
f11af8f stops in the top's eco stage with 1,820 router violations; from
commit 4a9cc95 on, the stage's fallback routes globally anew as in the
scratch test, which has not been run through the stage or to sign-off.

Seventh pass: the eco stage routes anew (top-backend-9)
-------------------------------------------------------

Commit fa94aaf gave the top an eco script of its own that sets
``eco_route fresh``: after the first repair the stage skips the incremental
route, removes every signal wire and guide, routes globally and in detail
anew, and then runs a second clock balance and repair on the new
extraction, whose touched nets are routed incrementally. top-backend-9 ran
the eco stage of that commit on top-backend-7's ``droute.odb`` on 8
threads; the bank's eco stage ran again first and came out unchanged.

=====================  ========  =========  ========  ========
step                   SS WNS    SS TNS     SS hold   FF hold
                       (ps)      (ps)       (ps)      (ps)
=====================  ========  =========  ========  ========
eco_balanced           -58.3     -1,094     -17.3     -17.7
first setup repair     -46.6     n/a        n/a       n/a
eco_rerouted           -82.0     -1,618     -4.0      -16.6
eco_reroute_balanced   -82.0     -1,116     -4.0      -16.6
second setup repair    -30.0     n/a        n/a       n/a
=====================  ========  =========  ========  ========

* The fresh route inside the stage went 9,042, 1,435, 1,081, 42, 2, 1, 1
  and 0 violations, in about 70 minutes with two other runs on the
  machine. Its global route had no overflow.
* The second balance did not run. The top's eco script added its stage
  name to ``clock_balance_stages`` before sourcing the common script, which
  reads the level's settings again with the corners, so the log says
  ``eco_reroute clock balance not run at this stage``. The SDC was still
  read again, which is the difference between the two middle rows. Commit
  ca527ce adds the stage name inside the common script instead.
* The second repair inserted 22 buffers for slew, reached -30.0 ps on
  ``fill_valid`` to ``u_fill.port_tiles_left[13]`` and inserted 321 hold
  buffers for 271 endpoints; 2,481 nets were routed again. The incremental
  route went 8,851 and 664 violations and was at 583 in its third pass
  when the kernel's out-of-memory killer ended the stage (``Killed process
  30476 (openroad.bin) ... anon-rss:18172716kB``). Two other runs were on
  the machine with it (top-backend-10's detailed route and bank-backend-9's
  eco stage, together about 30 GB of 47 GB). That was a fault of how the
  runs were scheduled, not of the stage, and the run was not repeated,
  because top-backend-10 carries the RTL that its worst path asked for.

Eighth pass: the fill router change (top-backend-10)
----------------------------------------------------

The worst path of every earlier pass started at ``fill_valid``, so the fill
router was changed after the freeze (the plan, RTL freeze). top-backend-10
is the whole top flow from synthesis on that RTL, on bank-backend-7's views,
on 7 threads in its own build folder. The first attempt, on commit c45ba60
(the port counters one cycle behind the port), was stopped in its detailed
route, because its global route still had ``fill_valid`` to
``u_fill.last_ready_q`` at -61.1 ps through seven gates; top-backend-7 had
-63.9 ps to ``u_fill.port_tiles_left[13]`` at the same stage. The run was
started again on commit a11da55, which builds the port's next state from
register terms kept apart from the port inputs, and its eco stage uses
commit ca527ce (the second clock balance enabled).

==============  ========  =========  ========  ========  ========
stage           SS WNS    SS TNS     SS hold   FF hold   overflow
                (ps)      (ps)       (ps)      (ps)
==============  ========  =========  ========  ========  ========
repair          +4.4      0          +15.1     +7.9      n/a
route_global    -45.2     -528       +13.9     -7.3      0
droute          -41.1     -469       -10.6     -13.7     n/a
eco_balanced    -40.4     -231       -13.8     -24.8     n/a
==============  ========  =========  ========  ========  ========

* Synthesis gives 21,857 cells (21,750 before). The global route has no
  overflow at 21.3% usage. The detailed route went from 9,063 violations to
  0 in about 83 minutes, with two other runs on the machine.
* At global route the five worst setup paths are in the reduction
  (``u_reduce.row_scale`` to ``u_reduce.u_scale``), at detailed route they
  are the activation wires from ``u_act.act_read`` to ``u_act.bank_act`` of
  the far banks (-41.1 ps), and none starts at the fill port. The worst hold
  paths at FF after detailed route are scan shift paths into
  ``u_fill.bus_data``, and at SS the stream inputs to ``u_act.token_scale``.
* The eco stage's first repair met setup with its margin (+5.2 ps at the
  end of ``repair_timing``, 126 cells resized) and inserted 458 hold buffers
  for 415 endpoints. 5,198 nets changed, and the stage routed every signal
  net anew.
* The fresh route went 9,196, 1,517, 1,093, 85, 3, 3 and 0 violations, in
  about 70 minutes. On the new wires the design read -71.9 ps at SS and
  -24.8 ps of hold at FF (``eco_rerouted``), and after the second balance
  (11 leaves split, 7 + 109 delay cells) -54.1 ps and -29.2 ps. The second
  repair reached -6.5 ps (one endpoint, ``u_reduce.u_scale.carry_q[26]``)
  and inserted 264 hold buffers. Right after its detailed placement the
  stage crashed with ``Signal 11 received`` in several threads, at the
  incremental global route of the touched nets. In top-backend-9 the same
  step, in the same session after a full global route, had written its
  congestion report under a garbled file name in the working folder. Both
  point at the global router's incremental mode after a full route in one
  session, which we take as a fault of the tool and avoid.

Ninth pass: a reroute stage (top-backend-11)
--------------------------------------------

Commit 5b6241a moves the second balance and repair into a stage of its
own, ``reroute``, which reads the eco stage's checkpoint and extraction in a
new session, as the eco stage itself reads the detailed route's; the final
stage of the top reads the reroute checkpoint. top-backend-11 is
top-backend-10 from its ``droute.odb`` on with that commit, on 14 threads
because the machine was otherwise idle. The bank's eco and final stages ran
again first, since their scripts changed.

The eco stage repeated top-backend-10's figures exactly on 14 threads (the
same router counts, 9,196 to 0, and -71.9 ps at SS and -24.8 ps of hold at
FF on the new wires), in 37 minutes. The reroute stage read that
checkpoint in a new session, balanced (11 leaves split, 7 + 109 delay
cells, -54.1 ps), repaired to -6.5 ps with 264 hold buffers as before, and
its incremental global route of the 4,559 touched nets ran without a crash.
Its detailed route went 7,781 and 635 violations, then stopped with
``DRT-1231`` at ``u_result.u_fifo.g_gated.g_entry[5].stored[4]$_DFF_P_/SI``
in its third pass; the retry routed the touched and named nets again from
8,314 violations, went 1,172, 1,049, 591 and then stayed at 536 for the
remaining 36 passes. 391 of the 536 markers lie at x 50 to 100 um and y 220
to 240 um, 294 of them on M2: the west part of the strip, where
top-backend-8's incremental route stalled at 1,820. The stage then fell
back to routing every net anew, which was still running when this record
was written, so top-backend-11 has no final database yet and no sign-off
run. A database from that fallback would carry the unrepaired timing of a
full route (about -72 ps at SS, as in the eco row below).

=========================  ========  =========  ========  ========
step                       SS WNS    SS TNS     SS hold   FF hold
                           (ps)      (ps)       (ps)      (ps)
=========================  ========  =========  ========  ========
droute (top-backend-10)    -41.1     -469       -10.6     -13.7
eco_balanced               -40.4     -231       -13.8     -24.8
first setup repair         +5.2      0          n/a       n/a
eco (routed anew)          -71.9     -981       -15.7     -24.8
reroute_balanced           -54.1     -714       -31.3     -29.2
second setup repair        -6.5      -6.5       n/a       n/a
=========================  ========  =========  ========  ========

Each full route costs 30 to 40 ps of setup and adds hold misses, and the
repair wins them back, so the top needs the route after its last repair to
be incremental. That route fails twice in the same place, the strip's west
end beside bank 0, where the activation wires, the fill bus and the eco
stage's hold buffers (264 to 458 a round) meet. We take it that the strip
there has too little room for the eco cells, which is inferred from where
the markers lie and not shown. A blockage or lower placement density in
that corner before the first route, or fewer hold buffers there, would
address it; neither was tried.

Tenth pass: the reroute stage without a second balance (top-backend-12)
-------------------------------------------------------------------------

The stall of top-backend-11 had 225 of its 536 markers on clock nets, 162
of them on the root nets of the result FIFO's gated branches
(``clknet_0_u_result.u_fifo.g_gated.g_entry[*].entry_clk``), which carry the
tree's double-spacing rule. That stage's balance had split 11 leaves and
changed 116 delay cells, most of them on those branches. Commit 6e9217a
drops the second balance from the reroute stage. top-backend-12 ran that
stage alone, on 7 threads, from top-backend-11's eco checkpoint.

The repair alone took setup from -71.9 ps to +5.5 ps at SS with 70 resizes
and 9 pin swaps, and inserted 460 hold buffers for 322 endpoints, the worst
of them scan inputs of the result FIFO
(``u_result.u_fifo.g_gated.g_entry[17].stored[32]$_DFF_P_/SI``, -24.8 ps at
FF). 3,376 nets were routed again. The detailed route went 6,721 and 566
violations and stopped on ``DRT-1231`` at
``u_reduce.u_add.significand_q[21]$_SDFF_PN0_/SI``; the retry went 7,162
and 998 and stopped on ``DRT-1231`` at
``u_result.u_fifo.g_gated.g_entry[5].stored[4]$_DFF_P_/SI``; the third
attempt went 7,590, 1,419, 1,248, 885 and 863 and then stayed at 860 for 36
passes, and was stopped there. Without the balance's clock changes the
route still does not converge in that corner, so the cause lies in the
room there rather than in the clock nets alone.

A cell count of the strip in bins of 20 x 10 um (an OpenROAD script on the
databases of top-backend-10, not kept) shows it. After placement the bins
at x 40 to 100 um and y 226 to 236 um stood at 61 to 62% of their area,
the placement density of 0.60. After the tree and the repair stage they
stood at 77 to 85%, about half of it result FIFO cells, and after the eco
stage at 81 to 89%. The east part of the strip (x above 360 um) and its
top row were nearly empty. The FIFO's 32 clock gates each get a tree of
their own, whose buffers, with the hold buffers on the FIFO's scan inputs,
land in the FIFO's bins.

Eleventh pass: placement density 0.50 (top-backend-13)
------------------------------------------------------

Commit 7f096a8 lowers the top's placement density from 0.60 to 0.50, so
that the tree and the repairs find room beside the FIFO. Commit a3312ef
balances the four bank pins again in the reroute stage, but no register
tap, clock gate or leaf. top-backend-13 ran commit a3312ef from synthesis
in the build cache ``build_h`` on bank-backend-7's views, on 7 threads up
to the eco stage and on 14 threads for the reroute and final stages (the
stages before the reroute stage read none of the files that a3312ef
changed after 7f096a8).

=========================  ========  =========  ========  ========
step                       SS WNS    SS TNS     SS hold   FF hold
                           (ps)      (ps)       (ps)      (ps)
=========================  ========  =========  ========  ========
repair                     +6.5      0          +22.7     +8.2
route_global               -92.5     -283       +30.8     +7.5
droute                     -29.7     -322       +24.6     -4.6
eco_balanced               -67.8     -653       -0.7      -32.0
first setup repair         +5.0      0          n/a       n/a
eco (routed anew)          -77.9     -1,187     -10.9     -19.7
reroute_balanced           -77.9     -651       +5.9      -20.5
second setup repair        +5.2      0          n/a       n/a
reroute (routed)           -42.8     -904       -24.1     -24.9
=========================  ========  =========  ========  ========

The congestion map of its global route (``make top-route_global``; red
is full use of a tile's tracks):

.. image:: gemv_top_groute_congestion_backend13.png

* Global route had no overflow. Its worst path is one activation wire
  (``u_act.act_read[207]`` to ``u_act.bank_act[207]``, 233 ps on one
  segment at 701 ps of slew); the next is -17.2 ps in the reduction.
* The detailed route went 8,510, 1,160, 754, 5 and 0 violations in 49
  minutes, against 83 minutes and more passes for top-backend-10 at 0.60.
* The eco stage's balance split 13 leaves and changed 3 + 30 delay cells,
  and its figures fell from -29.7 to -67.8 ps at SS and from -4.6 to -32.0
  ps of hold at FF. The repair met setup with 32 resizes and inserted 950
  hold buffers, the worst on the fill bus's scan inputs. The fresh route
  went 8,427, 1,139, 692, 21 and 0. After it the bank pins stood at 250.7,
  287.7, 238.8 and 227.7 ps from the clk pin, bank 1 past its budget of
  280 ps.
* The reroute stage balanced the bank pins to 254.8 ps on its estimate (6
  delay cells changed), repaired setup with 37 resizes and 6 pin swaps,
  inserted 381 hold buffers, and routed the 3,524 touched nets
  incrementally: 5,109, 366, 299, 14, 2, 2 and 0 violations, where
  top-backend-8, -11 and -12 had stalled.
* On the extracted wires the bank pins came out at 249.8, 299.6, 260.4 and
  263.8 ps. Bank 1's two new delay cells read 51 ps later than the balance
  had estimated, and bank 1's buffer also drives its region of the top's
  registers, so the region's launch came later by as much: the worst path
  (-42.8 ps) runs from ``u_reduce.u_add.kept[15]``, launched at 525 ps
  through those cells, to ``u_reduce.u_scale.sum_q[40]``. Hold at FF is
  -24.9 ps after the route.
* The final stage filled the rows: 37,682 cells without fill, 4,695 um2 of
  cell area, 78% utilization of the rows with the banks.

The balance reads its changes on nets that have lost their extracted
parasitics: a delay cell added or removed in front of a bank buffer leaves
the long wire from the branch buffer without a wire model, so the estimate
is early by the wire's delay. A working copy then tried a further stage
that took delay cells off each bank pin over 260 ps and repaired once more.
Its estimates read bank 1 at 183.6 ps with both cells removed, which shows
the same fault, and its repair_design stopped on ``RSZ-0074`` (no tree from
the global routes for the net ``_03962_`` of
``u_reduce.row_scale[21]``). It is not in the flow, and top-backend-13's
final database is the reroute stage's.

top-signoff-4 on top-backend-13
-------------------------------

``signoff run signoff/gemv_top.toml -j 8 --record`` on top-backend-13's
final database and GDS (signoff 1.6d, 39 minutes of DRC) ends
``SIGNOFF OPEN gemv_top (not signed off): 23 passed; open: power, ir,
slack, clocks, electrical, levels``. Excerpts of its report:

* slack: setup -42.8 ps at SS (func), ``u_reduce.u_add.kept[15]`` to
  ``u_reduce.u_scale.sum_q[40]``, 95 of 10,451 endpoints; hold -24.1 ps
  (SS), -25.4 ps (TT) and -24.9 ps (FF), ``u_reduce.u_scale.sum_q[38]`` to
  ``u_reduce.u_scale.carry_q[36]/SI``, 4 to 5 endpoints, in both modes.
* clocks: slew 85.1 ps at TT (at most 60) at ``u_fill.bus_addr[1]``, 11 of
  3,828 pins, in both modes.
* electrical: slew at SS 0.3317 ns at ``place12319/Y`` and 0.3213 ns at
  ``place12529/Y`` (at most 0.32), 3 pins, in both modes.
* power and ir stop on ``power.macro_mw: fakeram7_256x32 must be a macro of
  the layout, with a power above zero``, as in every run at the top.
* levels: open with the bank's own run.
* drc 3 of 3 and lvs 7 of 7 pass; bench, coverage and mutants pass.
* record: setup_slack_ns -0.042795, hold_slack_ns -0.025418, synth_cells
  21,849, cell_area_um2 4,696.9, wire_length_um 599,448.

The own checks on the same databases: flat timing fails (setup -42.8 ps at
SS, hold -24.1 to -25.8 ps), flat clock fails on bank 1's pin (297.9 ps,
budget 280) and the spread (103.0 ps, budget 100), stage slack fails on 14
of 192 groups, the top IR stand-in reads 1.81% and 1.80% (1.4%), and scan
shift, SLVT share (top 9.9%) and outline pass.

Twelfth pass: a retouch stage (top-backend-14)
----------------------------------------------

Taking the one delay cell nearest bank 1's buffer off top-backend-13's
reroute database read -20.3 ps of setup at SS and -13.2 ps of hold at FF in
an OpenROAD session on its extraction (not kept), against -42.8 and -24.9
ps. Commit b6158e5 makes that a stage, ``retouch``, between the reroute and
final stages: a bank pin over its budget of 280 ps on the extracted wires
loses the delay cell nearest its buffer, then the design gets its slew and
hold repair and the touched nets an incremental route. top-backend-14 ran
that stage and the final stage from top-backend-13's reroute database, on
14 threads.

The setup repair is left out of the stage. On this database it stopped on
``RSZ-0074`` (no tree from the global routes for the net ``net14950`` of
``place14956/Y``) with the global router in its incremental mode, also
after a fresh global route of every net, without buffering and cloning,
and without buffer removal, and with the router idle it crashed with signal
11 in ``grt::GlobalRouter::getPinGridPositions``, called from the buffer
removal move. These five trials ran on working copies of the stage.

* The stage took ``clock_balance_reroute_1`` off bank 1 (299.6 ps) and no
  cell off the other banks; on the estimate that gave -20.3 ps at SS and
  -13.2 ps of hold at FF.
* The hold repair inserted 19 buffers for 14 endpoints; 81 nets were
  routed again: 771, 140, 141 and 0 violations.
* On the extracted wires: setup -20.4 ps at SS (TNS -75.7 ps), hold +24.4
  ps at SS and +8.1 ps at FF; bank pins at 249.8, 277.3, 260.4 and 263.8 ps
  from the clk pin.

top-signoff-5 is ``signoff run signoff/gemv_top.toml -j 6 --only
slack,clocks,electrical,corners,parasitics`` on top-backend-14 (PARTIAL):

* slack: setup -20.4 ps at SS (func), ``u_reduce.u_add.kept[15]`` to
  ``u_reduce.u_scale.sum_q[40]``, 9 of 10,451 endpoints, 75.7 ps in all;
  every hold item passes, at SS, TT and FF in both modes.
* clocks: slew 85.1 ps at TT at ``u_fill.bus_addr[1]``, 11 of 3,828 pins,
  as on top-backend-13.
* electrical: 3 pins over 0.32 ns at SS, worst ``place12319/Y`` at 0.3317
  ns, as on top-backend-13.
* corners and parasitics pass.

The flat clock check passes on top-backend-14: insertion 521.1 ps (595),
bank pins 247.9 to 275.7 ps (280), bank trees 235.6 ps (285), spread 90.6
ps (100).
The flat timing check on top-backend-14 fails in one of its six views:
setup -38.4 ps at SS (func, TNS -194.4 ps) from ``u_steps.step_addr[29]``
into bank 3 (``u_bank3/u_step.step_addr_q[5]``), which the top's own run
reads on the bank's Liberty view; hold passes in every view, worst +3.5 ps
(func FF). The stage slack check fails on 3 of the top's 192 groups
(``u_reduce.u_scale.sum_q`` -20.4 ps, ``exponent_q`` -18.2 ps, ``carry_q``
-0.9 ps).

top-signoff-6 is the whole run with ``--record`` on top-backend-14
(``-j 8``, 31 minutes of DRC). It ends ``SIGNOFF OPEN gemv_top (not
signed off): 23 passed; open: power, ir, slack, clocks, electrical,
levels``, with the same slack, clock slew and data slew items as
top-signoff-5, hold met at every corner (hold_slack_ns +0.008094), DRC 3
of 3 and LVS 7 of 7, and setup_slack_ns -0.020366 recorded.

