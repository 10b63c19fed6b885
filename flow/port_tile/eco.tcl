# Port tile: ECO on the routed tile for the misses that extraction shows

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
read_db $build_dir/route.odb
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
file mkdir $build_dir/reports

extract_wires $build_dir/eco_before.spef
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set report [open $build_dir/reports/eco_corners.rpt w]
with_output_to_variable slews { report_check_types -max_slew -violators }
set slew_faults [regexp -all {VIOLATED} $slews]
puts $report [format "before the ECO: setup %.1f ps, hold %.1f ps, %d slew faults" $setup_slack $hold_slack $slew_faults]

# Repair only what fails or holds by less than sign-off's extraction may
# take away, so a clean tile passes on unchanged.
# Port budgets count from a reference register (at_mean_arrival). Sign-off
# launches a port's hold check at that register's early clock arrival, while
# this session takes the middle of its early and late arrivals, so the ports'
# hold reads better here by half the register's early-to-late spread at the
# fast corner (11 ps on the supply revision's layout, where sign-off then
# found lane_data paths 2 ps short). The target adds that spread.
set reference [lindex [at_mean_arrival clk] end]
with_output_to_variable arrival_text [list report_arrival -scene fast $reference]
if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $arrival_text -> early late]} {
  error "no rising clock arrival at [get_full_name $reference]: $arrival_text"
}
set hold_target [expr {5 + ($late - $early) / 2}]
puts $report [format "hold target %.1f ps: 5 ps and half of %.1f ps of early-to-late spread at %s, fast corner" \
  $hold_target [expr {$late - $early}] [get_full_name $reference]]
if {$setup_slack < 0 || $hold_slack < $hold_target || $slew_faults} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }

  remove_fillers
  global_route -start_incremental
  if {$slew_faults} {
    mend_slews
  }
  if {$hold_slack < $hold_target} {
    repair_timing -hold -hold_margin $hold_target
  }
  if {$setup_slack < 0} {
    repair_timing -setup -setup_margin 2 -skip_pin_swap -skip_buffer_removal
  }
  detailed_placement
  check_placement -verbose

  # Rip up every net whose pins were added, moved or resized
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts $report "nets rerouted: [dict size $touched]"
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect

  extract_wires $build_dir/eco.spef
  with_output_to_variable slews { report_check_types -max_slew -violators }
  puts $report [format "after the ECO: setup %.1f ps, hold %.1f ps, %d slew faults" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [regexp -all {VIOLATED} $slews]]
}
close $report

write_db $build_dir/eco.odb
write_def $build_dir/eco.def
