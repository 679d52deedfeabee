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

The design is **not signed off**. The RTL is frozen (commit `7468619`) and
passes its testbench, coverage and mutants at both levels. The bank is
routed, and its full `signoff` run ends OPEN on one listed item (its two
scan_out ports have no port buffer). The top reaches GDS on the routed
bank's views, dirty: 3 router markers, -133.2 ps of setup at SS and a clock
tree whose balance did not survive routing (see Open items).

![gemv_top after routing](runs/gemv_top_final.png)

## Targets and results

Figures name the run that made them. The runs table and the run records are
under `runs/`, and `runs/signoff.csv` holds the figures of the last bank
sign-off run. bank-backend-3 and its sign-off runs used the RTL of commit
`7468619` and the flow of commit `bb62334`; top-backend-3 the flow of commit
`a162a04` on bank-backend-3's views; the function runs commit `7468619`.
Timing figures are at SS (0.63 V, 100 C) with 5% OCV and 10% on the SRAMs'
typical-only views, so every path through an SRAM is an estimate.

| target | specification | measured | run | status |
|---|---|---|---|---|
| core clock, bank | 888.8 ps at SS, hold at FF | setup +1.6 ps (SS), hold +14.3 ps (FF), both modes, extracted | bank-signoff-2 | met |
| core clock, top | 888.8 ps at SS | -133.2 ps at SS, hold -23.5 ps at FF (extracted, final); flat over both levels -127.3 ps at SS, hold -21.5 ps at FF | top-backend-3, flat timing on it | missed, open |
| clock insertion, bank | at most 285 ps from its pin | 241.7 ps to the latest sink; sign-off latency 225 ps | bank-backend-3, bank-signoff-2 | met |
| clock insertion, top | at most 280 ps to the bank pins, 595 ps overall | flat: 270.7 to 288.0 ps to the bank pins, 578.8 ps to the latest sink, bank trees 235.5 ps (199 to 235 ps and 465 ps at the cts stage) | flat clock on bank-backend-3 and top-backend-3 | bank pins 0 and 1 missed, total met |
| clock skew | at most 100 ps over both levels | flat 125.2 ps over every clk register and SRAM pin (73 ps at the cts stage); bank alone 35.6 ps | flat clock, bank-signoff-2 | missed, open |
| clock slew | at most 60 ps at TT | bank 48.9 ps | bank-signoff-2 | met (bank) |
| SLVT share | at most 32% of cells | bank 0.0%, top 10.8% (2.1% with the banks) | slvt check on bank-backend-3 and top-backend-3's global route | met |
| static IR drop | bank at most 0.6%, top 1.4% | bank 0.45% | bank-signoff-2 | met (bank), top not run |
| DRC, LVS | clean | bank 0 and pass; top 3 router markers (M4 spacing under the activation SRAMs) | bank-signoff-2, top-backend-3 | met (bank), missed (top) |
| latency | at most 23 cycles | 21 | top-function-2 | met in RTL |
| resident throughput | 256 codes per cycle | 256 | top-function-2 | met in RTL |
| streamed throughput | at least 227.0 codes per cycle | 227.2 | top-function-2 | met in RTL |
| 4096 x 4096 projection | 65,536 cycles per token | 73,856 + 512 (derived, not run) | plan | listed miss |
| coverage | at least 90% lines and branches | top 99.47% and 98.86%, bank 100% and 100% | top-function-2 | met, in CI |
| mutants | 85% (control 70%) | top 29/30 (17/20), bank 30/30 (19/20) | top-function-2 | met |
| bank outline | 44% starting utilization, frozen at RTL freeze | 109.0 x 215.0 um, die_area_um2 23,435, 44.0% at the floorplan, 48.7% routed, every pin as frozen | outline check on bank-backend-3 | met, frozen |
| top outline | about 2:1, channels at most 12 um | 510 x 258 um, die_area_um2 131,580, 12 um channels | outline check on top-backend-3 | met |
| north strip routing | no overflow | 0 overflow at global route | top-backend-3 | met |
| cells, bank | about 25,000 | 31,236 synthesized, 40,410 placed and routed | bank-signoff-2 | recorded |
| cells, top | about 14,000 | 21,758 synthesized | top-backend-3 | recorded |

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
| scan shift (`check-scan`) | bank-backend-3's final database; top-backend-3's placed top with bank-backend-3 | pass on the bank (192 bits, 2 chains) and on the top with the banks (2,801 bits, 9 chains, 16,117 of 16,117 scan flops on chains) |
| four-state (`check-four-state`) | RTL | pass, no control output unknown 400 cycles after the resets |
| SLVT share (`check-slvt`) | bank-backend-3, top-backend-3 at global route | pass, bank 0.0%, top 10.8% |
| outline (`check-outline`) | bank-backend-3, top-backend-3 at global route | pass, bank pins as frozen |
| stage slack (`check-stage-slack`) | bank-backend-3 | pass, worst group +2.4 ps (weight SRAM write data) |
| flat timing (`check-flat-timing`) | bank-backend-3 and top-backend-3, func at SS and FF | fail: setup -127.3 ps at SS, hold -21.5 ps at FF; the shift mode and TT sessions were not run |
| flat clock (`check-flat-clock`) | bank-backend-3 and top-backend-3 | fail: bank pins 0 and 1 at 288.0 and 280.4 ps (280), spread 125.2 ps (100); insertion 578.8 ps passes |

## Open items

- The top misses timing: -445.5 ps at global route and -133.2 ps extracted
  at SS, on the activation wires from the west column to the far banks (a
  119 fF net with 967 ps of slew that repair did not split) and on the
  result path, and its tree's balance did not survive global route (bank
  pins up to 288 ps, 125 ps of flat spread). Its detailed route ended with 3
  M4 spacing markers under the activation SRAMs, the eco stage was left out
  for time, and its `signoff` run fails (see the top back-end record). On
  the pending list.
- The flat timing script ran func at SS and FF only, not shift or TT.
- The bank's scan_out ports have no port buffer in the bank of record. The
  stitch stage can add them, but the bank run with them (bank-backend-4)
  stopped in its routed-database repair with 47 router violations. On the
  pending list.
- Four mutants survive at the top and one at the bank; each changes nothing
  that a port can see, by the reasoning in the function record.
- The 4096 x 4096 streamed projection takes 73,856 cycles per token plus
  512 for the activations, against 65,536, because the 512-bit fill port
  carries 4.5 bits per code; it is on the pending list.
- The last beat of each half-load waits one port cycle, so streaming gives
  227.2 codes per cycle where the plan's count gives 227.6.
