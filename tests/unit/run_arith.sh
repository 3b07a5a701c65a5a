#!/bin/bash
# Arithmetic unit test

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${ARITH_BUILD:-$root/build/unit/arith}
simulator=${SIMULATOR:-verilator}
sources="$root/rtl/syndrome_tree.v $root/rtl/ebch_decoder.v $root/rtl/soft_select.v $root/tests/unit/arith_tb.v"

mkdir -p "$build"

# Write the vectors
echo "arith: writing vectors into $build/vectors"
if ! python3 "$root/tests/unit/arith_vectors.py" "$build/vectors"; then
  echo "arith: FAIL (vector generator)"
  exit 1
fi

# Build the testbench
echo "arith: building with $simulator"
case $simulator in
  verilator)
    verilator --binary -j 4 --top-module arith_tb -Mdir "$build/verilator" -o arith_tb $sources > "$build/build.log" 2>&1
    built=$?
    command="$build/verilator/arith_tb"
    ;;
  icarus)
    iverilog -g2012 -s arith_tb -o "$build/arith_tb.vvp" $sources > "$build/build.log" 2>&1
    built=$?
    command="vvp -n $build/arith_tb.vvp"
    ;;
  *)
    echo "arith: FAIL (unknown simulator $simulator)"
    exit 1
    ;;
esac
if [ $built -ne 0 ]; then
  cat "$build/build.log"
  echo "arith: FAIL (build)"
  exit 1
fi

# Run and read the summary line
$command +decoder="$build/vectors/decoder.txt" +tree="$build/vectors/tree.txt" +select="$build/vectors/select.txt" \
  2>&1 | tee "$build/run.log"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ] || ! grep -q "^arith: [1-9][0-9]* passed, 0 failed$" "$build/run.log"; then
  echo "arith: FAIL (exit status $status)"
  exit 1
fi
echo "arith: PASS"
