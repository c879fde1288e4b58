#!/bin/bash
# usage: tests/scan_shift/run.sh [--self-test] NETLIST.v|LAYOUT.def BLOCK
#        tests/scan_shift/run.sh [--self-test] TOP.v|TOP_FOLDER PARTITION.v|PARTITION_FOLDER
#        tests/scan_shift/run.sh --capture [--self-test] TOP.v|TOP_FOLDER PARTITION.v|PARTITION_FOLDER
set -u
#        --out ROOT puts the results under ROOT in place of build (for runs side by side)
expect=pass
mode=shift
out_root=build
while [ "${1:-}" = --self-test ] || [ "${1:-}" = --capture ] || [ "${1:-}" = --out ]; do
  case $1 in
    --self-test) expect=fail ;;
    --capture) mode=capture ;;
    --out) [ $# -ge 2 ] || { echo "usage: $0 --out needs a folder"; exit 1; }; out_root=$2; shift ;;
  esac
  shift
done
[ $# -eq 2 ] || { echo "usage: $0 [--capture] [--self-test] NETLIST.v|LAYOUT.def BLOCK, or TOP.v|FOLDER PARTITION.v|FOLDER"; exit 1; }

# a folder stands for its final netlist
netlist_of() {
  if [ -d "$1" ]; then
    realpath "$1/final.v"
  else
    realpath "$1"
  fi
}

# the top with the partition netlist for its eight copies, or one block alone; a second argument with a
# slash or a .v suffix names the partition
if [[ $2 == */* || $2 == *.v ]]; then
  level=top
  top=pigfish_arb
  clock=scan_clk
  top_netlist=$(netlist_of "$1")
  partition_netlist=$(netlist_of "$2")
  [ -d "$2" ] && partition_folder=$2 || partition_folder=$(dirname "$2")
  chain_table=$(realpath -ms "$partition_folder")/reports/scan_chains.txt
  for file in "$top_netlist" "$partition_netlist"; do
    if ! [[ $file == *.v && -f $file ]]; then
      [ $mode = shift ] && echo "scan shift: no netlist $file" || echo "scan capture: FAIL (no netlist $file)"
      exit 1
    fi
  done
  # chain 2 of u_sched_5
  cut_chain=22
else
  level=block
  top=$2
  [ $top = pigfish_arb ] && { echo "scan shift: the top needs the partition netlist as well, see the usage"; exit 1; }
  [ $mode = capture ] && { echo "scan capture: FAIL (the capture cycle runs on the top only, see the usage)"; exit 1; }
  clock=clk
  netlist=$(realpath "$1")
  [ -f "$netlist" ] || { echo "scan shift: no file $1"; exit 1; }
  cut_chain=0
fi

cd "$(dirname "$0")/../.."
here=tests/scan_shift
out=$out_root/scan_$mode/$top
[ $expect = fail ] && out=$out-self-test
platform=$FLOW_HOME/platforms/asap7
start=$(date +%s)
rm -rf $out
mkdir -p $out/cells

# netlists, a layout written out as one first
if [ $level = top ]; then
  netlists="$top_netlist $partition_netlist"
elif [[ $netlist == *.def ]]; then
  LAYOUT=$netlist NETLIST=$out/netlist.v openroad -no_splash -exit -threads 4 $here/write_netlist.tcl \
    > $out/write_netlist.log 2>&1 || { tail $out/write_netlist.log; exit 1; }
  netlists=$out/netlist.v
else
  netlists=$netlist
fi

# registers that the capture cycle sets or compares
located=(
  'u_sched_[0-7]/g_port\[[01]\]\.u_intake\.word\[[0-9]+\]'
  'u_sched_[0-7]/g_port\[[01]\]\.u_intake\.(request_ready|offset_valid)'
  'u_sched_[0-7]/g_port\[[01]\]\.u_intake\.offset_(class|value)\[[0-9]+\]'
  'u_sched_[0-7]/g_port\[[01]\]\.u_offsets\.g_class\[[0-7]\]\.entry\[[0-9]+\]'
  'u_sched_[0-7]/u_timer\.phase\[[0-9]+\]'
  'u_sched_[0-7]/u_reset\.(stage_n|copy_n\[[0-9]+\])'
  'u_reset_control\.(partition|unit)_stage_n\[[0-9]\]'
  'u_bus_station_(south|north)\.bus_out\[[0-9]+\]'
)

# the 24 registers of ECO 1 in each partition copy are compared when the partition's chain table lists them,
# and a netlist that disagrees with its table fails
buffer_limit=0
if [ $mode = capture ]; then
  [ -f "$chain_table" ] || { echo "scan capture: FAIL (no chain table $chain_table)"; exit 1; }
  limit_registers='u_intake\.(limit_word|limit_step|headroom)'
  listed=$(grep -cE "$limit_registers" "$chain_table")
  present=$(grep -cE "$limit_registers" "$partition_netlist")
  if [ "$listed" -ne 0 ] && [ "$listed" -ne 24 ]; then
    echo "scan capture: FAIL ($chain_table lists $listed ECO 1 registers, not 0 or 24)"
    exit 1
  elif [ "$listed" -eq 24 ] && [ "$present" -eq 0 ]; then
    echo "scan capture: FAIL ($chain_table lists the ECO 1 registers and $partition_netlist has none)"
    exit 1
  elif [ "$listed" -eq 0 ] && [ "$present" -ne 0 ]; then
    echo "scan capture: FAIL ($partition_netlist has ECO 1 registers that $chain_table does not list)"
    exit 1
  elif [ "$listed" -eq 24 ]; then
    buffer_limit=1
    located+=(
      'u_sched_[0-7]/g_port\[[01]\]\.u_intake\.(limit_word|limit_step|headroom\[[0-9]\])'
      'u_sched_[0-7]/g_port\[[01]\]\.u_intake\.(slot_word|accepted_last|in_use\[[0-8]\])'
      'u_sched_[0-7]/g_port\[[01]\]\.u_grant\.grant_valid'
    )
  fi
fi

# chains from the netlists; the shift self-test simulates a copy with one chain cut
simulated=$netlists
bench=scan_shift_tb
trace=(python3 $here/chains.py --top $top --clock $clock --header $out/chains.svh)
if [ $mode = capture ]; then
  bench=scan_capture_tb
  trace+=(--locations $out/locations.svh)
  for pattern in "${located[@]}"; do
    trace+=(--locate "$pattern")
  done
elif [ $expect = fail ]; then
  simulated=$out/cut.v
  trace+=(--cut $cut_chain $simulated)
fi
"${trace[@]}" $netlists | tee $out/chains.txt
[ ${PIPESTATUS[0]} -eq 0 ] || { echo "scan $mode: FAIL (chain trace)"; exit 1; }
if [ $mode = shift ] && [ $expect = fail ] && [ $level = top ] &&
   ! grep -q "^cut: chain $cut_chain opened at u_sched_[0-7]/" $out/chains.txt; then
  echo "scan shift self-test: FAIL (the cut lies in no partition copy)"
  exit 1
fi

# the kit models are for the regular threshold only; the others are renamed copies
for model in $platform/verilog/stdcell/asap7sc7p5t_*.v $platform/verilog/stdcell/empty.v; do
  cp $model $out/cells/
  for vt in L SL; do
    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" $model \
      > $out/cells/$(basename $model .v)_$vt.v
  done
done

{
  echo "+incdir+$out"
  echo $simulated | tr ' ' '\n'
  ls $out/cells/*.v
  echo $platform/verilog/fakeram_256x64.v
  echo $platform/verilog/fakeram7_256x32.v
  echo models/fakeregfile_32x46.v
  [ $level = top ] && echo $here/quadrant_pll_stub.v
  echo $here/$bench.sv
} > $out/files.f

# the capture self-test leaves scan_en high at the capture edge
plusargs=()
[ $mode = capture ] && [ $expect = fail ] && plusargs=(+hold_scan_en)
[ $buffer_limit -eq 1 ] && plusargs+=(+buffer_limit)

simulation_start=$(date +%s)
bash tools/simulate.sh $out/files.f $bench -nospecify --seed 1 "${plusargs[@]}" > $out/sim.log 2>&1
status=$?

# capture verdict
if [ $mode = capture ]; then
  grep -E "^(group|mismatch) |^SCAN CAPTURE" $out/sim.log
  grep -m 10 -E "^(ERROR|Error)|error:" $out/sim.log
  end=$(date +%s)
  echo "scan capture: simulator exit $status, simulation $(( end - simulation_start )) s, all $(( end - start )) s, log $out/sim.log"
  groups=$(( buffer_limit ? 13 : 7 ))
  compared=$(grep -cE "^group .*: [1-9][0-9]* bits compared, [0-9]+ mismatches$" $out/sim.log)
  verdict=$(sed -n 's/^SCAN CAPTURE \(PASS\|FAIL\): //p' $out/sim.log)
  if [ $expect = pass ]; then
    if [ $status -eq 0 ] && grep -q "^SCAN CAPTURE PASS" $out/sim.log && [ "$compared" -eq $groups ]; then
      echo "scan capture: PASS ($verdict in $groups groups)"
      exit 0
    fi
    echo "scan capture: FAIL (${verdict:-no verdict, simulator exit $status}, $compared of $groups groups compared)"
    exit 1
  fi

  # the self-test passes only if the bench ran to its end, compared every group and found mismatches
  if [ $status -eq 0 ] && [ "$compared" -eq $groups ] &&
     grep -qE "^SCAN CAPTURE FAIL: [1-9][0-9]* of [0-9]+ bits mismatch$" $out/sim.log; then
    echo "scan capture self-test: PASS (scan_en held high at the capture edge, $verdict)"
    exit 0
  fi
  echo "scan capture self-test: FAIL (${verdict:-no verdict, simulator exit $status}, $compared of $groups groups compared)"
  exit 1
fi

grep -E "^chain [0-9]+: length|^SCAN SHIFT" $out/sim.log
grep -m 10 -E "^(ERROR|Error)|error:" $out/sim.log
end=$(date +%s)
echo "scan shift: simulator exit $status, simulation $(( end - simulation_start )) s, all $(( end - start )) s, log $out/sim.log"

# a chain passes when every bit after its length arrived
short=$(sed -n 's/^chain \([0-9]*\): length [0-9]*, .*, \([0-9]*\) of \([0-9]*\) bits arrived$/\1 \2 \3/p' $out/sim.log |
  awk '$2 != $3 { printf "%s%s", sep, $1; sep = " " }')
summaries=$(grep -cE "^chain [0-9]+: length" $out/sim.log)
chains=$(grep -c "^chain [0-9]*: [0-9]* flops" $out/chains.txt)

passed=0
[ $status -eq 0 ] && grep -q "^SCAN SHIFT PASS" $out/sim.log && [ "$summaries" -eq "$chains" ] && [ -z "$short" ] && passed=1
if [ $expect = pass ]; then
  [ $passed -eq 1 ] && { echo "scan shift: PASS ($chains chains)"; exit 0; }
  echo "scan shift: FAIL${short:+ (chains $short)}"
  exit 1
fi

# the self-test passes only if the cut chain fails and every other one still shifts
if [ $passed -eq 0 ] && [ $status -ne 0 ] && [ "$summaries" -eq "$chains" ] && [ "$short" = "$cut_chain" ]; then
  echo "scan shift self-test: PASS (chain $cut_chain, cut, fails and the other $((chains - 1)) pass)"
  exit 0
fi
echo "scan shift self-test: FAIL (failing chains: ${short:-none}, expected $cut_chain alone)"
exit 1
