# Port tile: global placement, scan chains, timing repair, detailed placement

source flow/port_tile/setup.tcl
load_kit
read_db $build_dir/floorplan.odb
load_constraints
file mkdir $build_dir/reports

# SRAM pins on M4 tracks
# With their bottom edges on a row boundary, the 256x64 macros have their
# pins half a pitch off the kit's M4 tracks, and the router finds no way
# into them. The M4 tracks move by that half pitch, and a macro whose pins
# still miss them is lowered onto them. That moves its supply bars by a few
# nanometres under the grid's vias, which the 96 nm bars still enclose.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m4 [[ord::get_db_tech] findLayer M4]
set m4_pitch [expr {round(0.048 * $dbu)}]
set m4_offset [expr {round(0.036 * $dbu)}]
odb::dbTrackGrid_destroy [$block findTrackGrid $m4]
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset [expr {$m4_offset / double($dbu)}] -y_pitch 0.048
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set miss 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      set miss [expr {(([$box yMin] + [$box yMax]) / 2 - $m4_offset) % $m4_pitch}]
      break
    }
  }
  if {$miss != 0} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y - $miss}]
    $inst setPlacementStatus FIRM
    puts "[$inst getName] lowered by [expr {$miss / double($dbu)}] um onto the M4 tracks"
  }
}

# End caps on the grid's V1 cuts
# The V1 cuts where the M1 rails meet the M5 straps had only 5 nm of M2
# beyond them, which the rule deck does not count as an end cap. It then
# asks 30 nm to every cell or signal V1 nearby instead of 27. Widening the
# M2 of those vias to 6 nm past the cuts gives them their end caps.
foreach via [$block getVias] {
  if {![$via hasParams] || [[[$via getViaParams] getTopLayer] getName] ne "M2"} continue
  set params [$via getViaParams]
  $params setXTopEnclosure [expr {round(0.006 * $dbu)}]
  $via setViaParams $params
}

# Rails that end beside an SRAM
# Row pieces stop at the macro halo, and a strap that stands in the halo
# then gets no via to their rails, which are fed from one end only. The
# rail is drawn on over such a strap and gets the strap's via stack, copied
# from a crossing that pdngen made. The stack starts on M2, so the M2 rail
# above is drawn on with it: left short, it stopped 10 nm before the stack's
# M2 pad, which the router counted as end-of-line and spacing faults.
set rail_reach [expr {round(0.7 * $dbu)}]
set core [$block getCoreArea]
set m1 [[ord::get_db_tech] findLayer M1]
set m2 [[ord::get_db_tech] findLayer M2]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rails {}
  set straps {}
  set stacks [dict create]
  set via_places {}
  set patches {}
  set m2_rails [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] via_x via_y
        dict lappend stacks $via_x [list $via_y [$box getBlockVia] [$box getTechVia]]
        lappend via_places $via_x $via_y
      } elseif {[[$box getTechLayer] getName] eq "M1" && [$box getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails [list $swire $box]
      } elseif {[[$box getTechLayer] getName] eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
        dict set m2_rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]] 1
      } elseif {[$box getWireShapeType] eq "DRCFILL"} {
        lappend patches [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {[[$box getTechLayer] getName] eq "M5" && [$box getWireShapeType] eq "STRIPE"} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
  set added 0
  foreach rail $rails {
    lassign $rail swire box
    foreach {strap_left strap_right} [concat {*}$straps] {
      set center [expr {($strap_left + $strap_right) / 2}]
      if {![dict exists $stacks $center]} continue
      set toward ""
      if {$strap_left >= [$box xMax] - ($strap_right - $strap_left) && $strap_right <= [$box xMax] + $rail_reach
          && $strap_right > [$box xMax] && $strap_right <= [$core xMax]} {
        set toward east
      } elseif {$strap_right <= [$box xMin] + ($strap_right - $strap_left) && $strap_left >= [$box xMin] - $rail_reach
          && $strap_left < [$box xMin] && $strap_left >= [$core xMin]} {
        set toward west
      }
      if {$toward eq ""} continue
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      # pdngen may have joined a rail that only partly meets the strap
      set joined 0
      foreach {via_x via_y} $via_places {
        if {$via_y == $y && $via_x >= $strap_left && $via_x <= $strap_right} {
          set joined 1
          break
        }
      }
      if {$joined} continue
      set by_height [dict create]
      foreach via [dict get $stacks $center] {
        dict lappend by_height [lindex $via 0] $via
      }
      set template {}
      dict for {via_y vias} $by_height {
        if {[llength $vias] > [llength $template]} {
          set template $vias
          set template_y $via_y
        }
      }
      if {![dict exists $m2_rails [list [$box xMin] [$box xMax] $y]]} {
        error "$net_name: the M1 rail from [$box xMin] to [$box xMax] at $y has no M2 rail over it"
      }
      foreach layer [list $m1 $m2] {
        if {$toward eq "east"} {
          odb::dbSBox_create $swire $layer [$box xMax] [$box yMin] $strap_right [$box yMax] FOLLOWPIN
        } else {
          odb::dbSBox_create $swire $layer $strap_left [$box yMin] [$box xMin] [$box yMax] FOLLOWPIN
        }
      }
      foreach via $template {
        lassign $via via_y block_via tech_via
        if {$block_via ne "NULL"} {
          odb::dbSBox_create $swire $block_via $center $y STRIPE
        } else {
          odb::dbSBox_create $swire $tech_via $center $y STRIPE
        }
      }

      # pdngen squares the stack's M3 with a patch, which is copied too
      foreach patch $patches {
        lassign $patch layer x1 y1 x2 y2
        if {$x1 >= $strap_left - $rail_reach && $x2 <= $strap_right + $rail_reach
            && ($y1 + $y2) / 2 == $template_y} {
          odb::dbSBox_create $swire $layer $x1 [expr {$y1 + $y - $template_y}] $x2 [expr {$y2 + $y - $template_y}] DRCFILL
        }
      }
      incr added
    }
  }
  puts "$net_name: $added rail ends drawn on to a strap beside a macro"
}

# SRAMs meant to abut
# Snapping to the site grid left 20 nm between some neighbours, which the
# router counts as M4 spacing faults between their obstructions. The
# eastern one of such a pair moves west to close the gap.
set sliver [expr {round(0.1 * $dbu)}]
set sram_insts [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]]
foreach west [lrange $sram_insts 0 end-1] east [lrange $sram_insts 1 end] {
  set gap [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
  if {$gap > 0 && $gap < $sliver} {
    lassign [$east getLocation] x y
    $east setPlacementStatus PLACED
    $east setLocation [expr {$x - $gap}] $y
    $east setPlacementStatus FIRM
    puts "[$east getName] moved west by [expr {$gap / double($dbu)}] um to abut [$west getName]"
  }
}

# First placement, to find where the flops sit
global_placement -density $place_density -skip_io

# Spare islands
# Two staggered rows of islands under the macros and two islands up each macro channel,
# placed before the chains are stitched so that the spare flops join them
source flow/common/spares.tcl
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set macro_boxes [lsort -real -index 0 [lmap inst $sram_insts {
  set box [$inst getBBox]
  list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
    [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu)}]
}]]
set band_top [tcl::mathfunc::min {*}[lmap box $macro_boxes {
  if {[lindex $box 3] - [lindex $box 1] < 20.0} continue
  lindex $box 1
}]]
set islands {}
set band_columns [expr {int(round(($core_x1 - $core_x0) / $spare_pitch))}]
set band_pitch [expr {($core_x1 - $core_x0) / $band_columns}]
for {set column 0} {$column < $band_columns} {incr column} {
  foreach {share shift} {0.25 0.25 0.75 0.75} {
    set x [expr {$core_x0 + ($column + $shift) * $band_pitch}]
    lappend islands [format i%02d [expr {[llength $islands] / 4}]] island $x \
      [expr {$core_y0 + $share * ($band_top - $core_y0)}]
  }
}
set channel_west $core_x0
foreach box [concat $macro_boxes [list [list $core_x1 0 $core_x1 0]]] {
  lassign $box x0 y0 x1 y1
  if {$x0 - $channel_west > $spare_channel_min} {
    foreach share {0.25 0.75} {
      lappend islands [format i%02d [expr {[llength $islands] / 4}]] island \
        [expr {($channel_west + $x0) / 2}] [expr {$band_top + $share * ([$core yMax] / double($dbu) - $band_top)}]
    }
  }
  set channel_west [expr {max($channel_west, $x1)}]
}
insert_spares $islands clk $scan_enable $build_dir/spare_plan.csv

source flow/port_tile/scan.tcl
stitch_scan_chains
check_endpoints

# Every port that switches gets its own buffer, which later repairs keep
buffer_ports

# Placement again with the chains and timing
global_placement -density $place_density -skip_io -timing_driven -incremental

# Stream port buffers at their pins
# The stream pins stand over the SRAMs, and the placer left some of their buffers in the
# next channel, 40 um away, behind port nets of up to 190 um. Sign-off's extraction reads
# 330 ps of slew at such a pin, which the top cannot mend. Each stream port's buffer goes
# to the free spot nearest its pin and stays there; the long wire then lies ahead of the
# buffer, where repair can reach it.
set rows [spare_row_space $macro_halo]
set moved 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match ingress_* $name] && ![string match egress_* $name]} continue
  set net [$bterm getNet]
  set buffers [lmap iterm [$net getITerms] {
    set inst [$iterm getInst]
    expr {[[$inst getMaster] getType] eq "CORE" ? $inst : [continue]}
  }]
  if {[llength $buffers] != 1} {
    error "stream port $name has [llength $buffers] cells on its net, not one buffer"
  }
  set buffer [lindex $buffers 0]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set width [[$buffer getMaster] getWidth]
  set span [free_span rows $width [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
  if {![llength $span]} {
    error "no room for the buffer of $name"
  }
  lassign $span row x0
  $buffer setOrient [$row getOrient]
  $buffer setLocation $x0 [[$row getBBox] yMin]
  $buffer setPlacementStatus FIRM
  take_span rows $row $x0 [expr {$x0 + $width}]
  incr moved
}
puts "stream port buffers placed at their pins: $moved"
write_db $build_dir/global_place.odb

# Repair against the slow corner with ideal clocks
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap -skip_buffer_removal
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

check_macros
check_supplies
check_endpoints

write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v
source flow/common/reports.tcl
report_placed_timing $build_dir/reports place
