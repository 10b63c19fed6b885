# Port tile: fill, final checks, DEF, GDS and netlist

source flow/port_tile/setup.tcl

define_corners slow fast
read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(SRAM_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(KIT_SLOW_LIBS) $::env(SRAM_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(KIT_FAST_LIBS) $::env(SRAM_LIBS)] {
  read_liberty -corner fast $lib
}
read_db $build_dir/vt.odb
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
file mkdir $build_dir/reports

# Fill
# Rows must be full for the layout checks. The routed stage has filled
# them already; this only closes gaps that an ECO left.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Checks
check_macros
check_supplies
check_endpoints
set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  error "$unplaced instances are not placed"
}
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets]} {
  error "[llength $open_nets] nets have no wires, such as [lrange $open_nets 0 4]"
}

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/final.v

# GDS
# The platform's technology file finds its LEFs relative to the DEF, so a
# run-time copy names them in full. Without them the vias would be lost.
set gds_dir $build_dir/gds
file mkdir $gds_dir
set lef_entries [lmap lef [concat $::env(KIT_TECH_LEF) $::env(KIT_CELL_LEFS) $::env(SRAM_LEFS)] {
  format "<lef-files>%s</lef-files>" [file normalize $lef]
}]
set tech_file [open $::env(PLATFORM_DIR)/KLayout/asap7.lyt]
set tech_text [read $tech_file]
close $tech_file
regsub {<lef-files>[^<]*</lef-files>} $tech_text [join $lef_entries "\n   "] tech_text
regsub {<base-path>[^<]*</base-path>} $tech_text "<base-path>$::env(PLATFORM_DIR)/KLayout/</base-path>" tech_text
set tech_file [open $gds_dir/asap7.lyt w]
puts -nonewline $tech_file $tech_text
close $tech_file

set cell_gds [lmap vt {L R SL} { format %s/gds/asap7sc7p5t_28_%s_220121a.gds $::env(PLATFORM_DIR) $vt }]
# The SRAMs have no layout in the kit and stay empty cells in the stream
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$design -rd in_def=[file normalize $build_dir/final.def] \
  -rd in_files=$cell_gds -rd seal_file= -rd out_file=[file normalize $build_dir/final.gds] \
  -rd tech_file=[file normalize $gds_dir/asap7.lyt] -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py > $gds_dir/stream.log 2>@1

# Final timing on extracted wires
extract_wires $build_dir/final.spef
source flow/common/reports.tcl
report_placed_timing $build_dir/reports final
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -format end -digits 1 > $build_dir/reports/final_$corner.rpt
}
report_clock_skew -digits 1 > $build_dir/reports/final_skew.rpt
report_clock_latency -digits 1 >> $build_dir/reports/final_skew.rpt

# Threshold mix and utilization, without fill
# The common summary above counts the fillers as cells, so both are
# counted again here with fill left out and taps kept apart.
set mix [dict create L 0 R 0 SL 0]
set counted 0
set used_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name]} continue
  set used_area [expr {$used_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock] || [string match TAPCELL* $name]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr mix $flavour
    incr counted
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set summary [open $build_dir/reports/final_summary.txt a]
puts $summary ""
puts $summary [format "%-22s %d" "cells without fill" $counted]
puts $summary [format "%-22s %.1f %%" "utilization, no fill" [expr {100.0 * $used_area / $core_area}]]
foreach flavour {L R SL} {
  puts $summary [format "%-22s %d (%.1f %%)" "cells ${flavour}VT" [dict get $mix $flavour] \
    [expr {100.0 * [dict get $mix $flavour] / $counted}]]
}
close $summary
