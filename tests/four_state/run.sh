#!/bin/bash
# usage: tests/four_state/run.sh [--self-test] [--design JSON] [--models DIR] [--out DIR]
set -u
cd "$(dirname "$0")/../.."
here=tests/four_state
design=designs/pigfish_arb.json
models=models
out=build/four_state
mode=""
usage() {
  echo "usage: $0 [--self-test] [--design JSON] [--models DIR] [--out DIR]"
  exit 2
}
while [ $# -gt 0 ]; do
  case $1 in
    --self-test) mode=--self-test ;;
    --design) [ $# -ge 2 ] || usage; design=$2; shift ;;
    --models) [ $# -ge 2 ] || usage; models=$2; shift ;;
    --out) [ $# -ge 2 ] || usage; out=$2; shift ;;
    *) usage ;;
  esac
  shift
done
kit=$FLOW_HOME/platforms/asap7/verilog
rm -rf $out/models $out/case $out/files.f $out/sim.log
mkdir -p $out/models

# rtl of the top
for file in $design $models/quadrant_pll_pkg.sv $models/quadrant_pll_model.sv; do
  [ -s $file ] || { echo "four-state: $file is missing"; exit 1; }
done
rtl=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $design) \
  || { echo "four-state: cannot read $design"; exit 1; }
for file in $rtl; do
  [ -s $file ] || { echo "four-state: $file of $design is missing"; exit 1; }
done
regfile=$models/fakeregfile_32x46.v
[ -s $regfile ] || regfile=models/fakeregfile_32x46.v
echo "four-state: rtl from $design, PLL model from $models"

# kit memories, with the OR on write corrected to a plain write
for ram in fakeram_256x64 fakeram7_256x32; do
  sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $kit/$ram.v > $out/models/$ram.v
  grep -q 'mem\[addr_in\] <= wd_in;' $out/models/$ram.v || { echo "four-state: cannot correct $ram"; exit 1; }
done

# the PLL model publishes its control pins through its package
cp $models/quadrant_pll_pkg.sv $models/quadrant_pll_model.sv $out/models/
if ! grep -q ctrl_seen $models/quadrant_pll_pkg.sv; then
  sed -i 's/^endpackage/  logic [11:0] ctrl_seen;\n\nendpackage/' $out/models/quadrant_pll_pkg.sv
  sed -i 's/^\(\s*\)import quadrant_pll_pkg::\*;/&\n\n\1always_comb ctrl_seen = ctrl;/' $out/models/quadrant_pll_model.sv
fi

# self-test: one rtl file with a reset removed. The case patch names the released file, and is applied to
# the copy that the design file lists, the released file itself or one in a patched source tree
expect=pass
if [ "$mode" = --self-test ]; then
  expect=fail
  case_patch=tests/cases/four_state_no_reset.patch
  target=$(sed -n 's/^+++ \([^ \t]*\).*/\1/p' $case_patch)
  listed=$(printf '%s\n' "$rtl" | grep -x -E "(.*/)?$target")
  [ "$(printf '%s\n' "$listed" | grep -c .)" -eq 1 ] \
    || { echo "four-state: $design does not list $target exactly once"; exit 1; }
  mkdir -p $out/case/$(dirname $target)
  cp $listed $out/case/$target
  patch -s -p0 -d $out/case < $case_patch || { echo "four-state: case patch does not apply"; exit 1; }
  echo "four-state: $case_patch applied to a copy of $listed"
  rtl=$(echo "$rtl" | sed "s|^$listed\$|$out/case/$target|")
fi

{
  echo "$rtl"
  echo $out/models/quadrant_pll_pkg.sv
  echo $out/models/quadrant_pll_model.sv
  echo $regfile
  echo $out/models/fakeram_256x64.v
  echo $out/models/fakeram7_256x32.v
  echo $here/clock_gate_cell.v
  echo $kit/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
  echo $kit/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  echo $here/four_state_tb.sv
} > $out/files.f

start=$(date +%s)
bash tools/simulate.sh $out/files.f four_state_tb --timescale 1ns/1ps --seed 1 > $out/sim.log 2>&1
status=$?
grep -E "FOUR-STATE|Error|error" $out/sim.log | head -20
echo "four-state: simulator exit $status, $(( $(date +%s) - start )) s, log $out/sim.log"

passed=0
[ $status -eq 0 ] && grep -q "^FOUR-STATE PASS" $out/sim.log && passed=1
if [ $expect = pass ]; then
  [ $passed -eq 1 ] && { echo "four-state: PASS"; exit 0; }
  echo "four-state: FAIL"
  exit 1
fi
[ $passed -eq 0 ] && [ $status -ne 0 ] && { echo "four-state self-test: PASS (the bad case fails)"; exit 0; }
echo "four-state self-test: FAIL (the bad case was not caught)"
exit 1
