#!/bin/bash
# usage: tests/clock_arrivals/run.sh [--self-test] [--reference DIR] [--layout DIR] [--out DIR]
set -u
cd "$(dirname "$0")/../.."
here=tests/clock_arrivals
expect=pass
reference_folder=build/input_scheduler
layout_folder=build/eco1/input_scheduler
out=build/clock_arrivals
usage() {
  echo "usage: $0 [--self-test] [--reference DIR] [--layout DIR] [--out DIR]"
  exit 2
}
while [ $# -gt 0 ]; do
  case $1 in
    --self-test) expect=fail ;;
    --reference) [ $# -ge 2 ] || usage; reference_folder=$2; shift ;;
    --layout) [ $# -ge 2 ] || usage; layout_folder=$2; shift ;;
    --out) [ $# -ge 2 ] || usage; out=$2; shift ;;
    *) usage ;;
  esac
  shift
done

fail() {
  echo "clock arrivals: FAIL ($1)"
  exit 1
}

# the router and the kit as the Makefile has them, on four threads
setting() {
  make -s --no-print-directory THREADS=4 --eval='print-%: ; @echo $($*)' print-$1
}
router=$(setting PNR)
sdc=$(setting PARTITION_SDC)
libs_ss="$(setting LIB_SLOW) $(setting MACRO_LIBS_SLOW)"
libs_tt="$(setting LIB_TYPICAL) $(setting MACRO_LIBS_TYPICAL)"
libs_ff="$(setting LIB_FAST) $(setting MACRO_LIBS_FAST)"
[ -n "$router" ] && [ -s "$sdc" ] || fail "no router command or constraints from the Makefile"

layouts="reference:$reference_folder/10_final.odb:$reference_folder/final.spef"
if [ $expect = pass ]; then
  layouts="$layouts layout:$layout_folder/13_final.odb:$layout_folder/final.spef"
else
  out=$out/self_test
fi
for entry in $layouts; do
  IFS=: read -r name database spef <<< "$entry"
  for file in $database $spef; do
    [ -s $file ] || fail "$file is missing"
  done
done
mkdir -p $out
rm -f $out/*.tsv $out/*.sdc $out/*.log $out/report*.txt

for entry in $layouts; do
  IFS=: read -r name database spef <<< "$entry"
  for corner in ss tt ff; do
    libs_name=libs_$corner
    libs=${!libs_name}
    for lib in $libs; do
      [ -s $lib ] || fail "$lib is missing"
    done
    figures=$out/${name}_$corner.tsv
    start=$SECONDS
    ARRIVAL_LIBS="$libs" ARRIVAL_DB=$database ARRIVAL_SPEF=$spef ARRIVAL_SDC=$sdc ARRIVAL_CORNER=$corner \
      ARRIVAL_OUT=$figures SIGNOFF_MODE=func timeout 900 $router $here/arrivals.tcl > $out/${name}_$corner.log 2>&1
    if [ $? -ne 0 ] || ! grep -q '^arrivals written' $out/${name}_$corner.log; then
      grep -E '^Error' $out/${name}_$corner.log | head -5
      rm -f $figures
      fail "the $name session at ${corner^^} stopped, see $out/${name}_$corner.log"
    fi
    echo "$name ${corner^^}: $(grep '^arrivals written' $out/${name}_$corner.log), $((SECONDS - start)) s"
  done
done

if [ $expect = pass ]; then
  python3 $here/compare.py --report $out/report.txt \
    $(for corner in ss tt ff; do echo --pair $out/reference_$corner.tsv $out/layout_$corner.tsv; done)
  exit $?
fi

# self-test: the reference against itself must pass, and fail once one register is 1 ps late at every corner
pairs=$(for corner in ss tt ff; do echo --pair $out/reference_$corner.tsv $out/reference_$corner.tsv; done)
python3 $here/compare.py --report $out/report_same.txt $pairs > /dev/null \
  || fail "the reference layout differs from itself, see $out/report_same.txt"
shifted='g_port[0].u_intake.request_ready$_DFF_P_/CLK'
python3 $here/compare.py --report $out/report.txt --shift "$shifted" 1.0 $pairs
status=$?
failed=$(grep -E '^(SS|TT|FF) +FAIL' $out/report.txt)
if [ $status -ne 0 ] && [ -n "$failed" ] && ! printf '%s\n' "$failed" | grep -q -v -F "$shifted" \
  && [ "$(printf '%s\n' "$failed" | grep -c '^.. .*-> .* ps (+1.00)')" -eq 3 ]; then
  echo "clock arrivals self-test: PASS (the shifted register is reported at SS, TT and FF, and nothing else)"
  exit 0
fi
echo "clock arrivals self-test: FAIL (the shifted register was not reported alone at every corner)"
exit 1
