#!/bin/bash
# usage: tests/flat_timing/run.sh [--self-test] [--top-def LAYOUT.def] [--partition DIR] [--top DIR] [--out DIR]
#          [--partition-sdc FILE] [--top-sdc FILE] [--scan-en-timed] [--runs "MODE_CORNER ..."]
# --scan-en-timed: the constraints time scan_en in shift mode (revision B0), and a scan-flop select pin or a clock
# gate's test input that shift leaves untimed is a miss
set -u
cd "$(dirname "$0")/../.."
here=tests/flat_timing
out=build/flat_timing
expect=pass
bad_case=""
top_def=""
partition_folder=build/input_scheduler
top_folder=build/pigfish_arb
partition_sdc=constraints/input_scheduler.sdc
top_sdc=constraints/pigfish_arb.sdc
export FLAT_SCAN_EN=held
only_runs=""
while [ $# -gt 0 ]; do
  case $1 in
    --self-test) expect=fail; bad_case=tests/cases/flat_timing_budget_cut.tcl ;;
    --top-def) top_def=$2; shift ;;
    --partition) partition_folder=$2; shift ;;
    --top) top_folder=$2; shift ;;
    --out) out=$2; shift ;;
    --partition-sdc) partition_sdc=$2; shift ;;
    --top-sdc) top_sdc=$2; shift ;;
    --scan-en-timed) FLAT_SCAN_EN=timed ;;
    --runs) only_runs=$2; shift ;;
    *) echo "usage: $0 [--self-test] [--top-def LAYOUT.def] [--partition DIR] [--top DIR] [--out DIR]" \
         "[--partition-sdc FILE] [--top-sdc FILE] [--scan-en-timed] [--runs \"MODE_CORNER ...\"]"; exit 2 ;;
  esac
  shift
done

# kit and level settings as the Makefile has them
setting() {
  make -s --no-print-directory --eval='print-%: ; @echo $($*)' print-$1
}
export TOP=pigfish_arb PARTITION=input_scheduler
export TOP_SDC=$top_sdc PARTITION_SDC=$partition_sdc
export PLATFORM_DIR=$(setting PLATFORM_DIR) TECH_LEF=$(setting TECH_LEF) SC_LEFS="$(setting SC_LEFS)"
lib_slow=$(setting LIB_SLOW)
lib_fast=$(setting LIB_FAST)
memory_libs=$(setting MACRO_LIBS)
pll_views=$(setting PLL_VIEWS)
pll_lef=$(printf '%s\n' $pll_views | grep '\.lef$')
pll_slow=$(printf '%s\n' $pll_views | grep '_ss\.lib$')
pll_fast=$(printf '%s\n' $pll_views | grep '_ff\.lib$')

fail() {
  echo "flat timing: FAIL ($1)"
  exit 1
}

# one session for each mode and corner; the self-test runs one, with a budget cut, in a folder of its own
runs="func_slow func_fast shift_slow shift_fast capture_slow capture_fast"
results=$out
if [ -n "$only_runs" ]; then
  runs=$only_runs
fi
if [ $expect = fail ]; then
  runs="func_slow"
  results=$out/self_test
fi
mkdir -p $results
rm -rf $results/*_slow $results/*_fast $results/report.txt

for file in $TOP_SDC $PARTITION_SDC; do
  [ -s $file ] || fail "$file is missing"
done

# partition: one netlist and one set of parasitics for every copy; the kit has one extraction rule set, so
# the same SPEF serves both corners
for file in $partition_folder/final.v $partition_folder/final.spef; do
  [ -s $file ] || fail "$file is missing"
done

# top: its final netlist and parasitics, or, before it has them, a layout given by hand whose wires are
# extracted here (or estimated, if it is not routed yet)
if [ -n "$top_def" ]; then
  [ -s "$top_def" ] || fail "$top_def is missing"
  mkdir -p $results/top
  TOP_DEF=$top_def OUT=$results/top TOP_MACRO_LEFS="$pll_lef $(setting PARTITION_LEF)" \
    TOP_MACRO_LIBS="$pll_slow $(setting PARTITION_LIB)" LIB_SLOW="$lib_slow" \
    openroad -no_splash -exit -threads 4 $here/top_from_def.tcl > $results/top/top_from_def.log 2>&1 \
    || { tail -20 $results/top/top_from_def.log; fail "the top layout could not be read"; }
  top_netlist=$results/top/top_from_def.v
  top_spef=$results/top/top_from_def.spef
  source_text="top from $top_def ($(grep '^parasitics:' $results/top/top_from_def.log)), not its final files"
else
  top_netlist=$top_folder/final.v
  top_spef=$top_folder/final.spef
  source_text="top from $top_netlist and $top_spef"
  for file in $top_netlist $top_spef; do
    [ -s $file ] || fail "$file is missing; before the top is finished, give --top-def with its latest layout"
  done
fi
source_text="$source_text; $PARTITION from $partition_folder/final.v and final.spef; constraints $TOP_SDC and $PARTITION_SDC"

# copies, so that a level rebuilt meanwhile does not mix into the sessions; physical cells have no timing view
# and would link as black boxes
physical='^\s*(FILLER|DECAP|TAPCELL)\w* \S+ \(\);$'
grep -v -E "$physical" $top_netlist > $results/top.v
grep -v -E "$physical" $partition_folder/final.v > $results/partition.v
cp $top_spef $results/top.spef
cp $partition_folder/final.spef $results/partition.spef
export TOP_NETLIST=$results/top.v PARTITION_NETLIST=$results/partition.v TOP_SPEF=$results/top.spef
export PARTITION_SPEF=$results/partition.spef

# a clock gate held open by scan_en passes no rising edge in the timer, because the condition of its falling-only
# arc turns off its default arc; copies of the kit's views without that condition let shift time its registers
mend() {
  local lib
  mkdir -p $results/liberty
  for lib in "$@"; do
    if [[ $lib == *.lib ]] && grep -q '^ *cell (ICG' $lib; then
      perl -0pe 's/(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$1/g' $lib \
        > $results/liberty/$(basename $lib)
      echo $results/liberty/$(basename $lib)
    else
      echo $lib
    fi
  done
}
lib_slow=$(mend $lib_slow)
lib_fast=$(mend $lib_fast)

export FLAT_CASE=$bad_case
for run in $runs; do
  mode=${run%_*}
  corner=${run#*_}
  folder=$results/$run
  mkdir -p $folder
  if [ $corner = slow ]; then
    libs="$lib_slow $memory_libs $pll_slow"
  else
    libs="$lib_fast $memory_libs $pll_fast"
  fi
  start=$SECONDS
  export FLAT_MODE=$mode FLAT_OUT=$folder FLAT_LIBS="$libs" SIGNOFF_MODE=$mode
  sta -no_splash -exit -threads 4 $here/budgets.tcl > $folder/budgets.log 2>&1 \
    || { tail -5 $folder/budgets.log; echo "$run: the partition's budgets could not be read"; continue; }
  sta -no_splash -exit -threads 4 $here/flat_timing.tcl > $folder/flat.log 2>&1 \
    || { grep -E "^Error" $folder/flat.log | head -5; echo "$run: the flat session stopped"; continue; }
  if grep -q "Creating black box" $folder/flat.log; then
    grep "Creating black box" $folder/flat.log | head -5
    rm -f $folder/summary.txt
    echo "$run: cells without a timing view"
    continue
  fi
  echo "$run: $((SECONDS - start)) s"
done

tclsh $here/report.tcl $results "$source_text" $runs
status=$?
if [ $expect = pass ]; then
  exit $status
fi

# the cut budget must show as the miss, not just any miss
if [ $status -ne 0 ] && grep -q "weight_output pins use more than 100 ps" $results/report.txt; then
  echo "flat timing self-test: PASS (the cut budget is reported)"
  exit 0
fi
echo "flat timing self-test: FAIL (the cut budget was not reported)"
exit 1
