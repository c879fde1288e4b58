#!/bin/bash
# usage: tests/view_check/run.sh [--self-test] [--corner ss|tt|ff] [--partition DIR] [--top DIR] [--out DIR]
#          [--partition-sdc FILE] [--top-sdc FILE]
set -u
cd "$(dirname "$0")/../.."
here=tests/view_check
tolerance=2.0
expect=pass
corner=ss
partition_folder=build/input_scheduler
top_folder=build/pigfish_arb
out_root=build/view_check
partition_sdc=constraints/input_scheduler.sdc
top_sdc=constraints/pigfish_arb.sdc
usage() {
  echo "usage: $0 [--self-test] [--corner ss|tt|ff] [--partition DIR] [--top DIR] [--out DIR]" \
    "[--partition-sdc FILE] [--top-sdc FILE]"
  exit 2
}
while [ $# -gt 0 ]; do
  case $1 in
    --self-test) expect=fail ;;
    --corner) [ $# -ge 2 ] || usage; corner=$2; shift ;;
    --partition) [ $# -ge 2 ] || usage; partition_folder=$2; shift ;;
    --top) [ $# -ge 2 ] || usage; top_folder=$2; shift ;;
    --out) [ $# -ge 2 ] || usage; out_root=$2; shift ;;
    --partition-sdc) [ $# -ge 2 ] || usage; partition_sdc=$2; shift ;;
    --top-sdc) [ $# -ge 2 ] || usage; top_sdc=$2; shift ;;
    *) usage ;;
  esac
  shift
done

# kit and level settings as the Makefile has them
setting() {
  make -s --no-print-directory --eval='print-%: ; @echo $($*)' print-$1
}
case $corner in
  ss) kit_libs=$(setting LIB_SLOW) ;;
  tt) kit_libs=$(setting LIB_TYPICAL) ;;
  ff) kit_libs=$(setting LIB_FAST) ;;
  *) usage ;;
esac
memory_libs=$(setting MACRO_LIBS)
pll_lib=$(printf '%s\n' $(setting PLL_VIEWS) | grep "_$corner\.lib$")
partition_view=$partition_folder/views/input_scheduler_$corner.lib
top_view=$top_folder/views/pigfish_arb_$corner.lib
out=$out_root/$corner

fail() {
  echo "view check: FAIL ($1)"
  exit 1
}

# the view session reads the constraints without a mode, so they take their own default
unset SIGNOFF_MODE

levels="input_scheduler pigfish_arb"
results=$out
if [ $expect = fail ]; then
  levels="input_scheduler"
  results=$out/self_test
fi
mkdir -p $results
rm -rf $results/input_scheduler $results/pigfish_arb $results/report.txt

# copies, so that a level rebuilt meanwhile does not mix into the sessions; physical cells have no timing view
# and would link as black boxes
physical='^\s*(FILLER|DECAP|TAPCELL)\w* \S+ \(\);$'
for level in $levels; do
  folder=$results/$level
  mkdir -p $folder
  built=$partition_folder
  sdc=$partition_sdc
  if [ $level = pigfish_arb ]; then
    built=$top_folder
    sdc=$top_sdc
  fi
  for file in $built/final.v $built/final.spef $sdc; do
    [ -s $file ] || fail "$file is missing"
  done
  echo "$level: $built with $sdc"
  grep -v -E "$physical" $built/final.v > $folder/routed.v
  cp $built/final.spef $folder/routed.spef
  grep -v '^set_driving_cell' $sdc > $folder/view.sdc
done

# the top's core clock starts at the PLL, which its view replaces by the internal pin core_clk; its view has
# no arc on the asynchronous inputs, and the views hold test_mode at 0, where scan_clk reaches no register
if [ -d $results/pigfish_arb ]; then
  sed 's#get_pins u_pll/clk_out#get_pins u_model/core_clk#' $results/pigfish_arb/view.sdc > $results/pigfish_arb/model.sdc
  { for port in $(setting TOP_ASYNC_INPUTS); do printf 'asynchronous\t%s\n' $port; done
    printf 'shift clock\tscan_clk\n'; } > $results/pigfish_arb/exempt.tsv
fi
for file in $partition_view $top_view $pll_lib; do
  [ -s $file ] || fail "$file is missing"
done
cp $partition_view $results/input_scheduler/view.lib
[ -d $results/pigfish_arb ] && cp $top_view $results/pigfish_arb/view.lib

# the self-test damages the copy of the partition's view
if [ $expect = fail ]; then
  python3 tests/cases/view_check_shifted_arc.py $results/input_scheduler/view.lib 'req_valid[1]' 20 \
    || fail "the view could not be damaged"
fi

status=0
for level in $levels; do
  folder=$results/$level
  if [ $level = input_scheduler ]; then
    libs="$kit_libs $memory_libs"
  else
    # the top's routed timing goes through the partition's view, as in the view session
    libs="$kit_libs $pll_lib $partition_view"
  fi
  start=$SECONDS
  model_sdc=$folder/view.sdc
  [ -s $folder/model.sdc ] && model_sdc=$folder/model.sdc
  VIEW_DESIGN=$level VIEW_OUT=$folder VIEW_MODEL_SDC=$model_sdc VIEW_LIBS="$libs" VIEW_MODEL=$folder/view.lib \
    VIEW_NETLIST=$folder/routed.v VIEW_SPEF=$folder/routed.spef VIEW_SDC=$folder/view.sdc \
    sta -no_splash -exit -threads 4 $here/compare.tcl > $folder/session.log 2>&1
  if [ $? -ne 0 ] || ! grep -q '^figures written' $folder/session.log; then
    grep -E '^Error' $folder/session.log | head -5
    echo "$level: the session stopped"
    rm -f $folder/figures.tsv
    status=1
  elif grep -q -i 'black box' $folder/session.log; then
    grep -i 'black box' $folder/session.log | head -5
    echo "$level: cells without a timing view"
    rm -f $folder/figures.tsv
    status=1
  fi
  echo "$level: $((SECONDS - start)) s"
done

python3 $here/report.py $results $tolerance ${corner^^} $levels
[ $? -eq 0 ] && [ $status -eq 0 ]
status=$?
if [ $expect = pass ]; then
  exit $status
fi

# the shifted arc must be reported, and no other port of the partition
failed=$(grep -E '^input_scheduler .* FAIL' $results/report.txt)
if [ $status -ne 0 ] && [ "$(printf '%s\n' "$failed" | grep -c .)" -eq 1 ] \
  && printf '%s\n' "$failed" | grep -q -F 'req_valid[1]'; then
  echo "view check self-test: PASS (the shifted arc of req_valid[1] is reported)"
  exit 0
fi
echo "view check self-test: FAIL (the shifted arc of req_valid[1] was not reported alone)"
exit 1
