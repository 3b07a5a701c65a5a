#!/usr/bin/env bash
# Scan flush through every chain
# Usage: scripts/scan_flush.sh [DB [CHAIN_LIST]]
set -uo pipefail

db=$(realpath -m "${1:-$(dirname "$0")/../build/fec_slice/5_place.odb}")
chain_list=$(realpath -m "${2:-$(dirname "$db")/reports/scan_chains.txt}")
cd "$(dirname "$0")/.."
out=${SCAN_FLUSH_BUILD:-build/checks/scan_flush}
corner=SS
start=$(date +%s)

# Stop with a failed summary
give_up() {
  echo "scan_flush: FAIL $1"
  echo "scan_flush: 0 passed, 1 failed"
  exit 1
}

[ -n "${FLOW_HOME:-}" ] || give_up "FLOW_HOME must name the OpenROAD flow scripts"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

for file in "$db" "$chain_list"; do
  [ -f "$file" ] || give_up "$file not found"
done
rm -rf "$out"
mkdir -p "$out/liberty"
echo "scan_flush: database $db"
echo "scan_flush: chain list $chain_list"

# Write the netlist without supplies
# Masters without signal pins (taps) are listed so that they get empty stubs.
echo "scan_flush: writing the netlist"
cat > "$out/netlist.tcl" <<'EOF'
read_db $::env(SCAN_FLUSH_DB)
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    dict set physical [$master getName] 1
  }
}
set listing [open $::env(SCAN_FLUSH_OUT)/physical_cells.txt w]
puts $listing [join [dict keys $physical] "\n"]
close $listing
write_verilog $::env(SCAN_FLUSH_OUT)/netlist.v
EOF
SCAN_FLUSH_DB=$db SCAN_FLUSH_OUT=$out openroad -no_init -threads 4 -exit "$out/netlist.tcl" \
  > "$out/netlist.log" 2>&1 || give_up "openroad could not write the netlist, see $out/netlist.log"
[ -s "$out/netlist.v" ] || give_up "no netlist written, see $out/netlist.log"

# Model the cells from the Liberty files of the Vts in use
# The ICG cells have no function that read_liberty takes, so they are left
# out here and modelled in the testbench.
vts=$(grep -oE '^ *[A-Za-z0-9_]+_ASAP7_75t_(L|SL|R) ' "$out/netlist.v" | sed -E 's/.*_ASAP7_75t_([A-Z]+) $/\1/' | sort -u)
[ -n "$vts" ] || give_up "no ASAP7 cells found in the netlist"
liberty_script=""
for vt in $vts; do
  case $vt in
    L) flavour=LVT ;;
    SL) flavour=SLVT ;;
    R) flavour=RVT ;;
  esac
  for group in AO INVBUF OA SIMPLE SEQ; do
    source_lib=$(ls "$lib_dir"/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib* 2>/dev/null | head -n 1)
    [ -n "$source_lib" ] || give_up "no $group $flavour Liberty file in $lib_dir"
    copy="$out/liberty/$(basename "${source_lib%.gz}")"
    case $source_lib in
      *.gz) gunzip -c "$source_lib" > "$copy" ;;
      *) cp "$source_lib" "$copy" ;;
    esac
    liberty_script="$liberty_script read_liberty -ignore_miss_func $copy;"
  done
done
echo "scan_flush: cell models for Vt $(echo $vts) from the $corner Liberty files"

# Rewrite the scan flops' next state as a mux
# Liberty gives it as a sum of products with a redundant term, which keeps
# the functional logic alive under scan_en = 1. As a mux it folds away, and
# the simulation builds in a quarter of the time.
yosys -q -l "$out/cells.log" -p "$liberty_script proc; abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX SDFH*;
  opt_clean; write_verilog -noattr $out/cells.v" > /dev/null 2>&1 ||
  give_up "yosys could not model the cells, see $out/cells.log"

# Trace the chains and write the stimulus
python3 scripts/scan_flush.py prepare --chains "$chain_list" --netlist "$out/netlist.v" \
  --physical "$out/physical_cells.txt" --stubs "$out/stubs.v" --stimulus "$out/stimulus.hex" \
  --state "$out/state.json"
prepared=$?

# Build and run the shift simulation
if [ "$prepared" -eq 0 ]; then
  cycles=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["cycles"])' "$out/state.json")
  echo "scan_flush: building the simulation, log in $out/verilator.log"
  if verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       --top-module scan_flush_tb --Mdir "$out/obj" -o scan_flush_tb \
       scripts/scan_flush_tb.v "$out/stubs.v" "$out/cells.v" "$out/netlist.v" > "$out/verilator.log" 2>&1; then
    echo "scan_flush: simulating"
    "$out/obj/scan_flush_tb" +stimulus="$out/stimulus.hex" +observed="$out/observed.hex" +cycles="$cycles" 2>&1 |
      tee "$out/simulation.log"
  else
    tail -n 20 "$out/verilator.log"
    echo "scan_flush: FAIL the simulation did not build"
  fi
fi

# Judge every chain
echo "scan_flush: judging after $(( $(date +%s) - start )) s"
python3 scripts/scan_flush.py judge --state "$out/state.json" --observed "$out/observed.hex"
