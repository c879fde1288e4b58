#!/bin/bash
# usage: tests/scan_shift/run.sh [--self-test] NETLIST.v|LAYOUT.def TOP
set -u
expect=pass
if [ "$1" = --self-test ]; then
  expect=fail
  shift
fi
netlist=$(realpath "$1")
top=$2
cd "$(dirname "$0")/../.."
here=tests/scan_shift
out=build/scan_shift
platform=$FLOW_HOME/platforms/asap7
rm -rf $out
mkdir -p $out/cells

# a layout is written out as a netlist first
if [[ $netlist == *.def ]]; then
  LAYOUT=$netlist NETLIST=$out/netlist.v openroad -no_splash -exit -threads 4 $here/write_netlist.tcl \
    > $out/write_netlist.log 2>&1 || { tail $out/write_netlist.log; exit 1; }
else
  cp $netlist $out/netlist.v
fi

# chains from the netlist; the self-test simulates a copy with one chain cut
simulated=$out/netlist.v
if [ $expect = fail ]; then
  simulated=$out/cut.v
  python3 $here/chains.py $out/netlist.v $top $out/chains.svh --cut $simulated || exit 1
else
  python3 $here/chains.py $out/netlist.v $top $out/chains.svh || exit 1
fi

# the kit models are for the regular threshold only; the others are renamed copies
for model in $platform/verilog/stdcell/asap7sc7p5t_*.v; do
  cp $model $out/cells/
  for vt in L SL; do
    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" $model \
      > $out/cells/$(basename $model .v)_$vt.v
  done
done

{
  echo "+incdir+$out"
  echo $simulated
  ls $out/cells/*.v
  echo $platform/verilog/stdcell/empty.v
  echo $platform/verilog/fakeram_256x64.v
  echo $platform/verilog/fakeram7_256x32.v
  echo models/fakeregfile_32x46.v
  echo $here/scan_shift_tb.sv
} > $out/files.f

start=$(date +%s)
bash tools/simulate.sh $out/files.f scan_shift_tb -nospecify --seed 1 > $out/sim.log 2>&1
status=$?
grep -E "^chain|SCAN SHIFT|rror" $out/sim.log | head -20
echo "scan shift: simulator exit $status, $(( $(date +%s) - start )) s, log $out/sim.log"

passed=0
[ $status -eq 0 ] && grep -q "^SCAN SHIFT PASS" $out/sim.log && passed=1
if [ $expect = pass ]; then
  [ $passed -eq 1 ] && { echo "scan shift: PASS"; exit 0; }
  echo "scan shift: FAIL"
  exit 1
fi
[ $passed -eq 0 ] && [ $status -ne 0 ] && { echo "scan shift self-test: PASS (the cut chain fails)"; exit 0; }
echo "scan shift self-test: FAIL (the cut chain was not caught)"
exit 1
