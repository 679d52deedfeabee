# Powellite-GEMV

Powellite-GEMV is the group-wise INT4 weight decompressor and GEMV engine of
a phone NPU, in ASAP7 at 1.125 GHz. It computes `y = s_tok * W a` for one or
two decode tokens: INT8 activations with an FP32 token scale, INT4 weights
in 64-code groups with a BF16 scale and a 4-bit zero point, BF16 results.
Four instances of the hardened bank partition `gemv_bank` each own a quarter
of K, and the top `gemv_top` holds the activation buffer, the fill router,
the sequencer and the reduction. The design is at full size: four banks of
ten SRAMs each and four activation SRAMs, 44 in all.

![gemv_bank after routing (bank-backend-10)](runs/gemv_bank_final.png)

The base top with the START wait (below) is top-backend-32, on
bank-backend-13 (bank-signoff-9, **SIGNOFF PASS**, 28 checks passing). It
passes **SIGNOFF PASS** at gemv_top (top-signoff-19, 30 checks passing,
configuration `2a8ccdc`) and every own check: setup +6.4 ps at SS, hold
+8.0 ps at FF, IR drop 1.07%, DRC 0 on 266 windows, LVS pass, port skew
34.1 ps, clock slew 53.0 ps at TT, 360.6 mW, and the frozen base with 7
cells added and 45 nets rerouted. On a new machine, `make bank`, `make
top` and `make final-bank` at commit `f70fa47` rebuilt these layouts from
the committed files into an empty build folder (bank-backend-14,
top-backend-33, final-bank-16), and the sign-off runs on them repeat every
recorded figure (bank-signoff-10, 29 passed; top-signoff-20, 31 passed;
final-bank-signoff-7, 30 passed; each with its record check comparing
every figure with `runs/signoff.csv`; top back-end record, Rebuild on a
new machine). Before the RTL's change in the APB block,
one `make signoff` at commit `478f743`, in a fresh clone with its build
folder empty and linked under /var/cache, rebuilt both levels from
synthesis to GDS at the Makefile's thread counts and passed all eleven
steps: **SIGNOFF PASS** at gemv_bank (bank-signoff-7, 29 checks passing)
and at gemv_top (top-signoff-16, 30 checks passing), and every
own check. In the final revision (32-code groups with super-block scales),
the bank is signed off in the base bank's frozen outline and pins:
**SIGNOFF PASS** at gemv_bank_final (final-bank-signoff-4 on final-bank-14,
29 checks passing, commit `aff4bcc`, and final-bank-signoff-5 and -6 on
its rebuild, final-bank-15). The final top, final-top-10 (`make final-top` at
`b253dbc`: an ECO on top-backend-33, the base top with the START wait,
with final-bank-16's views), passes **SIGNOFF PASS** at gemv_top_final
(final-top-signoff-3, 30 checks passing): setup +4.2 ps at SS, hold +1.9
ps at FF, IR drop 1.07%, 372.4 mW, DRC 0 on 266 windows, LVS pass, 279
cells added, 5 removed and 1,353 nets rerouted on the base top. Its own
flat timing check over both levels fails by 8.8 ps of setup at SS (see
Open items). Its gate-level simulation passes the bench's run of
reset_power, reset_assert and reset_start, which fails on a final top
netlist without the START wait (probe-old-apb, top back-end record). Release 1.0 is not named: no clean `make signoff` of
both revisions has run. The RTL was frozen at commit `7468619` and changed
twice since, both times in the top (see the plan's RTL freeze section): in
the fill router, for the top's worst setup path (commits `c45ba60` and
`a11da55`), and in the APB block, where a START written during a core
reset or in the first pclk edges after it completed on APB and was lost.
The present mend, the START wait (commit `0c1b0f6`), holds `apb_pready`
low on a START write to CTRL while the core reset is seen in pclk, and the
core reset clears the pclk end of the start handshake. It replaces the kept
START (commit `ee7d998`), which lost a START at the first pclk edge after
an `rst_n` assertion and let `rst_n` alone from power-up start a
projection. The bench's run of reset_power, reset_assert and reset_start
fails on the RTL with the kept START (top-function-9), and the RTL passes
its testbench, coverage and mutants with the START wait (top-function-8).

The base top takes the START wait as a netlist ECO on its routed database,
because the top synthesized from a changed APB block is another netlist, on
which the closed flow stopped in its repair stage (top-backend-29). The
layout is built as before from the APB block before the kept START
(`flow/gemv_top/layout_rtl`), and a start wait stage after the skew stage
adds 7 cells (commit `2a8ccdc`): the registered START decode as a scan flop
stitched into chain 8, and the new pready on the old pready net. It
legalizes them and routes the 39 nets that they touch (57, 10, 10 and 0
markers). The top's sign-off compares the layout with the present RTL's
synthesis (build/resynth), and its equivalence check passes (6 of 6
items). On top-backend-32 the flow reads setup +6.4 ps at SS and hold +8.0
ps at FF after the ECO, as before it, and flat timing over both levels
reads setup +2.4 ps at SS and hold +7.5 ps at FF (top back-end record, The
START wait). The handshake stage of the kept START
(`flow/gemv_top/handshake.tcl` and `handshake_eco.tcl`) stays in the tree
outside the build and runs at commit `0e6fd32`.

The clean run's databases (bank-backend-12 and top-backend-28) are byte
for byte those of bank-backend-11 and top-backend-27, which were built in
stages, and its GDS files differ from theirs only in their record dates,
so every figure repeats (top back-end record, section Clean make signoff).
The bank has setup +1.5 ps at SS and hold +14.3 ps at FF. The top has
setup +6.3 ps at SS and hold +8.0 ps at FF in both modes, IR drop 1.07%
(VDD) and 0.99% (VSS) against 1.4%, DRC and LVS clean, port skew 34.1 ps
against 44.4 ps and data slew 0.299 ns against 0.32 ns. The own checks on
the same build: flat timing over both levels (setup +2.4 ps at SS, hold
+7.4 ps at FF), flat clock (insertion 503.9 ps, skew 92.2 ps against 100),
stage slack, outline and frozen pins, SLVT share, four-state and scan
shift (2,810 bits on 9 chains).

What changed on the way (the top back-end record): the swap stage had
corrupted the instance table of its database (a script set the status of
destroyed delay cells through their old handles), which caused every
"tool fault" of top-backend-24's first run; the flow's stages read the SDC
before the extraction, so their input budgets counted from another
reference register than sign-off's and read 22.7 ps looser; sign-off now
counts each bank with its own run's power, which put the drop at the
banks' centres over 1.4% until the grid stage gave banks 1 to 3 supply
straps of their own; and the earliest bank clock pin now comes 15.5 ps
later through a slower twin of its delay cell (skew stage).

The final drop (32-code groups with super-block scales) is written as
patches in `eco/`: its reference model (`make final-model`), its RTL
(`make final-rtl`, 44,854 cells in the bank, final-synth-2) and its
testbench (`make final-bench`), which passes all ten runs on the final RTL
(final-bench-3: 4,397 cycles, 256 and 227.2 codes per cycle, latency 23,
the most that the scheduler allows) and fails all ten on the base RTL
(final-bench-1). Its bank is placed, routed and repaired in the base
bank's frozen floorplan and grid (`make final-bank`). Three causes kept it
from closing before (bank back-end record, final-bank-12 to -14): the
tree's double-spacing rule on the gated leaf nets, which made every later
route of the routed database start from thousands of markers (the rule now
comes off every clock net that reaches a register pin); the base script's
flattening of gate subtrees, which hung 96 flops on each holding gate's
root buffer (187 ps of clock slew at TT; leaf buffers now split them); and
the eco stage's port budgets, read before the extraction. final-bank-14
has setup +7.0 ps at SS and hold +11.2 ps at FF in sign-off, 248.9 ps of
insertion from its pin and 46.9 ps of skew, and keeps every pin, the
outline, the macros, rows, tracks and grid of the base bank. The final top
is an ECO on the base top's signed-off database with the final bank's
views, in three scripted stages (eco, retime, touch; top back-end record,
Final top).

![gemv_top after routing (top-backend-32)](runs/gemv_top_final.png)

## Targets and results

Figures name the run that made them. The clean `make signoff` at commit
`478f743` repeated every figure of bank-signoff-6, top-signoff-15 and the
own checks on bank-backend-11 and top-backend-27 (bank-signoff-7,
top-signoff-16, bank-backend-12 and top-backend-28), so those runs stand
for both below. The runs table and the run records are
under `runs/`, and `runs/signoff.csv` holds the figures of the last
sign-off run of each level recorded with `--record` (top-signoff-19 for
the base top, bank-signoff-9 and final-bank-signoff-6 for the banks).
bank-backend-7 and bank-signoff-3 used commit `7873ca5`
(RTL of commit `7468619`); bank-backend-10 ran the ports and final stages
of commit `7ac789f` from bank-backend-7's eco database, and bank-signoff-4
the configuration of commit `083f154`. top-backend-13 and top-signoff-4
used commit `a3312ef` (RTL of commit `a11da55`) on bank-backend-7's views,
top-backend-14 and top-signoff-5 and -6 commit `b6158e5` from
top-backend-13's reroute stage on, and top-backend-15 commit `7ac789f`
from top-backend-14's retouch stage on, still on bank-backend-7's views,
with top-signoff-7 and -8 the configuration of commit `083f154`.
top-signoff-9 ran power and IR with the configuration of commit `c402e23`
on top-backend-15, and top-function-5 commit `0bb1d50`. Timing
figures are at SS (0.63 V, 100 C) with 5% OCV and 10% on the SRAMs'
typical-only views, so every path through an SRAM is an estimate.

| target | specification | measured | run | status |
|---|---|---|---|---|
| core clock, bank | 888.8 ps at SS, hold at FF | setup +1.5 ps (SS), hold +14.3 ps (FF), both modes, extracted | bank-signoff-4 | met |
| core clock, top | 888.8 ps at SS, hold at FF | top-backend-32 (START wait) on bank-backend-13: setup +6.4 ps at SS, hold +8.0 ps at FF, both modes (top-signoff-19); flat setup +2.4 ps at SS, hold +7.5 ps at FF. top-backend-27 on bank-backend-11: setup +6.3 ps at SS, hold +8.0 ps at FF, both modes (top-signoff-15, as top-signoff-14 on top-backend-25); flat over both levels setup +2.4 ps at SS (bank 0's weight SRAM write data), hold +7.4 ps at FF. Before: top-signoff-13 on top-backend-24 setup -15.5 ps on one input (fill_valid), flat -10.2 ps; top-signoff-12 on top-backend-22 setup +5.2 ps, flat -33.7 ps | top-signoff-19 and -15, flat timing on top-backend-32 and -27 | met, also flat |
| clock insertion, bank | at most 285 ps from its pin | 241.7 ps to the latest sink; sign-off latency 225 ps | bank-backend-10, bank-signoff-4 | met |
| clock insertion, top | at most 280 ps to the bank pins, 595 ps overall | flat on top-backend-27 with bank-backend-11: 228.4 to 268.2 ps to the bank pins, 503.9 ps to the latest sink, 235.3 to 236.0 ps inside the banks (top-backend-21: 218.0 to 268.2 and 541.9 ps) | flat clock on top-backend-27 and -21 | met |
| clock skew | at most 100 ps over both levels | flat 92.2 ps on top-backend-27 (bank 2's registers at 422.9 ps to bank 1's SRAMs at 515.2 ps); 103.1 ps on top-backend-25 before the skew stage, 141.0 ps on top-backend-21; port registers 34.1 ps against 44.4 ps (73.0 ps on top-backend-22); bank alone 35.6 ps | flat clock on top-backend-27 and -25, top-signoff-15, bank-signoff-4 | met |
| clock slew | at most 60 ps at TT | bank 48.9 ps; top 53.0 ps on top-backend-27 | bank-signoff-4, top-signoff-15 | met |
| data slew | at most 0.32 ns at SS | bank 0.269 ns; top 0.2989 ns on top-backend-27 (place12320/Y); 0.355 ns on one pin of top-backend-21 and -22 | bank-signoff-4, top-signoff-15 | met |
| SLVT share | at most 32% of cells | bank 0.0%, top 13.6% (2.6% with the banks) on top-backend-27 | slvt check on bank-backend-11 with top-backend-27 | met |
| static IR drop | bank at most 0.6%, top 1.4% | bank 0.45%; top 1.07% (VDD) and 0.99% (VSS) on top-backend-27, with each bank at its own run's power; 1.49% and 1.50% at bank 2 on top-backend-24 before the grid stage | bank-signoff-4 and -5, top-signoff-15 and -13 | met |
| power | reported | bank 78.4 mW; top with its four banks 360.6 mW on top-backend-27, at TT on the workload | bank-signoff-4, top-signoff-15 | recorded (estimate: SRAM power from the limits) |
| DRC, LVS | clean | bank 0 and pass; top 0 and pass on top-backend-27 (266 of 1,326 windows) | bank-signoff-5, top-signoff-15 | met |
| latency | at most 23 cycles | 21 | top-function-4, top-signoff-15 | met |
| resident throughput | 256 codes per cycle | 256 | top-function-4, top-signoff-15 | met in RTL |
| streamed throughput | at least 227.0 codes per cycle | 227.2 | top-function-4, top-signoff-15 | met in RTL |
| 4096 x 4096 projection | 65,536 cycles per token | 73,856 + 512 (derived, not run) | plan | listed miss |
| coverage | at least 90% lines and branches | top 99.48% and 98.85%, bank 100% and 100% | top-function-4 (top, commit `a11da55`), top-function-2 (bank) | met, in CI |
| mutants | 85% (control 70%) | top 30/30 (18/20), bank 30/30 (19/20); the three survivors are redundant terms that no port of their level reaches | top-function-5 (commit `0bb1d50`); mutants passed in top-signoff-15 and bank-signoff-4 | met |
| bank outline | 44% starting utilization, frozen at RTL freeze | 109.0 x 215.0 um, die_area_um2 23,435, 44.0% at the floorplan, 48.7% routed, every pin as frozen | outline check on bank-backend-10, bank-signoff-4 | met, frozen |
| top outline | about 2:1, channels at most 12 um | 510 x 258 um, die_area_um2 131,580, 12 um channels | top-signoff-8 | met |
| north strip routing | no overflow | 0 overflow at global route (top-backend-6, -7, -13, -20, -21 and -24, whose global route is -21's); congestion maps of top-backend-20 and of top-backend-25's global route (which is -24's and -21's) in `runs/`, the banks red where they block M1 to M6 | top-backend-20, -21 and -24 | met at global route |
| cells, bank | about 25,000 | 31,236 synthesized, 40,412 placed and routed | bank-signoff-4 | recorded |
| cells, top | about 14,000 | 21,612 synthesized (one step register per bank), 37,698 placed and routed without fill; top-backend-32: 21,912 in the present RTL's synthesis, 37,741 placed and routed | top-backend-27, top-signoff-15, top-signoff-19 | recorded |


### Final revision

![final revision, gemv_bank after routing (final-bank-14)](runs/final_revision_gemv_bank.png)
![final revision, gemv_top after routing (final-top-10)](runs/final_revision_gemv_top.png)

The final bank's figures come from final-bank-signoff-4 on final-bank-14
(commit `aff4bcc`, in the worktree build with the base build of record,
bank-backend-12, as the frozen start); the final top's from the runs
named, on final-top-10 (commit `b253dbc`, the base top with the START
wait, on final-bank-16). Paths through the SRAMs and
power rest on the SRAMs' typical-only views and are estimates.

| target | specification | measured | run | status |
|---|---|---|---|---|
| core clock, bank | 888.8 ps at SS, hold at FF | setup +7.0 ps (SS), hold +11.2 ps (FF), both modes | final-bank-signoff-4 | met |
| core clock, top | 888.8 ps at SS, hold at FF | final-top-10: setup +4.2 ps at SS, hold +1.9 ps at FF, both modes, in sign-off; flat over both levels setup -8.8 ps at SS (func, top fill router into bank 3), hold +0.1 ps at FF | final-top-signoff-3, flat timing on final-top-10 | met in sign-off, **missed flat by 8.8 ps** |
| clock insertion, bank | at most 285 ps from its pin | 248.9 ps from the pin in the flow; flat 244.4 to 245.1 ps inside the banks | final-bank-14, flat clock on final-top-10 | met |
| clock insertion, top | at most 280 ps to the bank pins, 595 ps overall | flat: bank pins 229.5 to 268.6 ps, 513.5 ps to the latest sink | flat clock on final-top-10 | met |
| clock skew | at most 100 ps over both levels | flat 85.8 ps; bank alone 46.9 ps; bank port skew 19.0 ps against 44.4 ps | flat clock on final-top-10, final-bank-signoff-4 | met |
| clock slew | at most 60 ps at TT | bank 58.0 ps (186.8 ps in final-bank-12, before the leaf buffers) | final-bank-signoff-4 | met |
| SLVT share | at most 32% of cells | bank 1.7%, top 13.5% (3.5% with the banks) | slvt check on the final databases | met |
| static IR drop | bank at most 0.6%, top 1.4% | bank 0.44% (VDD) and 0.47% (VSS); top 1.07% (VDD) and 1.01% (VSS) | final-bank-signoff-4, final-top-signoff-3 | met |
| power | reported | bank 81.3 mW at TT on the workload; top with its four banks 372.4 mW | final-bank-signoff-4, final-top-signoff-3 | recorded (estimate) |
| DRC, LVS | clean | bank 0 (258 rules) and pass; top 0 (266 windows) and pass | final-bank-signoff-4, final-top-signoff-3 | met |
| latency | at most 23 cycles | 23 | final-bench-3, final-bank-signoff-4 | met |
| throughput | 256 codes per cycle resident, 227.0 streamed | 256 and 227.2 | final-bench-3, final-bank-signoff-4 | met in RTL |
| coverage, mutants | 90% lines and branches; 85% (control 70%) | bank lines 100%, branches 99.3%; mutants 28 of 30 (2 equivalent), control 20 of 20; two survivors, which no order of operations from the top reaches | final-function-1 (commit `a8be059`); coverage final-bank-signoff-4 | met, survivors listed |
| bank outline and pins | frozen at the base bank's | 0 changes of pins, pin order and outline; core, macros, rows, tracks and grid equal | final-bank-signoff-4, frozen check of final-bank-14 | met |
| top ECO size | own goals: at most 2,000 cells added, 3,900 nets rerouted | 279 cells added, 5 removed, 1,353 nets rerouted; logic, pins, pin order and outline of the base top kept (0 changes) | final-top-signoff-3 | met |
The bank outline is derived in the plan (Floorplan, Bank). RTL freeze is
declared there too (Floorplan, RTL freeze): from commit `7468619` on, an RTL
change needs a failing run, a review row or a failing test as its reason.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking), the interface, the design review table, integration notes |
| `rtl/` | SystemVerilog: `common/` wrappers, `bank/`, `top/` |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | one SDC per level and mode (func, shift) |
| `flow/` | the Yosys and OpenROAD stages, with settings per level |
| `scripts/` | stage stamps, pictures, and the project's own checks |
| `signoff/` | the sign-off configurations, locked limits and the pending list |
| `runs/` | the runs table, run records, layout pictures and the sign-off figures |
| `eco/` | the final revision as patches to the model, RTL and testbench, and its bench configuration |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD and OpenSTA (`sta`), Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`.

## Use

- `make ci` is the test command, run by `.ci/run`: `signoff run --only
  lock,design,bench,mutants,coverage` at both levels, the bank's flow through
  global placement, `signoff run --early` at both levels, the model's tests,
  the final revision's model tests, lint and testbench (`final-model`,
  `final-bench`), the floorplan and scan check, the four-state check, the
  SLVT share and the lanes of `make signoff` (driven by a stand-in for
  make, once passing and once with a failed step), each of the own checks
  also on its bad input.
- `make bank` builds the bank from synthesis to GDS and its per-corner views,
  and `make top` the top on those views: its layout from the APB block
  before the kept START (`flow/gemv_top/layout_rtl`), changed to the
  present RTL by the start wait stage, and the present RTL's own synthesis
  under `build/resynth`, which sign-off compares the layout with. Stages restart from the last
  checkpoint whose inputs' content is unchanged; `BUILD=dir` puts the results
  elsewhere.
- `make final-bank` builds the final revision's bank in `build/final/gemv_bank`
  from the final RTL and the base bank's frozen floorplan and grid, through
  the base bank's stages to GDS and views, and checks the frozen outline,
  pins, macros, rows and grid against the base. `make final-bank-signoff`
  then runs its own sign-off configuration, `signoff/gemv_bank_final.toml`.
- `make final-top` builds the final revision's top in `build/final/gemv_top`
  as an ECO on the base top's signed-off database with the final bank's
  views (`BASE_TOP=dir` names another base build's top): the eco stage
  balances the clock to the final bank's latency, repairs and routes the
  touched nets (every route with pin access of 6 points a pin); the retime
  stage balances and repairs again on that extraction; the touch stage gives the bank master the final LEF's
  implant obstructions and a delay cell to each hold endpoint under 1 ps;
  then fill and GDS. Each of the three stages writes its routed database
  as `STAGE_route.odb`, and a stage of the same name as the stage reads it
  in a new OpenROAD process, routes again where markers remain (up to two
  marker rounds after that), and writes `STAGE.odb`, its extraction and its
  reports (`eco/gemv_top/route_end.tcl`). The stages' earlier form, with
  up to three marker rounds in the stage's own OpenROAD process and no
  route stage of its own, runs at commit `9c35aeb`. `make final-top-signoff` runs
  `signoff/gemv_top_final.toml` on it. `make handoff-final` collects the
  final revision's hand-off views under `build/handoff/final` (run on
  final-bank-14 and final-top-5).
- `make signoff` rebuilds both levels of both revisions to GDS and runs
  `signoff` at each, with the own checks: flat timing and flat clock over
  both levels, stage slack, outline and frozen bank pins, SLVT share, scan
  shift, and four-state on the base RTL (see Open items). After the base
  bank, its steps run in three lanes side by side
  (`scripts/signoff_lanes.sh`): the base top, the final bank with both
  banks' sign-off, and the final top once both builds and the final bank's
  sign-off have ended. The base top (10 threads) and the final bank's
  router (8 threads) overlap. Each step's log and result stay under
  `build/signoff-steps`. A `make signoff` of both revisions has not run
  yet; the base revision's alone took 4 h 52 min in the serial order.
- Each own check has a target `check-NAME` and a `check-NAME-bad` that must
  fail on its bad input in `tests/cases/`.
- Each level builds at its own fixed thread count (bank 8, top 10), set in
  the Makefile, because placement and routing repeat exactly only at a fixed
  count.
- `make handoff` collects the hand-off views of both levels under
  `build/handoff/base`.
- `make final-model`, `make final-rtl` and `make final-bench` apply the
  final revision's patches to copies under `build/final` and run its model
  tests, lint and testbench.

## Own checks in this revision

The base top with the START wait, top-backend-32, passes every own check
on bank-backend-13 (commit `2a8ccdc`). The clean `make signoff` at commit
`478f743` ran the same checks on bank-backend-12 and top-backend-28, with
the same results as on bank-backend-11 and top-backend-27.

| check | run on | result |
|---|---|---|
| flat timing (`check-flat-timing`) | bank-backend-13 and top-backend-32, both modes at SS, TT and FF | pass in all 6 views: setup +2.4 ps at SS (bank 0's weight SRAM write data), hold +7.5 ps at FF (u_reduce.u_add.shift_q[15] to the SI pin of u_fill.bus_data[367]) |
| flat clock (`check-flat-clock`) | bank-backend-13 and top-backend-32 | pass: insertion 503.9 ps (595), bank pins 228.5 to 268.1 ps (280), bank trees 235.3 to 236.0 ps (285), skew 92.1 ps (100) |
| stage slack, outline, SLVT share, four-state | bank-backend-13 with top-backend-32 final; RTL | pass; least top group u_reduce.u_add.magnitude_q +6.4 ps; die and core as the floorplans, bank pins as frozen; bank 0.0%, top 13.6% (2.6% with the banks), 37,741 top cells; four-state pass |
| scan shift (`check-scan`) | bank-backend-13's placed bank; top-backend-32's final top with bank-backend-13 | pass on the bank (192 bits, 2 chains) and on the top with the banks (2,809 bits compared, 9 chains, 16,163 scan flops, chain 8 with the new flop 72 long) |
| scan shift (`check-scan`) | bank-backend-11's placed bank; top-backend-27's placed top with bank-backend-11 | pass on the bank (192 bits, 2 chains) and on the top with the banks (2,810 bits, 9 chains) |
| four-state (`check-four-state`) | RTL | pass, no control output unknown 400 cycles after the resets |
| SLVT share (`check-slvt`, and on the final databases) | bank-backend-11, top-backend-27 | pass, bank 0.0%, top 13.6% (2.6% with the banks) at the final stage |
| outline (`check-outline`) | bank-backend-11 with top-backend-27 final | pass, die and core as the floorplans, bank pins as frozen |
| stage slack (`check-stage-slack`) | bank-backend-11 with top-backend-27 final | pass at both levels; least groups g_half.g_slice.u_weight.u_macro +2.4 ps (bank), u_reduce.u_add.magnitude_q +6.3 ps (top) |
| flat timing (`check-flat-timing`) | bank-backend-11 and top-backend-27, both modes at SS, TT and FF | pass in all 6 views: setup +2.4 ps at SS (bank 0's weight SRAM write data), hold +7.4 ps at FF; top-backend-25 +0.3 ps, top-backend-24 -10.2 ps (fill_valid), top-backend-22 -33.7 ps |
| flat clock (`check-flat-clock`) | bank-backend-11 and top-backend-27 | pass: insertion 503.9 ps (595), bank pins 228.4 to 268.2 ps (280), bank trees 235.3 to 236.0 ps (285), skew 92.2 ps (100); top-backend-25 read 103.1 ps of skew, top-backend-26 114.0 ps |
| flat timing, flat clock, stage slack | bank-backend-7 and top-backend-15 | flat timing -1.6 ps at SS on the step path; flat clock pass (spread 90.6 ps); stage slack pass |
| flat timing, final revision | final-bank-16 and final-top-10 (commit `b253dbc`), both modes at SS, TT and FF | **fail** in 1 of 6 views: setup -8.8 ps at SS (func) from the top's u_fill.weight_beats[3] into bank 3; hold +0.1 ps at FF; the other five views pass (476 s) |
| flat clock, final revision | final-bank-16 and final-top-10 | pass: insertion 513.5 ps (595), bank pins 229.5 to 268.6 ps (280), bank trees 244.4 to 245.1 ps (285), skew 85.8 ps (100) |
| stage slack, outline, SLVT share, final revision | final-bank-16 with final-top-10 | pass at both levels (193 top groups); die and core as the floorplans, bank pins as frozen; bank 1.7%, top 13.5% (3.5% with the banks) |
| scan shift, final revision | final-bank-16's placed bank; final-top-10's final top with final-bank-16 | pass on the bank (192 bits compared on 2 chains, 5,724 scan flops) and on the top with the final banks (4,134 bits compared on 9 chains, 26,763 scan flops; 1,770 s) |

## Open items

- Each route of the final top's eco, retime and touch stages ends in a
  new OpenROAD process (`eco/gemv_top/route_end.tcl`), because markers in
  the north strip stayed through every further route in the stage's own
  process and cleared in a new one with no change to the database (top
  back-end record, Final top: markers that outlast every route, and Final
  top: the route ends in a new OpenROAD process). Why the router's own
  process keeps them was not found.
- The start wait stage is a netlist ECO on the old netlist's layout, so
  the base top's layout is not the synthesis of the present RTL. Sign-off
  compares the two by its equivalence check (passes), and the layout
  repeats only through the old netlist's stages; a layout run from the
  present RTL's own synthesis stopped in its repair stage (top-backend-29).
- The result FIFO stays in the strip's west end. In a region of the west
  column south of the activation SRAMs its global route overflowed by 3,571
  at the region's edge (top-backend-18), and between SRAM 0 and the strip by
  286 after three iterations, with the tree's route unfinished after 13
  minutes (top-backend-19).
- The top's routed flow has twelve stages after detailed route (eco,
  reroute, retouch, trim, swap, tune, wires, repeat, grid, skew,
  start_wait, final), where one ECO stage should do. The retouch stage repairs no setup (RSZ-0074,
  signal 11), and the trim and wires stages stand in with threshold swaps.
  The DRT-0297 errors and hung name searches that split the last stages
  into sessions of their own came from the project's own script (the
  swap stage set the status of destroyed cells through their old handles,
  which corrupted the instance table of its database; fixed in commit
  dff355a), not from the tool; the stages were not merged again since.
- The final revision's top is not closed. The own flat timing check over
  both levels fails one of its six views on final-top-10: setup -8.8 ps at
  SS in functional mode from the top's `u_fill.weight_beats[3]` (clock at
  499.8 ps) into bank 3's register of the same name (clock at 403.3 ps);
  hold +0.1 ps at FF, and the other five views pass. The fill router's gated bus group is clocked
  later than the other top groups, although the eco and retime stages
  balanced it to them; the cause was not found. The hierarchical timing,
  which times the bank by its Liberty view, reads +4.2 ps in the flow. The
  miss is on the pending list.
- Release 1.0 is not named. It needs one `make signoff` of both revisions
  from a clean checkout, which has not run; in the lanes it is estimated
  at about 5.5 h (base bank 1 h, base top 2.8 h beside the final bank,
  then the final top and the sign-off runs), which leaves little of a
  session.
- Two mutants of the final bank survive final-function-1: the scan enable
  of the running-sum clock gate inverted and `u_step.step_begin_q` stuck
  at 0. Neither changes what the bank's ports see in any order of
  operations that the top produces, by the reasoning in the function
  record (Final bank survivors); a formal run supports both under two
  assumptions, one of which is argued rather than proved, so neither is
  called equivalent. The third, a lost bit of the window adder's negated
  term, is caught by the final bench's rounding run.
- The final top's eco stage and its route (`eco/marker_cells.tcl`, whose
  route repeats `route_eco` with one more option and whose marker round
  repeats the marker reading of `eco/route_markers.tcl`) repeat code of the
  base flow's eco and reroute stages, which stay as the base revision was
  built, and the base top's start wait stage repeats the
  final top's touch stage in its placement and route steps, as the
  handshake stage did; the tool `duplicates` lists the pairs.
- The final top's clock balance read its groups early, because OpenSTA
  drops the SPEF parasitics of every net whose pins change, so the
  balance timed the nets that it had just changed without wires. On
  top-backend-30's eco database, 27 of 58 groups read 22 to 27 ps later
  once the SPEF was read again after the balance. The final top's stages
  now read the SPEF again once a round (commit `57b46f1`; top back-end
  record, Final top: the balance on changed nets). An eco stage with it,
  routed in a probe folder from top-backend-30's eco database, left no
  group more than 12.5 ps late, but the groups spread from 24.6 ps early to
  12.5 ps late against the balance's reading, for a cause not yet found.
  final-top-10 reads bank 0 and 1's clock pins at 261.8 and 264.8 ps
  from the clk pin after its retime stage, and its flat setup misses by
  8.8 ps (previous item).
- The four-state check runs on the base RTL only. Icarus cannot compile the
  final bank lane's unpacked array ports (``Array s1_words needs an array
  index here``). Passing the lane through Yosys first, as is done for the
  four-operand adder, only moves the fault to the bank's instance of the
  lane, whose array ports Icarus rejects as well.
- The three surviving mutants (top-function-5) change terms that no port of
  their level can reach: `running` in `projection_end && running`,
  `fill_wready` in bank 3's `take_weight` (proved for the fill router with
  one bank's fill unit in a formal run) and `lane_valid`'s reset in the
  bank. No test can kill them, and the design is not changed for them.
- The 4096 x 4096 streamed projection takes 73,856 cycles per token plus
  512 for the activations, against 65,536, because the 512-bit fill port
  carries 4.5 bits per code; it is on the pending list.
- The last beat of each half-load waits one port cycle, so streaming gives
  227.2 codes per cycle where the plan's count gives 227.6.
