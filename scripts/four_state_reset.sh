#!/bin/bash
# Four-state reset check of the plane: four_state_reset.sh OUT rtl|netlist [TOP_NETLIST TILE_NETLIST] [-- +plusargs]
# SOURCE_ROOT names another copy of the sources (rtl, tb, models, tests); default the project root.
set -euo pipefail

out=$1
level=$2
shift 2
: "${CHECK_SIM_LIST:?no simulator command}"
src=${SOURCE_ROOT:+$SOURCE_ROOT/}
mkdir -p "$out"
list=$out/$level.f
log=$out/$level.log

# File list
[ -f "${src}tests/bench.f" ] || { echo "reset: missing file ${src}tests/bench.f"; exit 1; }
grep -vE '^(tb/fabric|tb/latency|model)/' "${src}tests/bench.f" | sed -e "s|^+incdir+|+incdir+$src|" -e "/^+/!s|^|$src|" > "$list"
if [ "$level" = netlist ]; then
  top_netlist=$1
  tile_netlist=$2
  shift 2
  : "${CELL_MODELS:?no cell models}"
  for file in "$top_netlist" "$tile_netlist" $CELL_MODELS; do
    [ -f "$file" ] || { echo "reset: missing file $file"; exit 1; }
  done
  { echo "+incdir+${src}rtl"; echo "${src}rtl/fabric_pkg.sv"; echo "${src}tb/models/icg_model.sv"; echo "${src}models/icg_sizes.sv"
    echo "${src}models/fakeram_256x64.v"; echo "${src}models/fakeram7_64x21.v"
    for file in $CELL_MODELS "$top_netlist" "$tile_netlist"; do echo "$file"; done; } > "$list"
fi
echo "${src}tests/reset/reset_x_tb.sv" >> "$list"
[ "${1:-}" = -- ] && shift

status=0
$CHECK_SIM_LIST "$list" reset_x_tb "$log" "$@" || status=$?
grep -E '^(RESET|cycle )' "$log" || true
if [ $status -ne 0 ] || ! grep -q '^RESET PASS' "$log"; then
  echo "reset: $level run failed (exit $status), see $log"
  exit 1
fi
