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

The design is **not signed off** as a whole: the bank is, the top is not.
The RTL was frozen at commit `7468619` and changed once since, in the fill
router, for the top's worst setup path (commits `c45ba60` and `a11da55`,
see the plan's RTL freeze section). It passes its testbench, coverage and
mutants at both levels.

The bank, bank-backend-10, is the first level to pass: its full `signoff`
run with `--record`, bank-signoff-4, ends **SIGNOFF PASS** with 27 checks
passing. Its scan_out ports now have their port buffers, which the ports
stage (commit `7ac789f`) adds on the routed database after four runs that
set them at stitching had failed to route.

The top of record is top-backend-15: the top's stages through retouch from
top-backend-13 and -14, then the trim and swap stages of commit `7ac789f`,
which take the worst cells of failing paths and slow drivers to their SLVT
twins and split two slow clock leaves, on bank-backend-7's views. Its full
run with `--record`, top-signoff-8, ends OPEN with every check passing
except three: power and IR drop, which the command does not run at the top
(a 'tool:' row each), and levels, because the bank under top-backend-15 is
bank-backend-7, whose own run was OPEN. Setup is met at SS (+5.4 ps), hold
at FF (+3.6 ps), clock slew at TT (47.4 ps against 60) and data slew. The
flat timing check still misses one endpoint by 1.6 ps, and the top's IR
stand-in reads 1.81% against 1.4% (see Open items).

The top rebuilt from synthesis on bank-backend-10's views, top-backend-16,
reached the reroute stage, whose incremental route stalled at 252 router
markers in the strip's west end, on the result FIFO's gated clock nets and
the clock roots' non-default rule, as top-backend-8, -11 and -12 had
stalled there; the full reroute after it ended at the same 252 markers, and
the stage stopped. Commit `5e51a8f` routes the nets named in the markers
again without that rule before any full reroute, which took the fully
rerouted database to 0 markers in a separate session; top-backend-17,
the reroute stage run again with it, was stopped at 377 markers after three
passes of that step for this revision.

![gemv_top after routing](runs/gemv_top_final.png)

## Targets and results

Figures name the run that made them. The runs table and the run records are
under `runs/`, and `runs/signoff.csv` holds the figures of the last
sign-off run of each level recorded with `--record` (bank-signoff-4 and
top-signoff-8). bank-backend-7 and bank-signoff-3 used commit `7873ca5`
(RTL of commit `7468619`); bank-backend-10 ran the ports and final stages
of commit `7ac789f` from bank-backend-7's eco database, and bank-signoff-4
the configuration of commit `083f154`. top-backend-13 and top-signoff-4
used commit `a3312ef` (RTL of commit `a11da55`) on bank-backend-7's views,
top-backend-14 and top-signoff-5 and -6 commit `b6158e5` from
top-backend-13's reroute stage on, and top-backend-15 commit `7ac789f`
from top-backend-14's retouch stage on, still on bank-backend-7's views,
with top-signoff-7 and -8 the configuration of commit `083f154`. The
function runs used commit `7468619` (bank) and `a11da55` (top). Timing
figures are at SS (0.63 V, 100 C) with 5% OCV and 10% on the SRAMs'
typical-only views, so every path through an SRAM is an estimate.

| target | specification | measured | run | status |
|---|---|---|---|---|
| core clock, bank | 888.8 ps at SS, hold at FF | setup +1.5 ps (SS), hold +14.3 ps (FF), both modes, extracted | bank-signoff-4 | met |
| core clock, top | 888.8 ps at SS, hold at FF | top-backend-15: setup +5.4 ps at SS, hold +3.6 ps at FF, both modes; flat over both levels setup -1.6 ps at SS on 1 endpoint (u_steps.step_addr[27] into bank 3), hold met. top-backend-14: setup -20.4 ps at SS (9 endpoints), flat -38.4 ps | top-signoff-7 and -8, flat timing on top-backend-15; top-signoff-6 | met at the top, flat missed by 1.6 ps |
| clock insertion, bank | at most 285 ps from its pin | 241.7 ps to the latest sink; sign-off latency 225 ps | bank-backend-10, bank-signoff-4 | met |
| clock insertion, top | at most 280 ps to the bank pins, 595 ps overall | flat on top-backend-15: 247.9 to 275.7 ps to the bank pins, 521.1 ps to the latest sink, 235.3 to 235.6 ps inside the banks | flat clock on bank-backend-7 with top-backend-15 | met |
| clock skew | at most 100 ps over both levels | flat 90.6 ps over every clk register and SRAM pin on top-backend-15; bank alone 35.6 ps | flat clock on top-backend-15, bank-signoff-4 | met |
| clock slew | at most 60 ps at TT | bank 48.9 ps; top 47.4 ps, no pin over (top-backend-14: 85.1 ps on 11 fill bus pins) | bank-signoff-4, top-signoff-7 and -8 | met |
| data slew | at most 0.32 ns at SS | bank 0.269 ns; top 0.2999 ns (top-backend-14: 0.3317 ns on 3 pins) | bank-signoff-4, top-signoff-7 and -8 | met |
| SLVT share | at most 32% of cells | bank 0.0%, top 10.0% (1.9% with the banks) | slvt check on bank-backend-10 and top-backend-15 | met |
| static IR drop | bank at most 0.6%, top 1.4% | bank 0.45%; top not run by the command, own stand-in 1.81% (VDD) and 1.80% (VSS), pessimistic | bank-signoff-4, top IR stand-in on top-backend-15 | met (bank), open (top) |
| DRC, LVS | clean | bank 0 and pass; top 0 and pass | bank-signoff-4, top-signoff-8 | met |
| latency | at most 23 cycles | 21 | top-function-4, top-signoff-8 | met |
| resident throughput | 256 codes per cycle | 256 | top-function-4, top-signoff-8 | met in RTL |
| streamed throughput | at least 227.0 codes per cycle | 227.2 | top-function-4, top-signoff-8 | met in RTL |
| 4096 x 4096 projection | 65,536 cycles per token | 73,856 + 512 (derived, not run) | plan | listed miss |
| coverage | at least 90% lines and branches | top 99.48% and 98.85%, bank 100% and 100% | top-function-4 (top, commit `a11da55`), top-function-2 (bank) | met, in CI |
| mutants | 85% (control 70%) | top 30/30 (18/20), bank 30/30 (19/20) | top-function-4 (top, commit `a11da55`), top-function-2 (bank); both passed in top-signoff-8 and bank-signoff-4 | met |
| bank outline | 44% starting utilization, frozen at RTL freeze | 109.0 x 215.0 um, die_area_um2 23,435, 44.0% at the floorplan, 48.7% routed, every pin as frozen | outline check on bank-backend-10, bank-signoff-4 | met, frozen |
| top outline | about 2:1, channels at most 12 um | 510 x 258 um, die_area_um2 131,580, 12 um channels | top-signoff-8 | met |
| north strip routing | no overflow | 0 overflow at global route (top-backend-6, -7 and -13); congestion map of top-backend-13 in `runs/` | top-backend-13 | met at global route |
| cells, bank | about 25,000 | 31,236 synthesized, 40,412 placed and routed | bank-signoff-4 | recorded |
| cells, top | about 14,000 | 21,857 synthesized, 37,702 placed and routed without fill | top-backend-15 | recorded |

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
- `make final-bank` builds the final revision's bank in `build/final/gemv_bank`
  from the final RTL and the base bank's frozen floorplan and grid, through
  the base bank's stages to GDS and views, and checks the frozen outline,
  pins, macros, rows and grid against the base. `make final-bank-signoff`
  then runs its own sign-off configuration, `signoff/gemv_bank_final.toml`.
- `make signoff` rebuilds both levels to GDS and runs `signoff` at each, then
  the own checks: flat timing and flat clock over both levels, stage slack,
  outline and frozen bank pins, SLVT share, four-state and scan shift.
- Each own check has a target `check-NAME` and a `check-NAME-bad` that must
  fail on its bad input in `tests/cases/`.

## Own checks in this revision

| check | run on | result |
|---|---|---|
| scan shift (`check-scan`) | bank-backend-7's placed bank; top-backend-13's placed top with bank-backend-7 (top-backend-14 and -15 share that placement; bank-backend-10 that of bank-backend-7) | pass on the bank (192 bits, 2 chains) and on the top with the banks (2,807 bits, 9 chains, 16,120 of 16,120 scan flops on chains) |
| four-state (`check-four-state`) | RTL | pass, no control output unknown 400 cycles after the resets |
| SLVT share (`check-slvt`) | bank-backend-10, top-backend-15 final | pass, bank 0.0%, top 10.0% (1.9% with the banks) |
| outline (`check-outline`) | bank-backend-10; bank-backend-7 with top-backend-15 final | pass, bank pins as frozen; top 78.1% of the core at the final stage |
| stage slack (`check-stage-slack`) | bank-backend-10; bank-backend-7 with top-backend-15 final | pass at both levels: bank worst group +2.4 ps (weight SRAM write data), top worst +5.4 ps (u_reduce.u_scale.sum_q) |
| stage slack (`check-stage-slack`) | bank-backend-7, top-backend-14 final | bank pass; top fail, 3 of 192 groups: u_reduce.u_scale.sum_q -20.4 ps, exponent_q -18.2 ps, carry_q -0.9 ps |
| flat timing (`check-flat-timing`) | bank-backend-7 and top-backend-15, both modes at SS, TT and FF | fail in 1 of 6 views: setup -1.6 ps (func SS, 1 endpoint), u_steps.step_addr[27] into bank 3; hold passes in every view (worst +3.6 ps, FF) |
| flat timing (`check-flat-timing`) | bank-backend-7 and top-backend-14, both modes at SS, TT and FF | fail in 1 of 6 views: setup -38.4 ps (func SS), u_steps.step_addr[29] into bank 3; hold passes in every view (worst +3.5 ps, func FF) |
| flat clock (`check-flat-clock`) | bank-backend-7 and top-backend-15 | pass: insertion 521.1 ps (595), bank pins 247.9 to 275.7 ps (280), bank trees 235.3 to 235.6 ps (285), spread 90.6 ps (100) |
| top IR stand-in (`check-top-ir`) | top-backend-15 with each bank at 78.4 mW | fail: 1.81% VDD, 1.80% VSS (1.4%), pessimistic because each bank's current enters at one node |

## Open items

- The final revision's bank does not meet the clock in the frozen outline.
  Its runs reached global route with no overflow at 58% utilization, at
  best -55.8 ps of setup at SS (final-bank-4) or -11.7 ps of hold at FF
  (final-bank-6, -62.2 ps of setup), with 10 to 11% SLVT cells and a clock
  insertion of 326 to 346 ps against the 285 ps that the top is balanced
  to. Their pins, outline, macros, rows and grid equal the base bank's. The
  cause is the depth of the final RTL's lane and FP step at 888.8 ps (see
  the bank back-end record, section Final revision), and no final bank has
  been routed in detail.

- The top of record, top-backend-15, stands on bank-backend-7's views, so
  the top's levels check stays open: the bank under it is not the bank that
  passed. The top on bank-backend-10's views, top-backend-16, rebuilt from
  synthesis, stalled in its reroute stage's incremental route at 252
  markers (201 on M2, 217 touching clock nets, 131 on the result FIFO's
  gated clocks, 147 in the strip's west end at x 40 to 100 um), and its
  full reroute ended at the same 252. 108 of the 192 nets named carry the
  clock tree's double-spacing rule, which the router holds against the
  rails and sign-off does not; commit `5e51a8f` reroutes such nets without
  the rule (top-backend-17 stopped at 377 markers after three passes of
  it). The FIFO's gated trees and the eco stage's
  balance edits there still crowd that corner at a density of 0.50; a
  region or padding for the FIFO was not tried.
- `signoff` stops its power and IR checks at the top on the limits' power
  entry for the 256x32 SRAM, which only the banks hold (again in
  top-signoff-8 and in a run of power and IR alone on top-backend-14 with
  signoff 1.6d). These are 'tool:' rows on the pending list; the own IR
  stand-in reads 1.81% against 1.4%, pessimistic because each bank's
  current enters the top's grid at one node.
- The flat timing check misses one endpoint by 1.6 ps at SS on
  top-backend-15 (u_steps.step_addr[27] to bank 3's step_saddr_q[3]), a
  path that the top's run reads on the bank's Liberty view with more than
  60 ps to spare: the top's repeater reaches the bank pin with a slow edge,
  and the bank's hold buffers behind the pin slow with it more than the view
  has it. The swaps on that path ran out of cells.
- The retouch stage repairs no setup: on top-backend-13's reroute database
  the setup repair stopped on RSZ-0074 (no tree from the global routes for
  a net) in every trial with the global router in its incremental mode, and
  crashed in the router with it idle. The trim and swap stages stand in with
  threshold swaps, which keep every wire; they cannot add a repeater.
- The eco and reroute stages balance the clock on estimates in which a
  changed net has no wire model: bank 1's two new delay cells came out
  51 ps later once routed in top-backend-13, and in the trim stage's first
  attempt hold read -42.8 ps at FF right after two leaf splits. The trim
  stage therefore routes its splits before any repair.
- The top's incremental routes after a repair stalled in the strip's west
  end at a placement density of 0.60 (top-backend-8 at 1,820 router
  violations, -11 at 536, -12 at 860 and twice on DRT-1231), where the
  result FIFO's clock trees and the repairs had taken the bins from 61% to
  up to 89%. At 0.50 (commit `7f096a8`) the detailed route took 49 minutes
  instead of 83, and the reroute stage's incremental route of 3,524 nets
  converged. The eco stage still routes every net anew after its first
  repair (commit `fa94aaf`), which costs that repair's gains, and the
  reroute stage repairs once more.
- On bank-backend-10's views the top's timing-driven global placement
  diverged (GPL-0307) at 7 and 8 threads; commit `083f154` lets the density
  penalty grow in smaller steps (max_phi_coef 1.03).
- Four mutants survived at the top and one at the bank in top-function-2,
  two at the top in top-function-3 and -4 on the changed fill router; each
  changes nothing that a port can see, by the reasoning in the function
  record.
- The 4096 x 4096 streamed projection takes 73,856 cycles per token plus
  512 for the activations, against 65,536, because the 512-bit fill port
  carries 4.5 bits per code; it is on the pending list.
- The last beat of each half-load waits one port cycle, so streaming gives
  227.2 codes per cycle where the plan's count gives 227.6.
