Function sign-off on the RTL
============================

top-function-1 ran ``signoff run signoff/gemv_top.toml --only
lock,design,bench,coverage,mutants`` on the full-size RTL of both levels. All
five checks pass::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        14 of 14 items passed, 60 s
    PASS  coverage     3 of 3 items passed, 78 s
    PASS  mutants      2 of 2 items passed, 516 s
    figures: bench_codes_per_cycle=256 bench_stream_codes_per_cycle=227.2 bench_latency_cycles=21

=============================  ========  ==============
figure                         measured  goal
=============================  ========  ==============
bench_codes_per_cycle          256       at least 256
bench_stream_codes_per_cycle   227.2     at least 227.0
bench_max_latency_cycles       21        at most 23
lines_percent                  99.5      at least 90
branches_percent               98.9      at least 90
mutants_percent                93.3      at least 85
control_mutants_percent        85.0      at least 70
=============================  ========  ==============

Fill rate
---------

The bench's fillrate run first failed with one stalled port cycle at the
last beat of every streamed half-load, so a half-load took 577 cycles and
the streamed rate was 227.2 codes per cycle, not the plan's 227.6. The fill
router holds a half-load's last beat until it can go straight to its bank,
which keeps the offset from the last fill beat to the first read exact. We
kept that behaviour and stated it in the interface note, and the run now
checks that no beat other than a half-load's last one ever waits.

Surviving mutants
-----------------

Five mutants survived in top-function-1. top-function-2 (commit 7468619,
``--only lock,design,bench,coverage,mutants`` at both levels) added a stage
to the backpressure run that holds the result sink while the first beat of
a half-load waits for its half. A bank whose ``fill_wready`` is stuck at 1
then takes that half-load into a half that the second token has not read
yet, and the results come out wrong, so that mutant is now caught.

=========================  ===================  ===================
figure                     top-function-2 top   top-function-2 bank
=========================  ===================  ===================
mutants                    29 of 30             30 of 30
control mutants            17 of 20             19 of 20
lines                      99.47% (938 of 943)  100% (322)
branches                   98.86% (346 of 350)  100% (99)
=========================  ===================  ===================

The four that survive change nothing that a port can see, by the reasoning
below, so they stay listed misses and no test was weakened or dropped for
them.

* ``offer_beats_left != 1`` inverted in the top's fill router (survivor 17)
  closes ``offer_open`` at the first beat of the last half-load instead of
  its last. ``offer_open`` only selects what feeds the offer size, which is
  read when a projection opens its fill or loads the next half-load's
  sizes. The last half-load loads no sizes, and ``offer_open`` is 0 in both
  versions before the next fill opens.
* ``running`` stuck at 1 in ``projection_end && running`` (survivor 95)
  differs only while ``projection_end`` is high with ``running`` low. No
  reachable state has that, because ``projection_end`` follows the
  projection's last result beat by one cycle and ``running`` falls one edge
  after it.
* ``fill_wready`` stuck at 1 in ``take_weight`` (survivor 108). The router
  offers a bank a weight beat only when that bank's ready was high in the
  cycle before and no beat went to it then, and a ready falls only after a
  take, so ready is always 1 when a beat is offered.
* ``!rst_n`` stuck at 0 in the bank's ``closing`` register (survivor 110).
  ``closing`` clears itself by the second edge of any reset, while the
  holding registers are idle and ``status_full`` is held at 0. The bank's
  reset lasts at least two cycles.

The bank's own draw had one control survivor, ``lane_valid`` without its
reset. It shifts in ``reader_active``, which is reset, so it is 0 after nine
reset cycles, and the shortest reset is 40 cycles.

Coverage misses at the top: three lines of the control unit decode K values
(1280, 1792 and 2560) that no run uses, and one line of the reduction.

After the fill router change
----------------------------

The fill router changed twice after the freeze, for the top's setup path
from ``fill_valid`` (the plan, RTL freeze). top-function-3 ran the checks
above on commit c45ba60 (port counters one cycle behind the port), and
top-function-4 on commit a11da55 (the port's next state from register terms
kept apart from the port inputs). Lock, design and bench pass in both with
the same figures as before (4,397 cycles, 256 and 227.2 codes per cycle, a
latency of 21 cycles), and so do coverage and mutants:

=========================  ===================  ===================
figure                     top-function-3       top-function-4
=========================  ===================  ===================
mutants                    30 of 30             30 of 30
control mutants            18 of 20             18 of 20
lines                      99.48% (948 of 953)  99.48% (953 of 958)
branches                   98.85% (345 of 349)  98.85% (345 of 349)
=========================  ===================  ===================

The changed RTL gives the draw other mutants. In both runs two control
mutants survive, and both are on the list above: ``running`` in
``projection_end && running`` (survivor 95 again) and ``fill_wready`` in
bank 3's ``take_weight`` (now numbered 110). The uncovered lines that the
report lists are the same three control unit lines and one reduction line
as before.

Survivors of top-function-5
---------------------------

top-function-5 ran ``signoff run --only lock,design,bench,coverage,mutants``
at both levels on commit 0bb1d50, whose RTL and testbench are those of
top-function-4. All five checks pass at each level with the same bench
figures as before (4,397 cycles, 256 and 227.2 codes per cycle, a latency of
21 cycles). A run of the mutants check alone at each level just before it
drew the same mutants and left the same three survivors.

=================  ===================  ===================  ==============  ==============
figure             top, top-function-4  top, top-function-5  bank,           bank,
                                                             top-function-2  top-function-5
=================  ===================  ===================  ==============  ==============
mutants            30 of 30             30 of 30             30 of 30        30 of 30
control mutants    18 of 20             18 of 20             19 of 20        19 of 20
lines              99.48% (953 of 958)  99.48% (953 of 958)  100% (322)      100% (322)
branches           98.85% (345 of 349)  98.85% (345 of 349)  100% (99)       100% (99)
=================  ===================  ===================  ==============  ==============

We added no test, because none of the three survivors can be reached from
the ports of the level whose draw holds it. The mutants check builds every
mutant into one flattened copy of that level's top, so a mutant of the top's
draw is seen only by a bench of ``gemv_top``, and a unit bench of the
control unit or of a lone bank would run the unmutated RTL. Each survivor
touches a term that is redundant in the assembled design:

* ``running`` stuck at 1 in ``projection_end && running`` (top, survivor
  95). The acknowledge would then also follow a ``projection_end`` that
  comes while ``running`` is low. ``projection_end`` is the registered take
  of the one result beat of a projection that carries ``res_tlast``, which
  the sequencer tags on the last tile of the last token of the last
  half-load. ``running`` is set by the start and falls only at the edge
  after ``projection_end``, and the control unit and the result FIFO share
  ``core_reset_n``. ``running`` is therefore high in every cycle in which
  ``projection_end`` is, and the term could be removed with no change at
  any port or register.
* ``fill_wready`` stuck at 1 in bank 3's ``take_weight`` (top, survivor
  110). Bank 3 would then take a weight beat offered while its ready is
  low. The fill router offers a beat to a bank only when that bank's ready
  of the cycle before was high and no beat of that kind went to it then. A
  ready that was high falls only at the edge after a take of its kind, or
  in reset, and the banks enter and leave reset two edges after the router.
  No weight beat ever reaches a bank whose ready is low, whatever the DMA
  sends, so the term is redundant inside the top. It is the bank's own
  port rule (Powellite-GEMV interface, Bank ports), which only a driver
  that holds a beat against a low ready would need.
* ``lane_valid`` without its reset (bank, survivor 109). ``lane_valid``
  shifts in ``reader_active``, which is reset, so nine edges of reset
  clear it. The bank's reset comes through the top's registered tree and
  lasts as long as the top's ``rst_n``, at least 40 cycles. A test would
  need a bank reset of eight edges or fewer, which the top cannot produce.
  The interface note gave the bank port no minimum reset length of its
  own; it now states 40 cycles (the bank's own need is nine).

To back this, we ran the ten bench runs on a scratch copy of the RTL with
counters added to the control unit, the banks' fill units and the lanes
(the copy was not kept). In every run ``projection_end`` was never high
without ``running``, no bank was offered a weight beat with ``fill_wready``
low (2,528 offers per bank in the backpressure run), and ``lane_valid`` was
0 at every release of a bank reset, the shortest of which lasted 42 cycles
at the lane. A proof with SymbiYosys (abc pdr) on the fill router and bank
3's fill unit, with the fill port, the sizes, ``step_begin``, the releases
and the other banks' readies left free and every reset at least four
cycles long, shows that a weight beat is never offered against a low
ready. The same harness with the router's ``bus_blocked`` term removed
fails in 11 cycles, and it also fails once resets shorter than four cycles
are allowed, which the top's minimum of 40 cycles rules out.

Holding ``scan_en`` high during a fill would reload the bus register under
a waiting beat, and could offer it to a bank against a low ready. The
interface note defines ``scan_en`` as 0 in functional mode and gives no
outcome there, so a bench cannot expect one, and we did not use it.

The three survivors remain, inside the bars (14 of 20 control mutants).
The RTL and the draw are unchanged.

Not run here: gate-level simulation, equivalence and every layout check.

START during and after a core reset
-----------------------------------

A START written with its APB access completing while ``rst_n`` was still
asserted, or at the first or second pclk edge after its release, completed
on APB and was lost: STATUS read 0, no projection started and DONE never
came. The pclk end of the start handshake took a START only once the core
reset had been seen released through its two-flop synchronizer, and held
``start_pending`` clear until then, while ``apb_pready`` depended on
presetn alone. The kept START (commit ee7d998) took such a START into
``start_pending`` and kept it there, and only ``start_request`` waited for
the synchronized release. A request already raised when the reset came was
still dropped.

The bench's reset_start run resets the core alone from idle, writes CTRL =
0x3 with the access completing at each of the first four pclk edges after
the release and once during ``rst_n``, and needs BUSY 1 after the write,
activations within 3,000 clk cycles and an exact projection with DONE. The
release time is predicted from the clk edges counted in the reset, and the
bench checks the prediction and the edge at which each write completed.

===============  ======================================  ==========================
run              RTL                                     reset_start
===============  ======================================  ==========================
top-function-7   APB block before the kept START         FAIL, 9 errors: edges 1
                                                         and 2 and the write during
                                                         rst_n read STATUS 0 and
                                                         never start
top-function-6   with the kept START                     pass, all 11 runs
===============  ======================================  ==========================

top-function-6 ran lock, design, bench, coverage and mutants at both
levels. Every bench figure is unchanged (4,397 cycles, 256 and 227.2 codes
per cycle, latency 21). The top has 99.48% of lines (957 of 962) and
98.86% of branches (348 of 352), and the bank 100% of both. Mutants: top
30 of 30 and 18 of 20 control, bank 30 of 30 and 19 of 20 control. The
three survivors are the ones listed above. The one mutant of the APB block
in the top's draw was caught.

START around a core reset assertion
-----------------------------------

The kept START left two faults. A START completing at the first pclk edge
after an ``rst_n`` assertion set ``start_pending`` while the synchronized
reset still read released, raised the request at the second edge and lost
it at the third, when the branch taken during the reset cleared the request
and nothing held the START. And since that branch kept ``start_pending``
whatever had set it, ``rst_n`` alone from power-up, before any presetn, let
a pending start of the power-up state raise a request once the release had
crossed, and a projection ran that no START had asked for. A START kept in
pclk flops through the reset looks exactly like those flops at power-up, so
the fix cannot keep it there.

The present APB block clears ``start_pending`` and ``start_request`` again
while the core reset is seen in pclk, and holds ``apb_pready`` low on a
START write to CTRL meanwhile (commit 0c1b0f6). The START write's decode is
registered in the setup phase (``start_access``), so that ``apb_pready``
stays a function of flops.

The bench (commit 909df68) adds two tests, which run with reset_start in
one run that starts every register at all ones, because the final list of
runs is at its limit of twelve and the bench may not reach inside the
design. reset_assert writes CTRL = 0x3 with the access completing at each
of the first seven pclk edges after an ``rst_n`` assertion, first idle and
then in a projection. At edges 1 and 2 the write must complete without a
wait state and be cancelled (BUSY clear from the third edge, no DONE, no
beat taken, a later START runs), and from edge 3 on it must wait until the
release has crossed and then run to an exact projection with DONE.
reset_power resets the core alone before presetn has ever been asserted,
asserts presetn 0 to 200 clk cycles after the release (126.6 ns with seed
1), and needs ``act_tready`` and ``fill_ready`` low throughout, STATUS 0
after presetn, and a START that runs. reset_start now lets a write at the
first edges after the release wait for the crossing: a write aimed at edge
t must complete from edge max(t, 2) to edge max(t, 4).

===============  ======================================  ==========================
run              RTL                                     reset_power,
                                                         reset_assert, reset_start
===============  ======================================  ==========================
top-function-9   with the kept START (909df68)           FAIL, 40,828 errors:
                                                         act_tready from 53.8 ns,
                                                         about 20 clk cycles after
                                                         the release, without a
                                                         START
top-function-8   with the START wait (0c1b0f6)           pass, all 11 runs
===============  ======================================  ==========================

On the kept START the bench also reads, in a build that prints past the
first 30 errors, STATUS 1 where the cancelled START at edges 1 and 2 should
read 0, writes at edges 3 to 7 that completed without waiting, and in
reset_start writes that completed at the first edge after the release. One
message names the wrong edge: the busy case at edge 3 reports edge 4,
because the task reads the completion time after it has waited for the
third edge. The case still fails for its cause.

top-function-8 ran design, bench, coverage and mutants on the top (its rtl
check needs a routed database and had none in that folder). Every bench
figure is unchanged (4,397 cycles, 256 and 227.2 codes per cycle, latency
21). The top has 99.48% of lines (955 of 960) and 98.85% of branches (345
of 349). Mutants: 30 of 30 (one more proved equivalent) and 18 of 20
control, with the two survivors listed above; one mutant of the APB block
(the CTRL write's IRQ_EN condition) was drawn and caught. What the bench
cannot judge at the ports: whether the release took one pclk edge or two
to cross, so a write that completes at the second edge after the release
is accepted; the bench allows ``apb_pready`` low for three pclk edges after
the release and in the cycle after a START write, which the interface
leaves open outside the access phase. With seed 1 BUSY read 1 at edges 1
and 2 of the busy case, so the branch in which it reads 0 there did not
run.

Final bank survivors
--------------------

final-bank-signoff-4 and -5 left three of the final bank's 30 mutants
alive (27 of 30, two of them proved equivalent by the check, control 20 of
20). final-function-1 is ``signoff run signoff/gemv_bank_final.toml --only
lock,design,bench,mutants`` on 4 threads with the new bench (commit
a8be059); the draw is the same, and the RTL is unchanged.

=============================  ======================  =========================
mutant                         final-bank-signoff-5    final-function-1
=============================  ======================  =========================
bit 15 of ``minus_terms[1]``   survives                caught by test=rounding
stuck at 0 (window adder)
SE of ``u_lane.u_sums_gate``   survives                survives, equivalent by
inverted                                               the reasoning below
``u_step.step_begin_q``        survives                survives, equivalent by
stuck at 0                                             the reasoning below
all mutants                    27 of 30                28 of 30
control mutants                20 of 20                20 of 20
=============================  ======================  =========================

The window adder's mutant drops bit 15 of the negated d x S1 term, which
is used only when the sum is negative. No case had a negative sum on an
exact FP32 midpoint. The final model's case generator now has a negative
tie row: bank 0 holds d x S1 - dmin x S2 = 381/32 - 1048512, halfway
between two FP32 values with an odd lower one, so it rounds away from zero,
and bank 1 adds dmin x S2 back exactly, so the row reads 11.875 (11.9375
with the mutant). The case rounding_k1024_n16_t2 cycles that row with the
three rounding rows, and the final bench runs it as test=rounding at both
levels. With the mutant applied to a scratch copy of the final RTL,
only that run fails::

    fail run/test=rounding: BENCH FAIL (4 errors) ... beat 0: got 433e413f ..., expected 433e413e

The other two mutants change nothing that the bank's ports can see in any
order of operations that the top produces:

* SE of the running-sum gate inverted. The gate clocks only the running-sum
  slots ``ring_s1`` and ``ring_s2``, and the mutant differs only when
  ``sum_active`` is 0, when it shifts the slots. A slot is read as a base
  only in groups 2 to 8 of a super-block, which follow the group before
  without a gap, so all four slots are written again before any such read,
  and a run of active cycles always begins with a first group, whose base
  is 0.
* ``step_begin_q`` stuck at 0. It only clears ``group_open``,
  ``block_open`` and ``tile_open``, which every tile's ``step_tile_last``
  clears too. A START is taken only when no projection runs, a projection
  ends only after its last step, and steps wait for the activations, so a
  step never comes with ``step_begin`` and a tile is never left open except
  by a core reset, which resets the bank as well.

A formal run (SymbiYosys, pdr, 16 s) on the top's control, sequencer and
step transport with bank 0's step unit and lane, under two assumptions
(every reset lasts at least 40 cycles, and ``projection_end`` comes only
while the projection runs and after the sequencer is idle again), passes
the property that a running sum is read only after four active cycles in a
row and that ``step_begin_q`` is never high while a tile is open or a step
is valid. Without the ``sum_first`` term the first property fails at step
67, and with the weaker assumption (``projection_end`` whenever the
sequencer is idle) the second fails at step 54. The second assumption rests
on the reasoning above, not on a proof, so neither mutant is called proved
equivalent. The harness was a scratch build and is not in the tree.

final-function-1's lock, design and bench pass, and a coverage run on the
same bench gives 100% of lines and 99.3% of branches, as before. The base
bench is unchanged and passes (``--only lock,design,bench`` at the bank).
