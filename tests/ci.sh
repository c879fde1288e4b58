#!/bin/bash
# checks run on every landing: sources, bench and mutants at both levels, the benches of ECO 1 and of the 112G
# grade, the partition through placement with its floorplan check, equivalence of that netlist, and early
# sign-off of both levels, released, of the grade and of revision B0
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "== $name"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ok $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAILED $name ($((SECONDS - start)) s)"
    tail -25 "build/ci/$name.log"
  fi
}

# a check that must fail on its bad input
step_fails() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAILED $name (passed on a bad input)"
  else
    passed=$((passed + 1))
    echo "ok $name (failed on its bad input, as it must)"
  fi
}

# sources and bench
step function-partition signoff run signoff/input_scheduler.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-input_scheduler
step function-top signoff run signoff/pigfish_arb.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-pigfish_arb

# the patched copy of ECO 1 and its bench
step eco1-source make eco1-src
step function-partition-eco1 signoff run signoff/input_scheduler_eco1.toml --only lock,design,bench,coverage --out build/ci/signoff-input_scheduler_eco1

# the patched copy of the 112G grade and its bench at the top, where its settings bound is seen
step grade-source make 112g-src
step function-top-112g signoff run signoff/pigfish_arb_112g.toml --only lock,design,bench --out build/ci/signoff-pigfish_arb_112g

# partition through global placement, then its floorplan and scan targets
step place-partition make input_scheduler-place
step floorplan-partition make input_scheduler-check
step_fails floorplan-partition-bad make input_scheduler-check-bad

# equivalence of the placed netlist with the RTL
step equivalence-partition bash tools/equivalence/run.sh build/input_scheduler/6_placed.def
step equivalence-partition-bad bash tools/equivalence/run.sh --self-test build/input_scheduler/6_placed.def

# scan shift through every chain of the placed partition, and the four-state power-up of the top
step scan-shift-partition bash tests/scan_shift/run.sh build/input_scheduler/6_placed.def input_scheduler
step four-state-top bash tests/four_state/run.sh

# constraints and taps before routing
step early-partition signoff run signoff/input_scheduler.toml --early build/input_scheduler/6_placed.def --out build/ci/early-input_scheduler
step synth-top make pigfish_arb-synth
step early-top signoff run signoff/pigfish_arb.toml --early build/pigfish_arb/1_synth.v --out build/ci/early-pigfish_arb

# the grade's partition through placement and its top's synthesis, and their constraints and taps
step place-partition-112g make 112g-partition-place
step early-partition-112g signoff run signoff/input_scheduler_112g.toml --early build/112g/input_scheduler/6_placed.def --out build/ci/early-input_scheduler_112g
step synth-top-112g make 112g-top-synth
step early-top-112g signoff run signoff/pigfish_arb_112g.toml --early build/112g/pigfish_arb/1_synth.v --out build/ci/early-pigfish_arb_112g

# revision B0's partition through placement and its top's synthesis, and their constraints and taps, scan_en
# free in shift
step b0-source make b0-src
# the bench's PLL control tests on B0's sources, and on a copy without the fix, where each must fail
step pll-control bash tests/pll_control/run.sh
step pll-control-unfixed bash tests/pll_control/run.sh --self-test --out build/pll_control_unfixed
step place-partition-b0 make b0-partition-place
step early-partition-b0 signoff run signoff/input_scheduler_b0.toml --early build/b0/input_scheduler/6_placed.def --out build/ci/early-input_scheduler_b0
step synth-top-b0 make b0-top-synth
step early-top-b0 signoff run signoff/pigfish_arb_b0.toml --early build/b0/pigfish_arb/1_synth.v --out build/ci/early-pigfish_arb_b0

# the compact derivative's partition through placement in its own outline and its top's synthesis, and their
# constraints and taps
step compact-source make compact-src
step place-partition-compact make compact-partition-place
step early-partition-compact signoff run signoff/input_scheduler_compact.toml --early build/compact/input_scheduler/6_placed.def --out build/ci/early-input_scheduler_compact
step synth-top-compact make compact-top-synth
step early-top-compact signoff run signoff/pigfish_arb_compact.toml --early build/compact/pigfish_arb/1_synth.v --out build/ci/early-pigfish_arb_compact

echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
