# Fabric plane: fill, final checks, DEF, GDS with the tiles merged, netlist

source flow/common/checks.tcl
set build $::env(FABRIC_PLANE_DIR)
set reports $build/reports
file mkdir $reports

define_corners slow fast
foreach lib [concat $::env(KIT_SLOW_LIBS) $::env(SRAM_LIBS) $::env(FABRIC_PLANE_TILE_LIB)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(KIT_FAST_LIBS) $::env(SRAM_LIBS) $::env(FABRIC_PLANE_TILE_FAST_LIB)] {
  read_liberty -corner fast $lib
}
read_db $build/vt.odb
set_dont_use $::env(FABRIC_PLANE_DONT_USE)
set ::clock_tree_built 1
read_sdc_checked $::env(FABRIC_PLANE_SDC)
set_propagated_clock [all_clocks]
source flow/common/wire_rc.tcl
source $build/floorplan_geometry.tcl
source flow/fabric_plane/tiles.tcl

# Fill
# The routed stage has filled the rows already; this closes gaps that an ECO left.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Supply vias in the edge bands
# In the south edge band the VDD strap of the M6 pair lies 2.348 to 2.892 um up, while the
# M5 stubs of the grid end at 2.668 um, short of the tiles' halo, and the grid put a via
# between them only where a stub reaches higher (62 VDD stubs of the band had none, from
# x = 12 to 919 um; VSS, whose strap lies lower, has one at every stub). The band's VDD
# rails were then fed from far along them, and sign-off's static drop on VDD reached 2.47%
# at the clock buffers under tile 6 (VSS 0.35% at the same place). Each stub that meets its
# net's strap without a via gets the grid's own three-row via where it fits on both. The
# layout is otherwise unchanged.
proc connect_band_straps {bands} {
  set block [ord::get_db_block]
  set via [$block findVia VIA56_3_2_66_58]
  if {$via eq "NULL"} { error "band vias: no VIA56_3_2_66_58 in the block" }
  set m5_half 0; set m6_half 0
  foreach box [$via getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {$layer eq "M5"} { set m5_half [expr {([$box yMax] - [$box yMin]) / 2}]; set m5_w [expr {[$box xMax] - [$box xMin]}] }
    if {$layer eq "M6"} { set m6_half [expr {([$box yMax] - [$box yMin]) / 2}] }
  }
  set added [dict create]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set swire [lindex [$net getSWires] 0]
    set stubs {}; set straps {}; set vias {}
    foreach sw [$net getSWires] {
      foreach box [$sw getWires] {
        if {[$box isVia]} {
          set bv [$box getBlockVia]
          if {$bv ne "NULL" && [string match VIA56_* [$bv getName]]} { lappend vias [$box getViaXY] }
          continue
        }
        set layer [[$box getTechLayer] getName]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        foreach {y0 y1} $bands {
          if {[$box yMax] <= $y0 || [$box yMin] >= $y1} continue
          if {$layer eq "M5" && [$box yMax] - [$box yMin] > [$box xMax] - [$box xMin]} { lappend stubs $rect }
          if {$layer eq "M6" && [$box xMax] - [$box xMin] > [$box yMax] - [$box yMin] && [$box yMin] >= $y0 && [$box yMax] <= $y1} { lappend straps $rect }
        }
      }
    }
    dict set added $name 0
    foreach stub $stubs {
      lassign $stub sx0 sy0 sx1 sy1
      if {$sx1 - $sx0 < $m5_w} continue
      foreach strap $straps {
        lassign $strap tx0 ty0 tx1 ty1
        if {$sx0 < $tx0 || $sx1 > $tx1 || $sy1 <= $ty0 || $sy0 >= $ty1} continue
        set have 0
        foreach xy $vias {
          lassign $xy vx vy
          if {$vx >= $sx0 && $vx <= $sx1 && $vy >= $ty0 && $vy <= $ty1} { set have 1; break }
        }
        if {$have} continue
        # The lowest place where the via's M6 lies on the strap; its M5 must lie on the stub
        set y [expr {$ty0 + $m6_half}]
        if {$y - $m5_half < $sy0 || $y + $m5_half > $sy1 || $y + $m6_half > $ty1} continue
        odb::dbSBox_create $swire $via [expr {($sx0 + $sx1) / 2}] $y STRIPE
        dict incr added $name
      }
    }
  }
  return $added
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set band_vias [connect_band_straps [list 0 [expr {round($south_y * $dbu)}] \
  [expr {round(($north_y + $tile_height) * $dbu)}] [expr {round($die_height * $dbu)}]]]
puts "edge band supply vias added: $band_vias"

# Checks
check_macros
check_supplies
check_built_endpoints
set block [ord::get_db_block]
set unplaced [llength [lmap inst [$block getInsts] {if {![$inst isPlaced]} {set inst} else continue}]]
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

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/final.v

# GDS
# The platform's technology file finds its LEFs relative to the DEF, so a run-time copy names
# them in full, or the vias would be lost. The tile's own GDS goes in beside the cells, and
# its SRAMs stay empty cells as in the tile's stream.
set gds_dir $build/gds
file mkdir $gds_dir
set lef_entries [lmap lef [concat $::env(KIT_TECH_LEF) $::env(KIT_CELL_LEFS) $::env(FABRIC_PLANE_TILE_LEF)] {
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

set in_gds [lmap vt {L R SL} { format %s/gds/asap7sc7p5t_28_%s_220121a.gds $::env(PLATFORM_DIR) $vt }]
lappend in_gds [file normalize $::env(FABRIC_PLANE_TILE_GDS)]
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=fabric_plane -rd in_def=[file normalize $build/final.def] \
  -rd in_files=[join $in_gds] -rd seal_file= -rd out_file=[file normalize $build/final.gds] \
  -rd tech_file=[file normalize $gds_dir/asap7.lyt] -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py > $gds_dir/stream.log 2>@1

# Final timing on extracted wires
extract_wires $build/final.spef
read_sdc_checked $::env(FABRIC_PLANE_SDC)
source flow/common/reports.tcl
report_placed_timing $reports final
report_clock_balance $reports/final_balance.rpt
report_clock_structure $reports/final_structure.rpt
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -format end -digits 1 > $reports/final_$corner.rpt
}
report_clock_skew -digits 1 > $reports/final_skew.rpt
report_clock_latency -digits 1 >> $reports/final_skew.rpt

# Picture script for OpenROAD, which reads the DEF but not this database. The supply mesh
# covers the whole die on M8 and M9, so it is left out to show the signal routes.
set picture [open $build/picture.tcl w]
foreach lef [concat $::env(KIT_TECH_LEF) $::env(KIT_CELL_LEFS) $::env(FABRIC_PLANE_TILE_LEF)] {
  puts $picture [list read_lef $lef]
}
puts $picture [list read_def $build/final.def]
puts $picture [list save_image -resolution 0.5 -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $build/final.png]
close $picture
