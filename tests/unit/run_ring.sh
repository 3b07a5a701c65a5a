#!/usr/bin/env bash
# Register ring unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${RING_BUILD:-$root/build/unit/ring}
seed=${SEED:-1}
rtl="$root/rtl/sync_cell.v $root/rtl/reset_ready.v $root/rtl/ring_node.v $root/rtl/ring_cdc.v"
bench="$root/tests/unit/ring_tb.v"
mkdir -p "$build"
status=0

# Show progress lines as they come, with at most 30 failures
show_progress() {
  awk '/^ring: FAIL/ { if (++fails > 30) next } /^ring: |FATAL|%Error|%Fatal/ { print; fflush() }'
}

# Check one simulation log for its summary line
check_log() {
  local log=$1
  local code=$2
  local summary
  summary=$(grep -E '^ring: [0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 || true)
  if [ "$code" -ne 0 ] || [ -z "$summary" ] || ! echo "$summary" | grep -q ', 0 failed$'; then
    echo "run_ring: FAIL $log (exit $code): ${summary:-no summary line}"
    status=1
  else
    echo "run_ring: pass $log: $summary"
  fi
}

# Lint the ring RTL
for top in reset_ready ring_node ring_cdc; do
  echo "run_ring: lint $top"
  verilator --lint-only -Wall --quiet --top-module "$top" $rtl
done

# Run under Icarus, four-state
echo "run_ring: icarus, seed $seed"
iverilog -g2012 -o "$build/ring_tb.vvp" "$bench" $rtl
set +e
vvp -n "$build/ring_tb.vvp" "+seed=$seed" 2>&1 | tee "$build/icarus.log" | show_progress
code=${PIPESTATUS[0]}
set -e
check_log "$build/icarus.log" "$code"

# Run under Verilator, with random power-up values
echo "run_ring: verilator, seed $seed"
verilator --binary --timing -j 4 --top-module ring_tb --Mdir "$build/verilator" -o ring_tb \
  -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-ZERODLY "$bench" $rtl > "$build/verilator_build.log" 2>&1 || {
  echo "run_ring: FAIL verilator build, see $build/verilator_build.log"
  exit 1
}
set +e
"$build/verilator/ring_tb" "+seed=$seed" +verilator+rand+reset+2 "+verilator+seed+$seed" 2>&1 |
  tee "$build/verilator.log" | show_progress
code=${PIPESTATUS[0]}
set -e
check_log "$build/verilator.log" "$code"

exit $status
