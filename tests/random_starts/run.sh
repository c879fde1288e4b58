#!/bin/bash
# usage: tests/random_starts/run.sh [--self-test] [--design-dir DIR | --partition-design JSON --top-design JSON]
#          [--out DIR] [NETLIST.v|FOLDER]
set -u
expect=pass
partition_design=designs/input_scheduler.json
top_design=designs/pigfish_arb.json
out=build/random_starts
usage() {
  echo "usage: $0 [--self-test] [--design-dir DIR | --partition-design JSON --top-design JSON] [--out DIR] [NETLIST.v|FOLDER]"
  exit 1
}

# paths given here are taken from the caller's folder, as the netlist is
arguments=()
while [ $# -gt 0 ]; do
  case $1 in
    --self-test) expect=fail ;;
    --design-dir) [ $# -ge 2 ] || usage
      partition_design=$(realpath -m -s "$2/input_scheduler.json")
      top_design=$(realpath -m -s "$2/pigfish_arb.json")
      shift ;;
    --partition-design) [ $# -ge 2 ] || usage; partition_design=$(realpath -m -s "$2"); shift ;;
    --top-design) [ $# -ge 2 ] || usage; top_design=$(realpath -m -s "$2"); shift ;;
    --out) [ $# -ge 2 ] || usage; out=$(realpath -m -s "$2"); shift ;;
    -*) usage ;;
    *) arguments+=("$1") ;;
  esac
  shift
done
[ ${#arguments[@]} -le 1 ] || usage
set -- "${arguments[@]}"

# a folder stands for its final netlist
netlist=${1:-}
[ -d "$netlist" ] && netlist=$netlist/final.v
[ -n "$netlist" ] && netlist=$(realpath -m "$netlist")

cd "$(dirname "$0")/../.."
netlist=${netlist:-$PWD/build/pigfish_arb/final.v}
[ $expect = fail ] && out=$out/self-test
kit=${FLOW_HOME:-}/platforms/asap7/verilog
jobs=4
limit=600
start=$(date +%s)

verdict() {
  echo "random starts: $(( $(date +%s) - start )) s in all"
  echo "RANDOM STARTS $1 ($2)"
  [[ $1 == *PASS ]]
  exit
}

give_up() {
  echo "random starts: $1"
  [ $expect = fail ] && verdict "SELF-TEST FAIL" "$1"
  verdict FAIL "$1"
}

[[ $netlist == *.v && -f $netlist ]] || give_up "no netlist $netlist"
[ -d $kit/stdcell ] || give_up "no ASAP7 cell models in $kit"
echo "random starts: netlist $netlist"
mkdir -p $out
find $out -mindepth 1 -maxdepth 1 ! -name self-test -exec rm -rf {} +
mkdir -p $out/cells $out/models $out/runs

# kit cell models, and renamed copies for the two thresholds that the kit has no models for
for model in $kit/stdcell/asap7sc7p5t_*.v $kit/stdcell/empty.v; do
  cp $model $out/cells/
  for vt in L SL; do
    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" $model \
      > $out/cells/$(basename $model .v)_$vt.v
  done
done

# kit memories, with the OR on write corrected to a plain write
for ram in fakeram_256x64 fakeram7_256x32; do
  sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $kit/$ram.v > $out/models/$ram.v
  grep -q 'mem\[addr_in\] <= wd_in;' $out/models/$ram.v || give_up "cannot correct $ram"
done

# partition rtl, bench files and bench runs
echo "random starts: partition rtl from $partition_design, bench from $top_design"
python3 - $out $partition_design $top_design <<'END' || give_up "cannot read the design files"
import json
import sys

out = sys.argv[1]
partition = json.load(open(sys.argv[2]))
top = json.load(open(sys.argv[3]))
for name, lines in (("partition.f", partition["files"]), ("bench.f", top["bench"]["files"]),
                    ("plusargs.txt", top["bench"]["plusargs"]), ("bench_top.txt", [top["bench"]["top"]])):
    with open(f"{out}/{name}", "w") as file:
        file.write("\n".join(lines) + "\n")
END

for file in $(cat $out/partition.f $out/bench.f); do
  [ -s $file ] || give_up "no $file, listed in the design files"
done

# the PLL model beside the package that the bench reads, so that a grade's bench gets the grade's model
pll_package=$(grep -E '(^|/)quadrant_pll_pkg\.sv$' $out/bench.f)
[ "$(printf '%s\n' "$pll_package" | grep -c .)" -eq 1 ] || give_up "the bench does not list quadrant_pll_pkg.sv once"
pll_model=$(dirname $pll_package)/quadrant_pll_model.sv
regfile=$(dirname $pll_package)/fakeregfile_32x46.v
[ -s $regfile ] || regfile=models/fakeregfile_32x46.v
[ -s $pll_model ] || give_up "no $pll_model"
echo "random starts: PLL model $pll_model"

# self-test: copies of the partition units with their old assertion guard. The case patch names the released
# files, and is applied to the copies that the partition's design file lists
if [ $expect = fail ]; then
  case_patch=tests/cases/random_starts_early_arming.patch
  for target in $(sed -n 's/^+++ \([^ \t]*\).*/\1/p' $case_patch); do
    listed=$(grep -x -E "(.*/)?$target" $out/partition.f)
    [ "$(printf '%s\n' "$listed" | grep -c .)" -eq 1 ] || give_up "the partition does not list $target once"
    mkdir -p $out/case/$(dirname $target)
    cp $listed $out/case/$target
    sed -i "s|^$listed\$|$out/case/$target|" $out/partition.f
  done
  patch -s -p0 -d $out/case < $case_patch || give_up "the case patch does not apply"
fi

{
  grep _pkg $out/bench.f
  echo $netlist
  cat $out/partition.f
  echo $pll_model
  echo $regfile
  echo $out/models/fakeram_256x64.v
  echo $out/models/fakeram7_256x32.v
  ls $out/cells/*.v
  grep -v _pkg $out/bench.f
} > $out/files.f

# one build for every run
build_start=$(date +%s)
bash tools/verilate.sh build $out/obj $(cat $out/bench_top.txt) $jobs $out/files.f > $out/build.log 2>&1
status=$?
echo "random starts: build exit $status, $(( $(date +%s) - build_start )) s, log $out/build.log"
if [ $status -ne 0 ] || [ ! -x $out/obj/bench ]; then
  grep -m 10 -E "%Error|error:" $out/build.log
  give_up "the bench does not build"
fi

# one run and its verdict
run() {
  local name=$1 reset=$2 plusargs=$3 label=$4
  local log=$out/runs/$name.log
  local run_start=$(date +%s)
  (
    ulimit -c 0
    exec timeout -k 10 $limit $out/obj/bench $reset $plusargs +period_ns=6.4
  ) > $log 2>&1
  local status=$?
  local seconds=$(( $(date +%s) - run_start ))
  local assertion=$(sed -n -E 's/.*Assertion failed in ([^ ]*):.*/\1/p' $log | head -n 1)
  local error=$(grep -m 1 -E '%Error|%Fatal|^ERROR ' $log)
  # the simulator's own report lines begin with "- " and follow the bench's last line
  local last=$(grep -v -e '^- ' -e '^\s*$' $log | tail -n 1)
  local result=PASS
  if [ $status -eq 124 ] || [ $status -eq 137 ]; then
    result="FAIL (time-out after $limit s)"
  elif [ -n "$assertion" ]; then
    result="FAIL (assertion ${assertion#*.dut.})"
  elif [ -n "$error" ]; then
    result="FAIL (${error:0:120})"
  elif [ $status -gt 128 ]; then
    result="FAIL (crash, signal $(( status - 128 )))"
  elif [ $status -ne 0 ]; then
    result="FAIL (exit $status)"
  elif [ "$last" != "BENCH PASS" ]; then
    result="FAIL (last line: ${last:0:100})"
  fi
  echo "$result" > $out/runs/$name.result
  printf 'random starts: %-22s %-7s %4d s  %s\n' "$plusargs" "$label" $seconds "$result"
}

# every bench run from seeds 1 to 5 and from all ones, four at a time
runs_start=$(date +%s)
while read -r plusargs; do
  name=$(echo "$plusargs" | sed -e 's/^+test=//' -e 's/ +/_/g' -e 's/=//g')
  for seed in 1 2 3 4 5 ones; do
    while [ $(jobs -rp | wc -l) -ge $jobs ]; do
      wait -n
    done
    initial=$(bash tools/verilate.sh start $seed)
    if [ $seed = ones ]; then
      run $name.ones "$initial" "$plusargs" ones &
    else
      run $name.seed$seed "$initial" "$plusargs" "seed $seed" &
    fi
  done
done < $out/plusargs.txt
wait
echo "random starts: runs $(( $(date +%s) - runs_start )) s, logs in $out/runs"

total=$(ls $out/runs/*.result | wc -l)
failed=$(grep -L '^PASS' $out/runs/*.result | wc -l)
expected=$(( $(grep -c . $out/plusargs.txt) * 6 ))
[ $total -eq $expected ] || give_up "$total results for $expected runs"
if [ $expect = pass ]; then
  [ $failed -eq 0 ] && verdict PASS "$total of $total runs passed"
  verdict FAIL "$failed of $total runs failed"
fi

# the self-test passes only if an assertion of the old guard fires from a random start
echo "random starts: the check on the old guard: $([ $failed -eq 0 ] && echo PASS || echo FAIL), $failed of $total runs failed"
seeds=""
for seed in 1 2 3 4 5; do
  grep -q '^FAIL (assertion ' $out/runs/*.seed$seed.result && seeds="$seeds $seed"
done
[ -n "$seeds" ] && verdict "SELF-TEST PASS" "the old guard fires an assertion from seeds$seeds"
verdict "SELF-TEST FAIL" "the old guard passes from seeds 1 to 5"
