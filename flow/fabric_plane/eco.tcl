# Fabric plane: ECO on the routed top for the misses that extraction shows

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
read_db $build/route.odb
set_dont_use $::env(FABRIC_PLANE_DONT_USE)
set ::clock_tree_built 1
read_sdc_checked $::env(FABRIC_PLANE_SDC)
set_propagated_clock [all_clocks]
source flow/common/wire_rc.tcl
source $build/floorplan_geometry.tcl
source flow/fabric_plane/tiles.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

extract_wires $build/eco_before.spef
read_sdc_checked $::env(FABRIC_PLANE_SDC)
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set report [open $reports/eco_corners.rpt w]
puts $report [format "before the ECO: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
set worst_offset [tcl::mathfunc::max {*}[dict values [report_clock_balance $reports/eco_balance_before.rpt]]]
with_output_to_variable slews { report_check_types -max_slew -violators }
set slew_faults [regexp -all {VIOLATED} $slews]
puts $report [format "clock offset %.1f ps, %d slew faults" $worst_offset $slew_faults]

# Hold behind a common enable
# repair_timing leaves the AHB registers whose short path comes from ahb_hready, because it
# buffers where the input's long paths would pay as well. Each such end gets
# delay buffers in front of its own load pin on the last net that it shares, or in front of
# the end itself, enough for the fast corner. A buffer takes about 8 ps at FF and 22 ps at
# SS, and no end gets more than its setup slack pays for. An end that cannot pay for one
# gets a single SLVT buffer in front of its own pin, which buys about the same hold for 16 ps
# of setup (ahb_hreadyout had 22 ps of setup left for a 4 ps hold miss at sign-off).
proc pad_hold_ends {margin} {
  set pad_delay 8.0
  set pad_setup 22.0
  set light_setup 16.0
  set padded 0
  set short {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max $margin] {
    set slack [sta::time_sta_ui [$path_end slack]]
    set pins [[$path_end path] pins]
    set target [lindex $pins 0]
    foreach pin $pins {
      if {[$pin is_driver] || [$pin is_top_level_port]} continue
      set net [get_nets -of_objects $pin]
      if {[llength [get_pins -of_objects $net -filter "direction == input"]] > 1} {
        set target $pin
        break
      }
    }
    set pads [expr {int(ceil(($margin - $slack) / $pad_delay))}]
    set setup_slack [get_property $target slack_max]
    set affordable [expr {max(0, int(floor(($setup_slack - 2.0) / $pad_setup)))}]
    if {$affordable < $pads} {
      lappend short [get_full_name $target]
      set pads $affordable
    }
    for {set pad 0} {$pad < $pads} {incr pad} {
      insert_buffer -load_pins $target -buffer_cell BUFx2_ASAP7_75t_R -buffer_name hold_pad -net_name hold_pad
      incr padded
    }
    set end_pin [lindex $pins 0]
    if {$pads == 0 && [get_property $end_pin slack_max] > $light_setup + 2.0} {
      insert_buffer -load_pins $end_pin -buffer_cell BUFx2_ASAP7_75t_SL -buffer_name hold_pad -net_name hold_pad
      incr padded
    }
  }
  puts "eco: $padded hold pads, [llength $short] ends without the setup slack for all of them: [join $short {, }]"
}

# Only what fails, or holds by less than sign-off's own extraction may take away, is
# repaired, so that a clean top passes on unchanged. Hold is kept to 10 ps because sign-off
# read the AHB write-data inputs 8.6 ps short at FF where this stage had left 3 ps.
# Setup is kept to 12 ps because flat timing of the whole plane reads the top's input ports
# 7.3 ps tighter than this level does: in flat timing the tiles' registers are clocked about
# 13 ps later than the tile's timing view says, which moves the mean arrival that the port
# delays count from (ahb_hready to ahb_hreadyout: +6.5 ps here, -0.8 ps flat, first layout
# of this pass).
# The rerouted nets and the padded tree move slack again, by up to 12 ps at FF on scan
# hops inside the network, so a round that leaves a miss is followed by another, up to three.
set hold_target 10
set setup_target 12
set round 0
while {$round < 3 && ($setup_slack < $setup_target || $hold_slack < $hold_target || $worst_offset > 25.0 || $slew_faults)} {
  incr round
  begin_trial
  set measures [list $setup_slack $hold_slack $worst_offset]
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }

  remove_fillers
  global_route -start_incremental

  # Extraction moves the top's clusters by up to 15 ps against the tiles' registers, so the
  # structure is trimmed again and the tree evened out once more on the extracted wires
  if {$worst_offset > 25.0} {
    if {$round == 1} {
      unset_dont_touch [get_cells -quiet {clock_branch_* clock_stem_*}]
      tune_clock_structure routed
      set_dont_touch [get_cells -quiet {clock_branch_* clock_stem_*}]
    }
    unset_dont_touch [get_cells -quiet {clkbuf_* clock_pad* clock_trunk_*}]
    pad_clock_round
    group_clock_buffers
    set_dont_touch [get_cells -quiet {clkbuf_* clock_pad* clock_trunk_*}]
  }
  mend_slews
  if {$hold_slack < $hold_target} {
    repair_timing -hold -hold_margin $hold_target
    pad_hold_ends $hold_target
  }
  # Hold repair takes setup slack from the AHB inputs, so setup comes after it, without
  # removing the hold buffers, and hold is looked at once more without breaking setup
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_target} {
    repair_timing -setup -setup_margin $setup_target -skip_pin_swap -skip_last_gasp -skip_buffer_removal
    if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_target} {
      repair_timing -hold -hold_margin $hold_target
    }
  }
  release_strays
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
  detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect

  extract_wires $build/eco.spef
  read_sdc_checked $::env(FABRIC_PLANE_SDC)
  set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set worst_offset [tcl::mathfunc::max {*}[dict values [report_clock_balance $reports/eco_balance.rpt]]]
  with_output_to_variable slews { report_check_types -max_slew -violators }
  set slew_faults [regexp -all {VIOLATED} $slews]
  puts $report [format "after ECO round %d: setup %.1f ps, hold %.1f ps, clock offset %.1f ps, %d slew faults" \
    $round $setup_slack $hold_slack $worst_offset $slew_faults]

  # A round that leaves a measure worse than before, and short of its target, is taken back
  # with its wiring, and the ECO ends there, unless it brought a measure that was short to
  # its target and a round is left to mend the other: the clock trims move the port paths'
  # setup by 10 ps, which the next round's setup repair takes back.
  lassign $measures setup_before hold_before offset_before
  set worse [expr {($hold_slack < $hold_target && $hold_slack < $hold_before - 0.5)
    || ($setup_slack < $setup_target && $setup_slack < $setup_before - 0.5)
    || ($worst_offset > 25.0 && $worst_offset > $offset_before + 0.5)}]
  set gained [expr {($hold_before < $hold_target && $hold_slack >= $hold_target)
    || ($setup_before < $setup_target && $setup_slack >= $setup_target)
    || ($offset_before > 25.0 && $worst_offset <= 25.0)}]
  if {$worse && $gained && $round < 3} {
    puts $report "round $round kept: it met a target that was short, and the next round mends the rest"
  }
  if {$worse && (!$gained || $round == 3)} {
    end_trial -undo
    lassign $measures setup_slack hold_slack worst_offset
    extract_wires $build/eco.spef
    read_sdc_checked $::env(FABRIC_PLANE_SDC)
    report_clock_balance $reports/eco_balance.rpt
    puts $report "round $round taken back: setup, hold and clock offset as after round [expr {$round - 1}]"
    break
  }
  end_trial -keep
}
close $report

write_db $build/eco.odb
write_def $build/eco.def
