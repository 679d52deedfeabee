# Powellite-GEMV

Powellite-GEMV is the group-wise INT4 weight decompressor and GEMV engine of
a phone NPU, in ASAP7 at 1.125 GHz. It computes `y = s_tok * W a` for one or
two decode tokens: INT8 activations with an FP32 token scale, INT4 weights
in 64-code groups with a BF16 scale and a 4-bit zero point, BF16 results.
Four instances of the hardened bank partition `gemv_bank` each own a quarter
of K, and the top `gemv_top` holds the activation buffer, the fill router,
the sequencer and the reduction. The design is at full size: four banks of
ten SRAMs each and four activation SRAMs, 44 in all.

![gemv_bank after routing](runs/gemv_bank_final.png)

The design is **not signed off**. The RTL was frozen at commit `7468619`
and changed once since, in the fill router, for the top's worst setup path
(commits `c45ba60` and `a11da55`, see the plan's RTL freeze section). It
passes its testbench, coverage and mutants at both levels. The bank is
routed, and its full `signoff` run ends OPEN on one listed item (its two
scan_out ports have no port buffer, missed in four attempts). The top of
record, top-backend-6 (before the fill router change), reaches GDS on the
routed bank's views with 0 router markers and a clock tree that meets its
insertion and skew budgets over both levels, but its `signoff` run fails on
timing (-89.0 ps of setup at SS on two scan chain inputs, -14.2 ps of hold
at FF on stream inputs), 3 clock pins and 5 data pins over their slew
limits, and power and IR drop, which the command does not run at the top
(see Open items). top-signoff-3 repeated the whole run on the same layout
with `--record`, so `runs/signoff.csv` holds the top's figures too. The
top's flow on the new RTL (top-backend-10) no longer has a fill path among
its worst, and its eco stage's repairs reached +5.2 ps and -6.5 ps of
setup, but the stage crashed in the global router before its last route.
top-backend-11 reruns the eco stage with the second repair in a stage of
its own, whose incremental route stalled at 536 violations in the strip's
west end; no layout of the new RTL has reached a final database or
sign-off.

![gemv_top after routing](runs/gemv_top_final.png)

## Targets and results

Figures name the run that made them. The runs table and the run records are
under `runs/`, and `runs/signoff.csv` holds the figures of the last
sign-off run of each level recorded with `--record` (bank-signoff-3 and
top-signoff-3). bank-backend-7 and bank-signoff-3 used commit `7873ca5`
(RTL of commit `7468619`), top-backend-6 and top-signoff-2 commit `0d2d001`
on bank-backend-7's views, top-signoff-3 the sign-off configuration of
commit `f11af8f` on that same layout, and the function runs commit
`7468619`. Timing
figures are at SS (0.63 V, 100 C) with 5% OCV and 10% on the SRAMs'
typical-only views, so every path through an SRAM is an estimate.

| target | specification | measured | run | status |
|---|---|---|---|---|
| core clock, bank | 888.8 ps at SS, hold at FF | setup +1.6 ps (SS), hold +14.3 ps (FF), both modes, extracted | bank-signoff-3 | met |
| core clock, top | 888.8 ps at SS, hold at FF | setup -89.0 ps at SS (6 endpoints, scan_in[7] to bank 3), output fill_ready -12.5 ps, hold -14.2 ps at FF (57 endpoints); flat over both levels -167.7 ps at SS, hold -19.0 ps at FF | top-signoff-2, flat timing on top-backend-6 | missed, open |
| clock insertion, bank | at most 285 ps from its pin | 241.7 ps to the latest sink; sign-off latency 225 ps | bank-backend-7, bank-signoff-3 | met |
| clock insertion, top | at most 280 ps to the bank pins, 595 ps overall | flat: 229.9 to 259.7 ps to the bank pins, 497.7 ps to the latest sink, 235.4 to 235.6 ps inside the banks | flat clock on bank-backend-7 and top-backend-6 | met |
| clock skew | at most 100 ps over both levels | flat 85.2 ps over every clk register and SRAM pin; bank alone 35.6 ps | flat clock, bank-signoff-3 | met |
| clock slew | at most 60 ps at TT | bank 48.9 ps; top 61.4 ps on 3 of 3,825 pins | bank-signoff-3, top-signoff-2 | met (bank), missed (top) |
| data slew | at most 0.32 ns at SS | bank within; top 0.330 ns on 5 pins | bank-signoff-3, top-signoff-2 | met (bank), missed (top) |
| SLVT share | at most 32% of cells | bank 0.0%, top see own checks | slvt check on bank-backend-7 and top-backend-6 | met |
| static IR drop | bank at most 0.6%, top 1.4% | bank 0.45%; top not run by the command, own stand-in 1.81% (VDD) and 1.80% (VSS), pessimistic | bank-signoff-3, top IR stand-in on top-backend-6 | met (bank), open (top) |
| DRC, LVS | clean | bank 0 and pass; top 0 and pass | bank-signoff-3, top-signoff-2 | met |
| latency | at most 23 cycles | 21 | top-function-2, top-signoff-2 | met |
| resident throughput | 256 codes per cycle | 256 | top-function-2, top-signoff-2 | met in RTL |
| streamed throughput | at least 227.0 codes per cycle | 227.2 | top-function-2, top-signoff-2 | met in RTL |
| 4096 x 4096 projection | 65,536 cycles per token | 73,856 + 512 (derived, not run) | plan | listed miss |
| coverage | at least 90% lines and branches | top 99.48% and 98.85%, bank 100% and 100% | top-function-4 (top, commit `a11da55`), top-function-2 (bank) | met, in CI |
| mutants | 85% (control 70%) | top 30/30 (18/20), bank 30/30 (19/20) | top-function-4 (top, commit `a11da55`), top-function-2 (bank); both passed in top-signoff-2 and bank-signoff-3 | met |
| bank outline | 44% starting utilization, frozen at RTL freeze | 109.0 x 215.0 um, die_area_um2 23,435, 44.0% at the floorplan, 48.7% routed, every pin as frozen | outline check on bank-backend-3, bank-signoff-3 | met, frozen |
| top outline | about 2:1, channels at most 12 um | 510 x 258 um, die_area_um2 131,580, 12 um channels | top-signoff-2 | met |
| north strip routing | no overflow | 0 overflow at global route (top-backend-6 and -7); congestion map of top-backend-7 in `runs/` | top-backend-6, top-backend-7 | met at global route |
| cells, bank | about 25,000 | 31,236 synthesized, 40,410 placed and routed | bank-signoff-3 | recorded |
| cells, top | about 14,000 | 21,750 synthesized, 38,502 placed and routed without fill | top-signoff-2, top-backend-6 | recorded |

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

## Tools

The project needs the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD and OpenSTA (`sta`), Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`.

## Use

- `make ci` is the test command, run by `.ci/run`: `signoff run --only
  lock,design,bench,mutants,coverage` at both levels, the bank's flow through
  global placement, `signoff run --early` at both levels, the model's tests,
  the floorplan and scan check, the four-state check and the SLVT share, each
  of the own checks also on its bad input.
- `make bank` builds the bank from synthesis to GDS and its per-corner views,
  and `make top` the top on those views. Stages restart from the last
  checkpoint whose inputs' content is unchanged; `BUILD=dir` puts the results
  elsewhere.
- `make signoff` rebuilds both levels to GDS and runs `signoff` at each, then
  the own checks: flat timing and flat clock over both levels, stage slack,
  outline and frozen bank pins, SLVT share, four-state and scan shift.
- Each own check has a target `check-NAME` and a `check-NAME-bad` that must
  fail on its bad input in `tests/cases/`.

## Own checks in this revision

| check | run on | result |
|---|---|---|
| scan shift (`check-scan`) | bank-backend-7's placed bank; top-backend-6's placed top with bank-backend-7 | pass on the bank (192 bits, 2 chains) and on the top with the banks (2,801 bits, 9 chains, 16,117 of 16,117 scan flops on chains) |
| four-state (`check-four-state`) | RTL | pass, no control output unknown 400 cycles after the resets |
| SLVT share (`check-slvt`) | bank-backend-7, top-backend-6 final | pass, bank 0.0%, top 12.2% (2.3% with the banks) |
| outline (`check-outline`) | bank-backend-7, top-backend-6 final | pass, bank pins as frozen |
| stage slack (`check-stage-slack`) | bank-backend-7, top-backend-6 final | bank pass, worst group +2.4 ps (weight SRAM write data); top fail, 4 of 189 groups: bank 3 and bank 2 scan inputs -71.0 and -13.1 ps, u_reduce.u_scale.sum_q -12.3 ps, result FIFO -0.8 ps |
| flat timing (`check-flat-timing`) | bank-backend-7 and top-backend-6, both modes at SS, TT and FF | fail: setup -167.7 ps (func SS), -48.7 ps (func TT); hold -17.5, -15.7, -19.0 ps (func SS, TT, FF), -17.4, -12.9, -16.1 ps (shift) |
| flat clock (`check-flat-clock`) | bank-backend-7 and top-backend-6 | pass: insertion 497.7 ps (595), bank pins 229.9 to 259.7 ps (280), bank trees 235.6 ps (285), spread 85.2 ps (100) |
| top IR stand-in (`check-top-ir`) | top-backend-6 with each bank at 78.4 mW | fail: 1.81% VDD, 1.80% VSS (1.4%), pessimistic because each bank's current enters at one node |

## Open items

- The top misses timing (top-signoff-2, and again top-signoff-3 on the
  same layout): -89.0 ps of setup at SS on six endpoints, the scan chain
  inputs of banks 2 and 3, whose pins stood west of the fill port up to
  300 um from the bank; -12.5 ps from the core reset synchronizer to
  fill_ready; and -10.2 to -14.2 ps of hold at SS to FF on the stream
  inputs, where the late register groups come up to 112 ps after the mean
  clock arrival at which the port budgets stand. The floorplan now places
  each chain's pins above its bank (commit `87b431e`); top-backend-7 on
  that floorplan read +9.0 ps at SS after repair and -67.9 ps after
  detailed route, its worst path now `fill_valid` to the fill port's tile
  counter.
- The top's flow with the chain pins above their banks has not yet
  reached a final database. top-backend-8 stopped at 1,820 router
  violations in the incremental route of its eco stage. From commit
  `fa94aaf` the top's eco stage routes every net anew after its repair,
  which routed clean in top-backend-9 and -10 (0 violations in about 70
  minutes). top-backend-9's second repair was ended by the out-of-memory
  killer (three runs on the machine at once), and top-backend-10's crashed
  with signal 11 in the global router's incremental mode after the full
  route in the same session. From commit `5b6241a` that repair is the
  reroute stage, in a session of its own. Its crash is gone in
  top-backend-11, but the incremental route of the 4,559 touched nets
  stalled at 536 violations in the strip's west end, where top-backend-8
  stalled too, and the stage fell back to routing every net anew, which had
  not finished. The top of record, top-backend-6, is commit `0d2d001`.
- The eco stage balances the top's tree again on extracted wires, and the
  routed delay cells then move the bank pins by up to 44 ps from the
  balance's target. The flat clock check passes, with 85.2 ps of spread.
- Clock slew at TT is 61.4 ps on 3 fill bus clock pins (60), and 5 data
  pins at SS are up to 0.330 ns (0.32).
- `signoff` stops its power and IR checks at the top on the limits' power
  entry for the 256x32 SRAM, which only the banks hold. These are 'tool:'
  rows on the pending list; the own IR stand-in reads 1.81% against 1.4%.
- top-signoff-3 is the top's run with `--record`. It failed only because the
  pending list still held the record row, which is now removed. A later
  run of the figure checks and `record` on the same layout is in the top
  back-end record.
- The bank's scan_out ports have no port buffer in the bank of record. The
  stitch stage can add them, but every bank run with them stopped in the
  eco stage's route: 47, 39 and 47 router violations in bank-backend-4, -5
  and -8, and 47 again in bank-backend-9 after a fresh global route, around
  the fill clock roots at the north edge. On the pending list after four
  attempts.
- Four mutants survived at the top and one at the bank in top-function-2,
  two at the top in top-function-3 and -4 on the changed fill router; each
  changes nothing that a port can see, by the reasoning in the function
  record.
- The 4096 x 4096 streamed projection takes 73,856 cycles per token plus
  512 for the activations, against 65,536, because the 512-bit fill port
  carries 4.5 bits per code; it is on the pending list.
- The last beat of each half-load waits one port cycle, so streaming gives
  227.2 codes per cycle where the plan's count gives 227.6.
