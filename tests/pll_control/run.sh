#!/bin/bash
# usage: tests/pll_control/run.sh [--self-test] [--design JSON] [--out DIR]
set -u
cd "$(dirname "$0")/../.."
design=b0/pigfish_arb.json
out=build/pll_control
mode=fixed
tests="settings_order rst_n_phase"
usage() {
  echo "usage: $0 [--self-test] [--design JSON] [--out DIR]"
  exit 2
}
while [ $# -gt 0 ]; do
  case $1 in
    --self-test) mode=before ;;
    --design) [ $# -ge 2 ] || usage; design=$2; shift ;;
    --out) [ $# -ge 2 ] || usage; out=$2; shift ;;
    *) usage ;;
  esac
  shift
done
kit=$FLOW_HOME/platforms/asap7/verilog
fix=eco/pll_control/rtl.patch
rm -rf $out
mkdir -p $out/models

# rtl and bench of the design file
[ -s $design ] || { echo "pll-control: $design is missing"; exit 1; }
rtl=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $design) \
  || { echo "pll-control: cannot read $design"; exit 1; }
bench=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $design) \
  || { echo "pll-control: cannot read the bench of $design"; exit 1; }
for file in $rtl $bench; do
  [ -s $file ] || { echo "pll-control: $file of $design is missing"; exit 1; }
done
package=$(printf '%s\n' "$bench" | grep -E '(^|/)quadrant_pll_pkg\.sv$')
[ -n "$package" ] || { echo "pll-control: the bench of $design lists no PLL package"; exit 1; }
pll_model=$(dirname $package)/quadrant_pll_model.sv
[ -s $pll_model ] || { echo "pll-control: $pll_model is missing"; exit 1; }

# before the fix: the spine files of the design with the PLL control patch taken back, in a copy
if [ $mode = before ]; then
  [ -s $fix ] || { echo "pll-control: $fix is missing"; exit 1; }
  targets=$(sed -n 's|^+++ b/\([^ \t]*\).*|\1|p' $fix)
  [ -n "$targets" ] || { echo "pll-control: $fix names no file"; exit 1; }
  for target in $targets; do
    listed=$(printf '%s\n' "$rtl" | grep -x -E "(.*/)?$target")
    [ "$(printf '%s\n' "$listed" | grep -c .)" -eq 1 ] \
      || { echo "pll-control: $design does not list $target exactly once"; exit 1; }
    mkdir -p $out/before/$(dirname $target)
    cp $listed $out/before/$target
    rtl=$(echo "$rtl" | sed "s|^$listed\$|$out/before/$target|")
  done
  patch -R -s -p1 -d $out/before < $fix || { echo "pll-control: $fix does not come off the design's files"; exit 1; }
  echo "pll-control: $fix taken back from a copy of $(echo $targets)"
fi

# kit memories, with the OR on write corrected to a plain write
for ram in fakeram_256x64 fakeram7_256x32; do
  sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $kit/$ram.v > $out/models/$ram.v
  grep -q 'mem\[addr_in\] <= wd_in;' $out/models/$ram.v || { echo "pll-control: cannot correct $ram"; exit 1; }
done

{
  echo "$rtl"
  echo $pll_model
  echo models/fakeregfile_32x46.v
  echo $out/models/fakeram_256x64.v
  echo $out/models/fakeram7_256x32.v
  echo tests/four_state/clock_gate_cell.v
  echo $kit/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
  echo $kit/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  echo "$bench"
} > $out/files.f

# each test alone; before the fix each must fail
failures=0
for test in $tests; do
  start=$(date +%s)
  bash tools/simulate.sh $out/files.f pigfish_arb_tb --timescale 1ns/1ps --seed 1 +test=$test > $out/$test.log 2>&1
  status=$?
  passed=0
  [ $status -eq 0 ] && grep -q "^BENCH PASS" $out/$test.log && passed=1
  judged=0
  grep -q "^BENCH FAIL" $out/$test.log && judged=1
  errors=$(grep -c -E "^(ERROR|Error|%Error)|error:" $out/$test.log)
  echo "pll-control: $test, simulator exit $status, $errors error lines, $(( $(date +%s) - start )) s, log $out/$test.log"
  grep -m 3 -E "^(ERROR|Error|%Error)|error:" $out/$test.log
  if [ $mode = fixed ] && [ $passed -eq 0 ]; then
    failures=$((failures + 1))
  elif [ $mode = before ] && [ $judged -eq 0 ]; then
    echo "pll-control: $test did not end in a failed bench without the fix"
    failures=$((failures + 1))
  fi
done
if [ $failures -eq 0 ]; then
  [ $mode = fixed ] && echo "pll-control: PASS" || echo "pll-control: PASS (every test fails without the fix)"
  exit 0
fi
echo "pll-control: FAIL"
exit 1
