# Powellite-GEMV

Powellite-GEMV is the group-wise INT4 weight decompressor and GEMV engine of
a phone NPU, in ASAP7 at 1.125 GHz. It computes `y = s_tok * W a` for one or
two decode tokens: INT8 activations with an FP32 token scale, INT4 weights
in 64-code groups with a BF16 scale and a 4-bit zero point, BF16 results.
Four instances of the hardened bank partition `gemv_bank` each own a quarter
of K, and the top `gemv_top` holds the activation buffer, the fill router,
the sequencer and the reduction. The design is at full size: four banks of
ten SRAMs each and four activation SRAMs, 44 in all.

![gemv_top after placement](runs/gemv_top_place.png)

The design is **not signed off**. Both levels are synthesized and placed on
their designed floorplans and meet 888.8 ps at SS after placement, and the
RTL passes its testbench, coverage and mutants. Clock trees, routing and
the full `signoff` run are not done yet (see Open items).

## Targets and results

Figures name the run that made them (the runs table and the run records are
under `runs/`). All runs used the RTL of commit `e630194`. bank-synth-1,
bank-place-3 and top-synth-2 used the flow of commit `e5cb487`, top-place-4
and top-groute-3 the flow of commit `adea21d`, and the function run
top-function-1 ran on commit `e630194`. Timing figures are at SS (0.63 V, 100 C) with 5% OCV and 10% on the
SRAMs' typical-only views, so they are estimates, and placement-stage
timing uses ideal clocks.

| target | specification | measured | run | status |
|---|---|---|---|---|
| core clock, bank | 888.8 ps at SS | WNS 0.0 ps placed | bank-place-3 | met at placement |
| core clock, top | 888.8 ps at SS | WNS 0.0 ps placed (-154.9 ps at global route, before repair) | top-place-4, top-groute-3 | met at placement |
| port budgets, uncertainty, derates | 490 / 355 / 2500 ps, 25 / 8 ps | in the SDC of each mode; `signoff --early` passes on both placed databases | bank-early-1, top-early-1 | met in the constraints |
| clock insertion | at most 595 ps | not measured | none | open |
| clock skew | at most 100 ps | not measured | none | open |
| SLVT share | at most 32% of cells | bank 0.0%, top 6.1% | bank-place-3, top-place-4 | met at placement |
| static IR drop | 2% (bank 0.6%, top 1.4%) | not measured | none | open |
| latency | at most 23 cycles | 21 | top-function-1 | met in RTL |
| resident throughput | 256 codes per cycle | 256 | top-function-1 | met in RTL |
| streamed throughput | at least 227.0 codes per cycle | 227.2 | top-function-1 | met in RTL |
| 4096 x 4096 projection | 65,536 cycles per token | 73,856 + 512 (derived, not run) | plan | listed miss |
| bank outline | 44% starting utilization | 44.0%, 109 x 215 um | bank-place-3 | met |
| top outline | about 2:1, channels at most 12 um | 510 x 258 um, 12 um channels | top-place-4 | met |
| cells, bank | about 25,000 | 31,216 (25,934 without ABC's buffers) | bank-synth-1 | recorded |
| cells, top | about 14,000 | 22,182 | top-synth-2 | recorded |
| north strip routing | no overflow | 0 overflow at global route | top-groute-3 | met |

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
| `runs/` | the runs table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python
3 with pytest, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

## Use

- `make ci` is the test command, run by `.ci/run`: `signoff run --only
  lock,design,bench,mutants` at both levels, the bank's flow through global
  placement, `signoff run --early` at both levels, the model's tests, the
  floorplan and scan check, the four-state check and the SLVT share, each of
  the own checks also on its bad input.
- `make place` builds both levels through placement, and `make top-groute`
  the top's first global route. Stages restart from the last checkpoint
  whose inputs' content is unchanged.
- `make check-scan`, `check-four-state` and `check-slvt` run the own checks.

## Open items

- At global route the top reads 155 ps short on the four-operand add,
  because the global-route stage does no repair yet (run record "Top
  through placement and its first global route").
- Clock trees, routing, GDS, the bank's routed views and a full `signoff`
  run at each level have not been made, so insertion, skew, IR drop, DRC and
  LVS are not measured. `make signoff` does not exist yet.
- Scan chains are not stitched, so the scan shift check fails on the placed
  databases; it passes only on a stitch made outside the flow.
- Five mutants survive and need better tests (run record "Function sign-off on the RTL").
- The 4096 x 4096 streamed projection takes 73,856 cycles per token plus
  512 for the activations, against 65,536, because the 512-bit fill port
  carries 4.5 bits per code; it is in `signoff/pending`.
- The last beat of each half-load waits one port cycle, so streaming gives
  227.2 codes per cycle where the plan's count gives 227.6.
