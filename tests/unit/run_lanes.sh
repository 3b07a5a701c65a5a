#!/bin/sh
# Run the column lane testbench for several decoder counts
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${LANES_BUILD:-$root/build/unit/lanes}
decoder_counts=${LANES_DECODERS:-"2 3 4 5 6 7 8"}
mkdir -p "$build"

# Write the vectors
vectors=$build/vectors
if ! python3 "$here/lanes_vectors.py" --out "$vectors"; then
  echo "lanes: vector script failed"
  exit 1
fi

passed=0
failed=0
for count in $decoder_counts; do
  echo "lanes: building for COL_DECODERS=$count"
  object=$build/obj_n$count
  rm -rf "$object"

  # Compile with the kit cell model of the clock gate
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --top-module lanes_tb -GCOL_DECODERS="$count" --Mdir "$object" -o lanes_tb \
      "$here/lanes_tb.v" "$here/icg_model.v" \
      "$root/rtl/column_lanes.v" "$root/rtl/column_decoder_pool.v" \
      "$root/rtl/ebch_decoder.v" "$root/rtl/clock_gate.v" \
      > "$build/build_n$count.log" 2>&1; then
    echo "lanes: COL_DECODERS=$count build failed, see $build/build_n$count.log"
    failed=$((failed + 1))
    continue
  fi

  # Run and take the testbench's own summary
  "$object/lanes_tb" +rows="$vectors/lane_rows.hex" +results="$vectors/lane_results.hex" \
    > "$build/run_n$count.log" 2>&1
  status=$?
  grep '^lanes:' "$build/run_n$count.log"
  summary=$(grep -E '^lanes: [0-9]+ passed, [0-9]+ failed$' "$build/run_n$count.log" | tail -n 1)
  if [ -z "$summary" ]; then
    echo "lanes: COL_DECODERS=$count ended without a summary (status $status)"
    failed=$((failed + 1))
    continue
  fi
  run_passed=$(echo "$summary" | sed -E 's/^lanes: ([0-9]+) passed.*/\1/')
  run_failed=$(echo "$summary" | sed -E 's/.* ([0-9]+) failed$/\1/')
  if [ "$status" -ne 0 ] && [ "$run_failed" -eq 0 ]; then
    run_failed=1
  fi
  passed=$((passed + run_passed))
  failed=$((failed + run_failed))
done

echo "lanes: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
