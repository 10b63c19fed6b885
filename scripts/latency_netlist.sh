#!/bin/bash
# Latency bench on the layout netlists: latency_netlist.sh OUT TOP_NETLIST|rtl TILE_NETLIST [PACKAGE_EDIT]
# SOURCE_ROOT names another copy of the sources (rtl, tb, model, models, tests); default the project root.
set -euo pipefail

out=$1
top=$2
tile=$3
package_edit=${4:-}
: "${CHECK_SIM_LIST:?no simulator command}"
: "${CELL_MODELS:?no cell models}"
src=${SOURCE_ROOT:+$SOURCE_ROOT/}
mkdir -p "$out"
for file in "${src}tests/latency.f" "$tile" $CELL_MODELS ${package_edit:+"$package_edit"}; do
  [ -f "$file" ] || { echo "latency: missing file $file"; exit 1; }
done
if [ "$top" != rtl ] && [ ! -f "$top" ]; then
  echo "latency: missing file $top"
  exit 1
fi

# The flat top keeps each tile as an escaped name, and the tile keeps its SRAMs so, which
# a generate index cannot reach. The probes module copies every probed pin into arrays
# that the bench's macros index, and is bound into the bench.
if [ "$top" = rtl ]; then
  tile_path='latency_tb.dut.g_port[P].u_tile'
else
  tile_path='latency_tb.dut.\g_port[P].u_tile '
fi
python3 - "$tile_path" > "$out/probes.sv" <<'PYTHON'
import sys
tile = sys.argv[1]
ports, input_banks, output_banks = 8, 2, 4

def pick(signal, width, paths):
    choice = "".join(f"({condition}) ? {path}.{signal} : " for condition, path in paths)
    return f"    wire [{width - 1}:0] {signal} = {choice}'x;"

print("`define LATENCY_TILE(p) probes.g_port[p]")
print("`define LATENCY_INPUT_BANK(p, b) probes.g_port[p].g_input[b]")
print("`define LATENCY_OUTPUT_BANK(p, b) probes.g_port[p].g_output[b]")
print("module latency_probes;")
print("  for (genvar p = 0; p < 8; p++) begin : g_port")
tiles = [(f"p == {p}", tile.replace("P", str(p))) for p in range(ports)]
for signal, width in (("reserve_valid", 1), ("reserve_mask", 8), ("acknowledge_valid", 1), ("acknowledge_mask", 8)):
    print(pick(signal, width, tiles))
for name, queue, banks, signals in (("g_input", "u_input_queue", input_banks, (("ce_in", 1), ("we_in", 1), ("rd_out", 64))),
                                    ("g_output", "u_output_queue", output_banks, (("ce_in", 1), ("we_in", 1), ("wd_in", 64)))):
    print(f"    for (genvar b = 0; b < {banks}; b++) begin : {name}")
    macros = [(f"p == {p} && b == {b}", f"{path}.\\{queue}.g_bank[{b}].u_sram.u_macro ")
              for p, (_, path) in enumerate(tiles) for b in range(banks)]
    for signal, width in signals:
        print("  " + pick(signal, width, macros))
    print("    end")
print("  end")
print("endmodule")
print("bind latency_tb latency_probes probes();")
PYTHON

# File list: kit cell models, the RTL spine or the top netlist, the tile netlist, the bench
list=$out/latency.f
{
  echo "+incdir+${src}."
  echo "+incdir+${src}rtl"
  if [ -n "$package_edit" ]; then
    sed -f "$package_edit" "${src}rtl/fabric_pkg.sv" > "$out/fabric_pkg.sv"
    echo "$out/fabric_pkg.sv"
  else
    echo "${src}rtl/fabric_pkg.sv"
  fi
  echo "${src}tb/models/icg_model.sv"
  echo "${src}models/icg_sizes.sv"
  echo "${src}models/fakeram_256x64.v"
  echo "${src}models/fakeram7_64x21.v"
  for file in $CELL_MODELS; do echo "$file"; done
  if [ "$top" = rtl ]; then
    grep -E '^rtl/(clock_gate|reset_synchronizer|bus_station|slot_timer|expansion_element|switch_|ahb_slave|fabric_plane)' \
      "${src}tests/latency.f" | sed "s|^|$src|"
  else
    echo "$top"
  fi
  echo "$tile"
  echo "$out/probes.sv"
  echo "${src}model/fabric_model_pkg.sv"
  echo "${src}tb/fabric_bench_pkg.sv"
  echo "${src}tb/latency_tb.sv"
} > "$list"

status=0
$CHECK_SIM_LIST "$list" latency_tb "$out/latency.log" +period_ns=0.888 || status=$?
if [ "$top" = rtl ]; then
  echo "LATENCY netlists: RTL top (the top is not routed yet) with the tile's $tile"
else
  echo "LATENCY netlists: top $top with the tile's $tile"
fi
grep -E '^ERROR' "$out/latency.log" | head -5 || true
grep -E '^LATENCY' "$out/latency.log" | grep -v 'tag_interval' || true
if [ $status -ne 0 ] || ! grep -q '^LATENCY PASS' "$out/latency.log"; then
  echo "latency: the bench failed (exit $status), see $out/latency.log"
  exit 1
fi
