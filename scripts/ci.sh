#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail

cd "$(dirname "$0")/.."
out=build/ci
rm -rf "$out"
mkdir -p "$out"
label=ci
source scripts/check_runner.sh

# Fail on a sign-off verdict other than the expected ones
verdict() {
  local log=$1
  shift
  signoff run "$@" > "$log.raw" 2>&1
  local status=$?
  cat "$log.raw"
  grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log.raw" && [ "$status" -eq 0 ]
}

# Start the flow through placement beside the functional checks
echo "ci: flow through placement started in the background"
flow_start=$(date +%s)
( make flow && make check-floorplan ) > "$out/flow.log" 2>&1 &
flow_pid=$!

# Start the ECO revisions beside them
# Each revision's patched copy runs its model and unit tests and its bench,
# and its resynthesized netlist gets the early sign-off checks. The results
# are collected at the end.
revisions() {
  local revision
  local status=0
  for revision in eco1 eco2; do
    echo "ci: $revision model and unit tests"
    make "$revision-test" || status=1
    echo "ci: $revision bench"
    make "$revision-bench" || status=1
    echo "ci: $revision synthesis and early checks"
    make "$revision-synth" && verdict "$out/${revision}_early" "signoff/fec_slice_$revision.toml" \
      --early "build/eco/fec_slice_$revision/synth.v" --out "build/signoff/ci_${revision}_early" || status=1
  done
  return "$status"
}
echo "ci: ECO revisions started in the background"
revisions_start=$(date +%s)
revisions > "$out/revisions.log" 2>&1 &
revisions_pid=$!

# Model and test frames
check model python3 model/test_model.py
check cases python3 model/gen_cases.py --check

# Unit tests
check unit_arith bash tests/unit/run_arith.sh
check unit_ring bash tests/unit/run_ring.sh
check unit_core bash tests/unit/run_core.sh
check unit_lanes env LANES_DECODERS="2 3 8" bash tests/unit/run_lanes.sh
check unit_eco_violations python3 tests/unit/test_eco_violations.py
check unit_eco_deck "${PYTHON_EXE:-python3}" tests/unit/test_eco_deck.py

# Four-state reset check
check reset_xcheck bash scripts/reset_xcheck.sh

# Lock, design description, bench, coverage and mutants
check function verdict "$out/function" signoff/fec_slice.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

# Flow through placement and the floorplan targets
if wait "$flow_pid"; then
  passed=$((passed + 1))
  echo "ci: flow and floorplan checks passed in $(( $(date +%s) - flow_start )) s"
  grep -E '^(synth|floorplan|pdn|scan|place):|^check_floorplan' "$out/flow.log" | sed 's/^/    /'
else
  failed=$((failed + 1))
  echo "ci: flow FAILED, last lines of $out/flow.log:"
  tail -n 40 "$out/flow.log" | sed 's/^/    /'
fi

# ECO revisions
if wait "$revisions_pid"; then
  passed=$((passed + 1))
  echo "ci: ECO revisions passed in $(( $(date +%s) - revisions_start )) s"
  grep -E '^(SIGNOFF|ci:)' "$out/revisions.log" | sed 's/^/    /'
else
  failed=$((failed + 1))
  echo "ci: ECO revisions FAILED, last lines of $out/revisions.log:"
  tail -n 40 "$out/revisions.log" | sed 's/^/    /'
fi

# Shift through every scan chain of the placed netlist
check scan_flush bash scripts/scan_flush.sh build/fec_slice/5_place.odb

# Constraints and taps on the placed database
check early verdict "$out/early" signoff/fec_slice.toml --early build/fec_slice/5_place.odb --out build/signoff/ci_early

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
