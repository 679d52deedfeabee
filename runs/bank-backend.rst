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
