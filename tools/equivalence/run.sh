#!/bin/bash
# usage: tools/equivalence/run.sh [--self-test] NETLIST.v|LAYOUT.def [TOP]
# only exit 0 passes: 1 is a difference, 2 no answer, 3 and above a refused input
set -u
self_test=0
if [ "$1" = --self-test ]; then
  self_test=1
  shift
fi
input=$(realpath "$1")
netlist=$input
top=${2:-input_scheduler}
cd "$(dirname "$0")/../.."
platform=$FLOW_HOME/platforms/asap7

# eqcheck refuses paths through links, and build is one
mkdir -p build/eqcheck
work=$(realpath build/eqcheck)/$top
rm -rf $work
mkdir -p $work/in

# cell libraries, macros last
liberty=""
for vt in RVT LVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    liberty="$liberty $(ls $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*)"
  done
done
for macro in fakeram_256x64 fakeram7_256x32 fakeregfile_32x46; do
  liberty="$liberty $platform/lib/NLDM/$macro.lib"
done

# a layout is written out as a netlist first
if [[ $netlist == *.def ]]; then
  LAYOUT=$netlist NETLIST=$work/layout.v openroad -no_splash -exit -threads 4 tests/scan_shift/write_netlist.tcl \
    > $work/write_netlist.log 2>&1 || { tail $work/write_netlist.log; exit 5; }
  netlist=$work/layout.v
fi

# reference from the rtl, scan outputs removed
rtl=$(python3 -c "import json; print(' '.join(json.load(open('designs/$top.json'))['files']))")
gatesyn ref --top $top $(printf -- '--lib %s ' $liberty) --remove-port scan_out \
  --findings $work/findings.txt -o $work/in/reference.v $rtl > $work/reference.log 2>&1 \
  || { tail $work/reference.log; exit 4; }
grep -E "^(x|z|undriven|full_case|parallel_case|latch|stop) " $work/findings.txt

# netlist copy, scan outputs turned into plain wires
python3 - $netlist $work/in/netlist.v <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [p.strip() for p in header.group(1).split(",") if p.strip() != "scan_out"]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(r"^(\s*)output\s*\[3:0\]\s*scan_out\s*;", r"\1wire [3:0] scan_out;", text, count=1, flags=re.M)
if count != 1:
    sys.exit("no scan_out port in " + sys.argv[1])
open(sys.argv[2], "w").write(text)
EOF
[ $? -eq 0 ] || exit 3

# self-test: one gate of the copy changed, which must be found
if [ $self_test -eq 1 ]; then
  cp $work/in/netlist.v $work/unchanged.v
  sed -i -f tests/cases/equivalence_wrong_gate.sed $work/in/netlist.v
  cmp -s $work/unchanged.v $work/in/netlist.v && { echo "self-test: the case changed nothing"; exit 5; }
fi

# hints from the synthesis stages, when they lie beside the netlist
stages=$(dirname $input)/synth/stages
if [ -d $stages ]; then
  cp -r $stages $work/in/stages
else
  mkdir $work/in/stages
fi

sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|$(echo $liberty | sed 's/ /, /g')|" tools/equivalence/job.yaml.in > $work/job.yaml

cd $work
start=$(date +%s)
eqcheck --config job.yaml > run.log 2>&1
status=$?
tail -15 run.log
echo "eqcheck: exit $status after $(( $(date +%s) - start )) s, folder $work"
if [ $self_test -eq 1 ]; then
  [ $status -eq 1 ] && { echo "eqcheck self-test: PASS (the changed gate is found)"; exit 0; }
  echo "eqcheck self-test: FAIL"
  exit 1
fi
exit $status
