#!/bin/bash
# ============================================================================
# scan_shift.sh : scan shift simulation of a netlist, cells from Liberty
# ============================================================================

set -euo pipefail

netlist=$1
out=$2

if [ ! -f "$netlist" ]; then
  echo "scan_shift: netlist $netlist is missing"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out"

# Cell models
yosys -q -p "read_liberty -ignore_miss_func $SCAN_CELL_LIB; write_verilog -noattr $out/cells.v"

# Build
verilator --binary --timing -j "${SCAN_THREADS:-8}" -Wno-fatal -Wno-lint -Wno-style \
  +define+FUNCTIONAL --top-module scan_shift_tb --Mdir "$out/obj" \
  "$out/cells.v" scripts/gate_cells.v $SCAN_SRAM_MODELS "$netlist" scripts/scan_shift_tb.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

# Run
flops=$(grep -cE '^\s*sg13g2_sdf' "$netlist")
"$out/obj/Vscan_shift_tb" +flops="$flops" +verilator+seed+1 +verilator+rand+reset+2 +verilator+error+limit+20 2>&1 | tee "$out/scan_shift.log"
grep -q "scan_shift_tb: PASS" "$out/scan_shift.log"
