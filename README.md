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
record is now top-backend-14 (commit `b6158e5`, the current RTL), on the
routed bank's views. It reaches GDS with 0 router markers at a placement
density of 0.50; at 0.60 the incremental routes after a repair had stalled
in the strip's west end (top-backend-8, -11 and -12). Its `signoff` run
with `--record`, top-signoff-6, ends OPEN: 23 checks pass, DRC, LVS and
hold at every corner among them, and every miss is on the pending list.
It misses setup by 20.4 ps at SS on 9 endpoints in the reduction, 11 clock
pins and 3 data pins are over their slew limits, and power and IR drop
stay open because the command does not run them at the top (see Open
items). The flat clock check passes (bank pins 247.9 to 275.7 ps, spread
90.6 ps). top-backend-13 and its run top-signoff-4, the first top run to
end OPEN, came before the retouch stage (commit `b6158e5`), which takes a
late delay cell off bank 1's buffer and repairs hold: there setup missed by
42.8 ps and hold by 24.9 ps at FF, and bank 1's pin stood at 297.9 ps.

![gemv_top after routing](runs/gemv_top_final.png)

## Targets and results

Figures name the run that made them. The runs table and the run records are
under `runs/`, and `runs/signoff.csv` holds the figures of the last
sign-off run of each level recorded with `--record` (bank-signoff-3 and
top-signoff-6). bank-backend-7 and bank-signoff-3 used commit `7873ca5`
(RTL of commit `7468619`), top-backend-13 and top-signoff-4 commit
`a3312ef` (RTL of commit `a11da55`) on bank-backend-7's views,
top-backend-14, top-signoff-5 and top-signoff-6 commit `b6158e5` from
top-backend-13's reroute stage on, and the
function runs commit `7468619` (bank) and `a11da55` (top). Timing
figures are at SS (0.63 V, 100 C) with 5% OCV and 10% on the SRAMs'
typical-only views, so every path through an SRAM is an estimate.

| target | specification | measured | run | status |
|---|---|---|---|---|
| core clock, bank | 888.8 ps at SS, hold at FF | setup +1.6 ps (SS), hold +14.3 ps (FF), both modes, extracted | bank-signoff-3 | met |
| core clock, top | 888.8 ps at SS, hold at FF | top-backend-13: setup -42.8 ps at SS (95 endpoints, in the reduction), hold -24.9 ps at FF (5 endpoints, scan inputs in u_reduce.u_scale); flat over both levels -42.8 ps at SS, hold -25.4 ps at FF. top-backend-14: setup -20.4 ps at SS (9 endpoints), hold met at SS, TT and FF (+8.1 ps at FF); flat -38.4 ps at SS, hold met | top-signoff-4, flat timing on top-backend-13; top-signoff-6, flat timing on top-backend-14 | missed, open |
| clock insertion, bank | at most 285 ps from its pin | 241.7 ps to the latest sink; sign-off latency 225 ps | bank-backend-7, bank-signoff-3 | met |
| clock insertion, top | at most 280 ps to the bank pins, 595 ps overall | flat on top-backend-14: 247.9 to 275.7 ps to the bank pins, 521.1 ps to the latest sink, 235.3 to 235.6 ps inside the banks (top-backend-13: bank 1 at 297.9 ps) | flat clock on bank-backend-7 with top-backend-14 and -13 | met on top-backend-14 |
| clock skew | at most 100 ps over both levels | flat 90.6 ps over every clk register and SRAM pin on top-backend-14 (103.0 ps on top-backend-13); bank alone 35.6 ps | flat clock on top-backend-14 and -13, bank-signoff-3 | met on top-backend-14 |
| clock slew | at most 60 ps at TT | bank 48.9 ps; top 85.1 ps on 11 of 3,828 pins (fill bus leaves) | bank-signoff-3, top-signoff-4 and -6 | met (bank), missed (top) |
| data slew | at most 0.32 ns at SS | bank within; top 0.3317 ns on 3 pins | bank-signoff-3, top-signoff-4 and -6 | met (bank), missed (top) |
| SLVT share | at most 32% of cells | bank 0.0%, top 9.9% (1.9% with the banks) | slvt check on bank-backend-7 and top-backend-13 | met |
| static IR drop | bank at most 0.6%, top 1.4% | bank 0.45%; top not run by the command, own stand-in 1.81% (VDD) and 1.80% (VSS), pessimistic | bank-signoff-3, top IR stand-in on top-backend-13 | met (bank), open (top) |
| DRC, LVS | clean | bank 0 and pass; top 0 and pass | bank-signoff-3, top-signoff-4 and -6 | met |
| latency | at most 23 cycles | 21 | top-function-4, top-signoff-6 | met |
| resident throughput | 256 codes per cycle | 256 | top-function-4, top-signoff-6 | met in RTL |
| streamed throughput | at least 227.0 codes per cycle | 227.2 | top-function-4, top-signoff-6 | met in RTL |
| 4096 x 4096 projection | 65,536 cycles per token | 73,856 + 512 (derived, not run) | plan | listed miss |
| coverage | at least 90% lines and branches | top 99.48% and 98.85%, bank 100% and 100% | top-function-4 (top, commit `a11da55`), top-function-2 (bank) | met, in CI |
| mutants | 85% (control 70%) | top 30/30 (18/20), bank 30/30 (19/20) | top-function-4 (top, commit `a11da55`), top-function-2 (bank); both passed in top-signoff-4, top-signoff-6 and bank-signoff-3 | met |
| bank outline | 44% starting utilization, frozen at RTL freeze | 109.0 x 215.0 um, die_area_um2 23,435, 44.0% at the floorplan, 48.7% routed, every pin as frozen | outline check on bank-backend-3, bank-signoff-3 | met, frozen |
| top outline | about 2:1, channels at most 12 um | 510 x 258 um, die_area_um2 131,580, 12 um channels | top-signoff-6 | met |
| north strip routing | no overflow | 0 overflow at global route (top-backend-6, -7 and -13); congestion map of top-backend-13 in `runs/` | top-backend-13 | met at global route |
| cells, bank | about 25,000 | 31,236 synthesized, 40,410 placed and routed | bank-signoff-3 | recorded |
| cells, top | about 14,000 | 21,857 synthesized, 37,682 placed and routed without fill | top-backend-13 | recorded |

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
| scan shift (`check-scan`) | bank-backend-7's placed bank; top-backend-13's placed top with bank-backend-7 | pass on the bank (192 bits, 2 chains) and on the top with the banks (2,807 bits, 9 chains, 16,120 of 16,120 scan flops on chains) |
| four-state (`check-four-state`) | RTL | pass, no control output unknown 400 cycles after the resets |
| SLVT share (`check-slvt`) | bank-backend-7, top-backend-13 final | pass, bank 0.0%, top 9.9% (1.9% with the banks) |
| outline (`check-outline`) | bank-backend-7, top-backend-13 final | pass, bank pins as frozen; top 78.1% of the core at the final stage |
| stage slack (`check-stage-slack`) | bank-backend-7, top-backend-14 final | bank pass; top fail, 3 of 192 groups: u_reduce.u_scale.sum_q -20.4 ps, exponent_q -18.2 ps, carry_q -0.9 ps |
| stage slack (`check-stage-slack`) | bank-backend-7, top-backend-13 final | bank pass, worst group +2.4 ps (weight SRAM write data); top fail, 14 of 192 groups: u_reduce.u_scale.sum_q -42.8 ps, exponent_q -40.6 ps, carry_q -23.4 ps, result FIFO -20.4 ps, the rest from -15.9 to -2.6 ps |
| flat timing (`check-flat-timing`) | bank-backend-7 and top-backend-14, both modes at SS, TT and FF | fail in 1 of 6 views: setup -38.4 ps (func SS), u_steps.step_addr[29] into bank 3; hold passes in every view (worst +3.5 ps, func FF) |
| flat timing (`check-flat-timing`) | bank-backend-7 and top-backend-13, both modes at SS, TT and FF | fail: setup -42.8 ps (func SS), +95.9 ps (func TT); hold -24.1, -25.8, -25.4 ps (SS, TT, FF) in both modes, one scan path family in u_reduce.u_scale |
| flat clock (`check-flat-clock`) | bank-backend-7 and top-backend-14 | pass: insertion 521.1 ps (595), bank pins 247.9 to 275.7 ps (280), bank trees 235.6 ps (285), spread 90.6 ps (100) |
| flat clock (`check-flat-clock`) | bank-backend-7 and top-backend-13 | fail on 2 of 10 figures: bank 1's pin 297.9 ps (280), spread 103.0 ps (100); insertion 533.5 ps (595), other bank pins 247.9 to 262.1 ps, bank trees 235.6 ps (285) pass |
| top IR stand-in (`check-top-ir`) | top-backend-13 with each bank at 78.4 mW | fail: 1.81% VDD, 1.80% VSS (1.4%), pessimistic because each bank's current enters at one node |

## Open items

- The top of record, top-backend-14 (commit `b6158e5`), misses setup by
  20.4 ps at SS on 9 endpoints in the reduction (top-signoff-6); hold is
  met at every corner and the flat clock check passes. Its retouch stage
  took a late delay cell off bank 1's buffer and repaired hold, but it
  repairs no setup: on this database the setup repair stopped on RSZ-0074
  (no tree from the global routes for a net) in every trial with the global
  router in its incremental mode, and crashed in the router with it idle.
- Before that stage, top-backend-13 (commit `a3312ef`, top-signoff-4)
  missed setup by 42.8 ps and hold by 24.9 ps at FF, and bank 1's pin stood
  at 297.9 ps (280) with a flat spread of 103.0 ps (100). The reroute stage
  balances the bank pins on estimates in which a changed net has no wire
  model, and bank 1's two new delay cells came out 51 ps later once routed.
  The same holds for the eco stage's balance. top-signoff-2's misses on
  top-backend-6 (scan chain inputs at -89.0 ps, fill_ready at -12.5 ps,
  stream input hold at -14.2 ps) are gone on both layouts.
- The top's incremental routes after a repair stalled in the strip's west
  end at a placement density of 0.60 (top-backend-8 at 1,820 router
  violations, -11 at 536, -12 at 860 and twice on DRT-1231), where the
  result FIFO's clock trees and the repairs had taken the bins from 61% to
  up to 89%. At 0.50 (commit `7f096a8`) the detailed route took 49 minutes
  instead of 83, and the reroute stage's incremental route of 3,524 nets
  converged. The eco stage still routes every net anew after its first
  repair (commit `fa94aaf`), which costs that repair's gains, and the
  reroute stage repairs once more.
- Clock slew at TT is 85.1 ps on 11 fill bus clock pins (60), and 3 data
  pins at SS are up to 0.3317 ns (0.32), in top-signoff-4 and -6.
- `signoff` stops its power and IR checks at the top on the limits' power
  entry for the 256x32 SRAM, which only the banks hold. These are 'tool:'
  rows on the pending list; the own IR stand-in reads 1.81% against 1.4%.
- top-signoff-6 is the top's run with `--record`, so `runs/signoff.csv`
  holds top-backend-14's figures.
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
