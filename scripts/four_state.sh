#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "four_state: FAIL, $*"
  exit 1
}

# INPUTS
for tool in iverilog vvp yosys python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
models=$FLOW_HOME/platforms/asap7/verilog
cell_models=$models/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
for file in $models/fakeram_256x64.v $models/fakeram7_256x32.v $cell_models; do
  [ -f $file ] || fail "$file is missing"
done
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
for file in $rtl_files; do
  [ -f $file ] || fail "$file is missing"
done

# A case directory can hold plusargs for the bench and a patch to a copy of the RTL.
plusargs=()
case_name=good
if [ $# -gt 0 ]; then
  [ -d "$1" ] || fail "$1 is not a directory"
  case_name=$(basename "$1")
  if [ -f "$1/plusargs" ]; then
    read -r -a plusargs < "$1/plusargs"
  fi
fi
out=build/checks/four_state/$case_name
rm -rf $out
mkdir -p $out

if [ $# -gt 0 ] && [ -f "$1/rtl.patch" ]; then
  mkdir -p $out/source
  for file in $rtl_files; do
    mkdir -p $out/source/$(dirname $file)
    cp $file $out/source/$file
  done
  patch -s -p1 -d $out/source < "$1/rtl.patch" || fail "$1/rtl.patch does not apply to the RTL"
  rtl_files=$(for file in $rtl_files; do echo $out/source/$file; done)
fi

# CLOCK GATE MODEL
# The kit's model file defines its primitives twice, which Icarus rejects, so
# only the clock gate and its latch primitive are taken from it.
{
  echo '`timescale 1ns/10ps'
  awk '/^primitive altos_latch /{keep=1} keep{print} /^endprimitive/{if (keep) exit}' $cell_models
  awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' $cell_models
} > $out/clock_gate.v
grep -q '^module ICGx1_ASAP7_75t_R ' $out/clock_gate.v || fail "no ICGx1_ASAP7_75t_R in $cell_models"

# SRAM MODELS
# Icarus cannot parse the edge-sensitive path in their specify blocks, which
# hold no delay, so the blocks are dropped from the copies.
for macro in fakeram_256x64 fakeram7_256x32; do
  sed '/^ *specify/,/^ *endspecify/d' $models/$macro.v > $out/$macro.v
done

# ICARUS WORKAROUND
# Icarus 13 cannot elaborate a part-select of a variable-indexed packed array
# element, which the four-operand adder uses. That module holds only
# datapath, so Yosys elaborates it and Icarus runs the result.
translated=$(echo $rtl_files | tr " " "\n" | grep "/gemv_top_add4.sv$" || true)
[ -n "$translated" ] || fail "gemv_top_add4.sv is not in design.json"
module=$(basename $translated .sv)
TMPDIR=/tmp yosys -q -p "read_slang $translated; hierarchy -top $module; proc; opt_clean; write_verilog -noattr $out/$module.v" \
  > $out/yosys.log 2>&1 || { cat $out/yosys.log; fail "Yosys did not elaborate $translated"; }
sim_files=$out/$module.v
for file in $rtl_files; do
  [ $file = $translated ] || sim_files="$sim_files $file"
done

# COMPILE AND RUN
iverilog -g2012 -o $out/sim.vvp -s four_state_tb tests/four_state_tb.sv $sim_files \
  $out/fakeram_256x64.v $out/fakeram7_256x32.v $out/clock_gate.v > $out/compile.log 2>&1 \
  || { cat $out/compile.log; fail "Icarus did not compile the design"; }
status=0
vvp -n $out/sim.vvp "${plusargs[@]}" > $out/sim.log 2>&1 || status=$?
grep '^four_state' $out/sim.log || true
if [ $status -ne 0 ] || ! grep -q '^four_state: PASS' $out/sim.log; then
  fail "see $out/sim.log"
fi
