# Fabric plane: clock trunk, branches, stems and subtrees, then repair at both corners

source flow/common/checks.tcl
set build $::env(FABRIC_PLANE_DIR)
set reports $build/reports
file mkdir $reports

# Slow corner for setup and hold, fast corner for hold
define_corners slow fast
foreach lib [concat $::env(KIT_SLOW_LIBS) $::env(SRAM_LIBS) $::env(FABRIC_PLANE_TILE_LIB)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(KIT_FAST_LIBS) $::env(SRAM_LIBS) $::env(FABRIC_PLANE_TILE_FAST_LIB)] {
  read_liberty -corner fast $lib
}
read_db $build/place.odb
set_dont_use $::env(FABRIC_PLANE_DONT_USE)
read_sdc_checked $::env(FABRIC_PLANE_SDC)
source flow/common/wire_rc.tcl
source $build/floorplan_geometry.tcl
source flow/fabric_plane/tiles.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Clock wires
# The kit's clock estimate (51 ohm/um) is far above the M5 to M7 wires that the trunk and
# the tree are routed on, and would make the tree deeper than it needs to be.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Trunk
# The clock enters at the west edge in the middle of the spine band, and a chain of
# buffers carries it east along the band to mid-strip, where the branches to the tiles
# and the stems of the top's registers split from its last stage.
set block [ord::get_db_block]
set trunk_cell BUFx12f_ASAP7_75t_L
set spine_middle [expr {($spine_y0 + $spine_y1) / 2.0}]
set trunk_start 2.0
set trunk_stages [expr {int(ceil(($mid_x - $trunk_start) / 125.0))}]
set clock_net [[$block findBTerm clk] getNet]
set trunk_nets [list [$clock_net getName]]
set trunk_insts {}
for {set stage 0} {$stage <= $trunk_stages} {incr stage} {
  set x [expr {$trunk_start + ($mid_x - $trunk_start) * $stage / $trunk_stages}]
  set buffer [insert_buffer -net [$clock_net getName] -buffer_cell $trunk_cell -location [list $x $spine_middle] \
    -buffer_name clock_trunk_$stage -net_name clock_trunk_$stage]
  set trunk_inst [$block findInst [get_full_name $buffer]]
  set clock_net [[$trunk_inst findITerm Y] getNet]
  lappend trunk_insts $trunk_inst
  puts [format "trunk stage %d %s at x %.1f um drives %s" $stage [$trunk_inst getName] $x [$clock_net getName]]
}
set split_net [$clock_net getName]
foreach inst [lrange $trunk_insts 0 end-1] {
  lappend trunk_nets [[[$inst findITerm Y] getNet] getName]
}
# The trunk's buffers join the guide they stand in, as the other structure cells do. The
# last stage stands inside the network's guide: outside its group, legalizing moved it
# 15.7 um north, out of the band, and its wire left the trunk's line for the band's north
# edge over 31 um of M5, beside mid-strip's signal nets, with 14 fF of coupling that the
# global routes did not foresee (11 to 14 ps at the inner tile pins at FF).
join_standing_guides
detailed_placement
check_trunk_line

# Trunk wires
# On the default rule each trunk stage took 70 to 85 ps at SS, mostly in the wire, and every
# picosecond of latency costs the port paths a tenth of one in derates. The trunk is held on
# M6, straight along the band's middle line, at the layer's width and a wider spacing. Global
# routing keeps the rule's nets on M6 and M7 up to five times the spacing (at six it moved
# them to M4 and M5); the detailed route takes ten (route.tcl). Wider wires are not kept: the
# router writes a wide rule on M6 and M7 at the least width and without the rule's spacing,
# since the layers' tables of widths lack 0.064 um.
create_ndr -name clock_trunk -spacing {M6 *5}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
  set_net_routing -layers M6 [get_nets $net]
}

# Network clock gates
# The subtrees are built on the tap nets alone, so a gate gets no tree
# behind it and drives its 16 link or owner flops, spread over the network,
# directly. Listing the gated nets too gave them trees that the builder does
# not balance (145 ps of offset). At TT an x2 gate left 1,243 clock pins above
# the 60 ps slew limit (129 ps worst), an x4 105 (77 ps), and the x8 none.
set gate_x8 [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R" && [string match u_network.* [$inst getName]]} {
    $inst swapMaster $gate_x8
  }
}

# A chain of buffers in front of the given loads, built from the loads back towards the
# source; the first point is next to the loads. A point {x y cell} names its own cell.
# Returns the chain's input pin.
proc clock_chain {loads points cell prefix} {
  set index [llength $points]
  foreach point $points {
    incr index -1
    set point_cell [expr {[llength $point] > 2 ? [lindex $point 2] : $cell}]
    set buffer [insert_buffer -load_pins $loads -buffer_cell $point_cell -location [lrange $point 0 1] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_$index]
    set loads [get_pins -of_objects $buffer -filter "direction == input"]
  }
  return $loads
}


# Branches
# One branch for each column of tiles: the north and south tiles of a column are mirror
# images about the spine, so a buffer on the spine's middle line drives both clock pins
# over equal stubs. Every branch starts with a root buffer at the split, and the outer
# columns lie three stages from it, at about 116 um a stage, the inner ones one stage.
# The inner branches get delay buffers in front of their root, as many as their arrival
# needs to meet the outer ones', so that the long wires are always driven by the root.
set columns {}
dict for {port slot} $tile_slots {
  dict lappend columns [lindex $slot 0] $port
}
set column_x {}
dict for {column ports} $columns {
  set box [[[dict get $tiles [lindex $ports 0]] findITerm clk] getBBox]
  dict set column_x $column [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
}
set branch_cell BUFx12f_ASAP7_75t_L
set branch_inputs {}
dict for {column ports} $columns {
  set x [dict get $column_x $column]
  set side [expr {$x < $mid_x ? "west" : "east"}]
  set stages [expr {max(1, int(round(abs($x - $mid_x) / 116.0)))}]
  # The four roots stand 2 um apart across the band, apart from the trunk's last stage,
  # all between the pairs of M6 power straps at 4.4 um either side of the middle line. Each
  # branch runs along its root's line and only its last buffer, next to the tiles, stands on
  # the middle line. Along the middle line the west branch shared the trunk's line and met a
  # trunk buffer at every stage: global routing took it round them, and its estimate read
  # the west tiles 8 ps later against the rest than the routed wires. With the roots 4 um
  # apart the outer ones lay between the straps of a pair, where global routing found too
  # few M6 tracks for the rule and took the west branch's first stage onto M4.
  set root_y [expr {$spine_middle + ($column - 1.5) * 2.0}]
  set points {}
  for {set stage $stages} {$stage >= 1} {incr stage -1} {
    lappend points [list [expr {$mid_x + ($x - $mid_x) * $stage / $stages}] \
      [expr {$stage == $stages ? $spine_middle : $root_y}]]
  }
  lappend points [list $mid_x $root_y]
  dict set branch_inputs $column [clock_chain [tile_clock_pins $ports] $points $branch_cell clock_branch_$column]
  puts [format "branch to column %d (%s, ports %s) at x %.1f um: %d stages" $column $side $ports $x $stages]
}

# Stems
# The top's registers hang in three regions: the west end (AHB slave, reset synchronizer,
# the first request stations), mid-strip (network, stations, slot timer) and the east end.
# Each region has one stem that carries the common delay down to a tap, and the tree
# builder hangs the region's subtree from the tap.
#
# Mid-strip's stem starts at the split and stands in for a branch, so it is built like
# one, mostly of wire: BUFx12f stages up the centre channel to the north edge, down to the
# south edge and back to the spine, on M7. A stem of buffers alone scales less from SS
# to FF than the branches' wire, and left the network's registers 11 to 14 ps earlier
# against the tiles at FF than at SS; its cluster at the split also took the top's
# static drop to 2.77% at one of the tree's buffers there.
#
# The end regions' stems start at their outer column's branch and are made of buffers,
# spread over the band's rows beside the column, so that their registers see the same
# mix of wire and cells as the tiles next to them. A west stem hung from the trunk's first
# stage, of buffers alone, came out 30 ps earlier against the network's registers at
# sign-off than in the flow's own extraction, whose long wires are faster, and the AHB
# inputs missed setup at SS by 13.4 ps.
set west_limit [expr {([dict get $column_x 0] + [dict get $column_x 1]) / 2.0}]
set east_limit [expr {([dict get $column_x 2] + [dict get $column_x 3]) / 2.0}]
set region_sinks {west {} mid {} east {}}
foreach pin [get_pins -of_objects [get_nets $split_net]] {
  if {[get_property $pin direction] ne "input"} continue
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[[$inst getMaster] isBlock] || [string match clock_branch_* [$inst getName]]} continue
  set x [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
  set region [expr {$x < $west_limit ? "west" : ($x > $east_limit ? "east" : "mid")}]
  dict lappend region_sinks $region $pin
}
set stem_cell BUFx4_ASAP7_75t_L
set stem_roots [dict create west [lindex [tile_clock_pins [dict get $columns 0]] 0] mid {} \
  east [lindex [tile_clock_pins [dict get $columns 3]] 0]]
# First lengths only: the trims below set each stem once its subtree is built
set stem_points {}
dict set stem_points mid [list \
  [list $mid_x [expr {$spine_y0 + 1.0}] BUFx12f_ASAP7_75t_L] \
  [list $mid_x 6.0 BUFx12f_ASAP7_75t_L] \
  [list $mid_x [expr {$die_height - 6.0}] BUFx12f_ASAP7_75t_L] \
  [list $mid_x [expr {$spine_y1 - 1.0}] BUFx12f_ASAP7_75t_L]]
foreach {region column length} {west 0 4 east 3 7} {
  set points {}
  for {set index 0} {$index < $length} {incr index} {
    lappend points [list [expr {[dict get $column_x $column] + 4.0}] \
      [expr {$spine_y0 + 1.5 + ($spine_y1 - $spine_y0 - 3.0) * $index / ($length - 1)}]]
  }
  dict set stem_points $region $points
}
set stem_places [dict create west [dict get $column_x 0] mid $mid_x east [dict get $column_x 3]]
set tap_nets {}
set stem_inputs {}
dict for {region sinks} $region_sinks {
  set x [dict get $stem_places $region]
  set points [dict get $stem_points $region]
  set tap [insert_buffer -load_pins $sinks -buffer_cell BUFx12f_ASAP7_75t_L -location [list $x $spine_middle] \
    -buffer_name clock_stem_${region}_tap -net_name clock_tap_$region]
  lappend tap_nets [get_full_name [get_nets -of_objects [get_pins -of_objects $tap -filter "direction == output"]]]
  set input [clock_chain [get_pins -of_objects $tap -filter "direction == input"] $points $stem_cell clock_stem_$region]
  dict set stem_inputs $region $input
  # The end regions' stems move from the split to their roots
  if {$region ne "mid"} {
    set branch_end [sta::sta_to_db_pin [dict get $stem_roots $region]]
    set root_iterm [sta::sta_to_db_pin $input]
    $root_iterm disconnect
    $root_iterm connect [$branch_end getNet]
  }
  puts [format "stem %s: %d sinks, %d buffers at x %.1f um" $region [llength $sinks] [llength $points] $x]
}

# Structure wires
# Every stage of the branches runs along the spine on M6, their last nets drop to the tile
# pins on M7, and mid-strip's stem runs up and down the centre channel on M7, all on the
# trunk's spacing.
create_ndr -name clock_branch -spacing {M6:M7 *5}
assign_ndr -ndr clock_branch -net $split_net
set_net_routing -layers M6 [get_nets $split_net]
foreach inst [$block getInsts] {
  if {![regexp {^clock_(branch|stem)_} [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  assign_ndr -ndr clock_branch -net [$net getName]
  set tile_loads 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr tile_loads
    }
  }
  if {[string match clock_branch_* [$inst getName]] && $tile_loads == 0} {
    set_net_routing -layers M6 [get_nets [$net getName]]
  } elseif {[string match clock_stem_mid_* [$inst getName]] && [[$inst getMaster] getName] eq "BUFx12f_ASAP7_75t_L"} {
    set_net_routing -layers M7 [get_nets [$net getName]]
  }
}
join_standing_guides
detailed_placement

# Branch delays, matched at the split
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set delay_cell BUFx4_ASAP7_75t_L
set outer_arrival 0.0
dict for {column ports} $columns {
  set outer_arrival [expr {max($outer_arrival, [column_arrival $ports])}]
  puts [format "branch to column %d: tile pins at %.1f ps at SS before matching" $column [column_arrival $ports]]
}
dict for {column ports} $columns {
  set added 0
  while 1 {
    set early [expr {$outer_arrival - [column_arrival $ports]}]
    set input [dict get $branch_inputs $column]
    if {$added > 0} {
      set step [expr {$early_before - $early}]
      if {$early < $step / 2.0} break
    } elseif {$early < 8.0} {
      break
    }
    if {$added == 8} {
      error "branch to column $column: still [format %.1f $early] ps early after $added delay buffers"
    }
    set early_before $early
    set delay_x [expr {$mid_x + ($column < 2 ? -3.0 : 3.0)}]
    set delay_y [expr {$spine_y0 + 3.0 + 3.0 * $added}]
    set buffer [insert_buffer -load_pins $input -buffer_cell $delay_cell -location [list $delay_x $delay_y] \
      -buffer_name clock_branch_${column}_delay -net_name clock_branch_${column}_delay]
    dict set branch_inputs $column [get_pins -of_objects $buffer -filter "direction == input"]
    estimate_parasitics -placement
    incr added
  }
  # The last delay buffer takes the size that comes closest, since one buffer is a step of
  # about 20 ps
  if {$added > 0} {
    choose_size [[sta::sta_to_db_pin [dict get $branch_inputs $column]] getInst] \
      {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L} placement \
      [list apply {{outer ports} {expr {[column_arrival $ports] - $outer}}} $outer_arrival $ports]
  }
  puts [format "branch to column %d: %d delay buffers at the split, %.1f ps from the outer columns" \
    $column $added [expr {[column_arrival $ports] - $outer_arrival}]]
}

join_standing_guides
detailed_placement

# Subtrees
# The same buffers as the tile's own tree, so that the subtrees scale with the tile's
# insertion delay from SS to FF.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -clk_nets $tap_nets -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
  -max_skew 15 -max_slew 45 -sink_clustering_size 20 -sink_clustering_max_diameter 30
group_clock_buffers
detailed_placement
source flow/common/spares.tcl
hold_spare_flops

# Port budgets count from the tree's mean arrival from here on. The constraints are read
# once the wires are estimated, so that the mean is taken on them.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc_checked $::env(FABRIC_PLANE_SDC)
report_clock_balance $reports/cts_balance_tree.rpt

# Stem trims
# A subtree's depth is known only once it is built, so each region's stem gains or loses
# delay buffers at its root until the region's mean arrival at SS lies within half a stage
# of the tiles' mean register arrival.
proc stem_stage_delay {region} {
  global stem_inputs
  set chain [stem_buffers $region]
  set tap [get_pins -of_objects [get_cells [lindex $chain end]] -filter "direction == input"]
  expr {([clock_arrival_at $tap slow] - [clock_arrival_at [dict get $stem_inputs $region] slow]) / ([llength $chain] - 1)}
}

# Stem buffers from the root to the tap, the tap last
proc stem_buffers {region} {
  global stem_inputs
  set chain {}
  set inst [[sta::sta_to_db_pin [dict get $stem_inputs $region]] getInst]
  while {![string match clock_stem_${region}_tap* [$inst getName]]} {
    lappend chain [$inst getName]
    set next NULL
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match clock_stem_${region}_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "NULL" || [llength $chain] > 60} {
      error "stems: the $region stem breaks after [llength $chain] buffers"
    }
    set inst $next
  }
  lappend chain [$inst getName]
  return $chain
}

for {set round 1} {$round <= 3} {incr round} {
  set changed 0
  dict for {region offset} [region_offsets slow] {
    set stage [stem_stage_delay $region]
    set count [expr {int(round(-$offset / $stage))}]
    set input [dict get $stem_inputs $region]
    lassign [[[sta::sta_to_db_pin $input] getInst] getLocation] x y
    for {set added 0} {$added < $count} {incr added} {
      set buffer [insert_buffer -load_pins $input -buffer_cell $stem_cell \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_stem_${region}_trim -net_name clock_stem_${region}_trim]
      set input [get_pins -of_objects $buffer -filter "direction == input"]
    }
    set removed 0
    if {$count < 0} {
      set chain [stem_buffers $region]
      set removed [expr {min(-$count, [llength $chain] - 1)}]
      set input [get_pins -of_objects [get_cells [lindex $chain $removed]] -filter "direction == input"]
      remove_buffers {*}[lrange $chain 0 [expr {$removed - 1}]]
    }
    dict set stem_inputs $region $input
    puts [format "stem %s, round %d: %.1f ps from the tiles' mean at %.1f ps a stage, %d buffers added, %d removed" \
      $region $round $offset $stage [expr {max(0, $count)}] $removed]
    incr changed [expr {max(0, $count) + $removed}]
  }
  if {$changed == 0} break
  join_standing_guides
  detailed_placement
  estimate_parasitics -placement
}

# The root-most buffer of each end stem then takes the size that brings its region
# closest, since a whole buffer is a step of 25 ps
foreach region {west east} {
  set root [lindex [stem_buffers $region] 0]
  if {[string match clock_stem_${region}_tap* $root]} continue
  set size [choose_size [$block findInst $root] \
    {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L} placement \
    [list structure_offset region $region]]
  puts [format "stem %s: root buffer %s, %.1f ps from the tiles' mean" $region $size [structure_offset region $region]]
}

# Padding
# Within a region the subtree's leaf clusters still spread around the tiles' mean, the
# network's gated flops after the rest. Two rounds, because the first buffers move the
# others a little.
for {set round 1} {$round <= 2} {incr round} {
  pad_clock_round
  group_clock_buffers
  detailed_placement
  estimate_parasitics -placement
}

# Repair keeps the padded tree as it stands
set_dont_touch [get_cells -quiet {clkbuf_* clock_pad* clock_trunk_* clock_branch_* clock_stem_*}]

# The port budgets' reference register is picked again on the padded tree
read_sdc_checked $::env(FABRIC_PLANE_SDC)
report_clock_balance $reports/cts_balance_before_repair.rpt
report_clock_skew -digits 1 > $reports/cts_skew_before_repair.rpt
report_clock_structure $reports/cts_structure.rpt
write_db $build/cts_tree.odb

# Repair
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_last_gasp
repair_timing -hold -hold_margin 10
release_strays
detailed_placement
check_placement -verbose
estimate_parasitics -placement

check_macros
check_supplies
check_built_endpoints
check_trunk_line

write_db $build/cts.odb
write_def $build/cts.def
write_verilog $build/cts.v

source flow/common/reports.tcl
report_placed_timing $reports cts
report_clock_balance $reports/cts_balance.rpt
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -format end -digits 1 > $reports/cts_$corner.rpt
}
