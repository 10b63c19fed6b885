#!/bin/bash
# Four-state reset check of the plane: four_state_reset.sh OUT rtl|netlist [TOP_NETLIST TILE_NETLIST] [-- +plusargs]
set -euo pipefail

out=$1
level=$2
shift 2
: "${CHECK_SIM_LIST:?no simulator command}"
mkdir -p "$out"
list=$out/$level.f
log=$out/$level.log

# File list
grep -vE '^(tb/fabric|tb/latency|model)/' tests/bench.f > "$list"
if [ "$level" = netlist ]; then
  top_netlist=$1
  tile_netlist=$2
  shift 2
  : "${CELL_MODELS:?no cell models}"
  for file in "$top_netlist" "$tile_netlist" $CELL_MODELS; do
    [ -f "$file" ] || { echo "reset: missing file $file"; exit 1; }
  done
  { echo "+incdir+rtl"; echo rtl/fabric_pkg.sv; echo tb/models/icg_model.sv
    echo models/fakeram_256x64.v; echo models/fakeram7_64x21.v
    for file in $CELL_MODELS "$top_netlist" "$tile_netlist"; do echo "$file"; done; } > "$list"
fi
echo tests/reset/reset_x_tb.sv >> "$list"
[ "${1:-}" = -- ] && shift

status=0
$CHECK_SIM_LIST "$list" reset_x_tb "$log" "$@" || status=$?
grep -E '^(RESET|cycle )' "$log" || true
if [ $status -ne 0 ] || ! grep -q '^RESET PASS' "$log"; then
  echo "reset: $level run failed (exit $status), see $log"
  exit 1
fi
