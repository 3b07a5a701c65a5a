#!/usr/bin/env bash
# Core smoke test on the full fec_slice top
set -euo pipefail

repo="$(cd "$(dirname "$0")/../.." && pwd)"
build="${CORE_BUILD:-$repo/build/unit/core}"
kit_ram="${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog/fakeram_256x128.v"
mkdir -p "$build"

# Copy the macro model with a plain overwrite, because the kit model ORs new data into the old word
# Drop its specify block too, which holds only zero-delay placeholders.
echo "run_core: macro model from $kit_ram"
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    -e '/^ *specify/,/^ *endspecify/d' "$kit_ram" > "$build/fakeram_256x128.v"
if ! grep -q 'mem\[addr_in\] <= wd_in;' "$build/fakeram_256x128.v"; then
  echo "run_core: FAIL the macro model write could not be patched"
  exit 1
fi

# Build with Verilator
echo "run_core: building in $build/obj_core"
verilator --binary --timing -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module core_smoke --Mdir "$build/obj_core" -o core_smoke \
  "$repo"/rtl/*.v "$repo/tests/unit/icg_model.v" "$build/fakeram_256x128.v" \
  "$repo/tests/unit/core_smoke.v" > "$build/build_core.log" 2>&1 || {
  tail -30 "$build/build_core.log"
  echo "run_core: FAIL build"
  exit 1
}

# Run and judge by the closing line
echo "run_core: simulating"
"$build/obj_core/core_smoke" +cases="$repo/tests/cases" | tee "$build/run_core.log"
summary="$(grep -E '^core_smoke: [0-9]+ passed, [0-9]+ failed$' "$build/run_core.log" | tail -1)"
if [ -z "$summary" ]; then
  echo "run_core: FAIL no summary line"
  exit 1
fi
if ! echo "$summary" | grep -q ' 0 failed$'; then
  exit 1
fi
echo "run_core: pass"
