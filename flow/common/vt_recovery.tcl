# Vt recovery after the ECO stage, for port_tile or fabric_plane (VT_LEVEL)

# Cells with setup slack to spare move from LVT to RVT. The _L and _R masters
# of a cell share their LEF geometry and differ only in the implant layers, so
# a swap needs no new placement or routing; the script checks that nothing
# moved. The clock network stays LVT, so the clock arrival does not move.
set start_ms [clock milliseconds]
if {![info exists ::env(VT_LEVEL)] || $::env(VT_LEVEL) ni {port_tile fabric_plane}} {
  error "vt_recovery: set VT_LEVEL to port_tile or fabric_plane"
}
set level $::env(VT_LEVEL)

# Thresholds (ps)
# A cell is a candidate at 60 ps of setup slack at SS: the top's repair margin
# of 12 ps plus the dearest single swap seen on the release 1.1 tile (43 ps),
# so no one swap can take a path below the margin. A swapped cell whose slack
# falls under 30 ps, or whose hold slack falls under 10 ps, goes back.
set threshold 60.0
set keep 30.0
set hold_keep 10.0
set batch_sizes {200 25 1}
set setup_margin 12.0
set slvt_limit 28.0

# Load as the level's ECO stage does
if {$level eq "port_tile"} {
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
  read_db $build_dir/eco.odb
  set ::clock_tree_built 1
  load_constraints
  set_propagated_clock [all_clocks]
  proc reload_constraints {} {}
} else {
  # The top's setup.tcl reads the libraries without corners, so, as in its eco.tcl, the
  # loading is spelled out here, the tiles timed by their views in both corners
  source flow/common/checks.tcl
  set build_dir $::env(FABRIC_PLANE_DIR)
  define_corners slow fast
  foreach lib [concat $::env(KIT_SLOW_LIBS) $::env(SRAM_LIBS) $::env(FABRIC_PLANE_TILE_LIB)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(KIT_FAST_LIBS) $::env(SRAM_LIBS) $::env(FABRIC_PLANE_TILE_FAST_LIB)] {
    read_liberty -corner fast $lib
  }
  read_db $build_dir/eco.odb
  set_dont_use $::env(FABRIC_PLANE_DONT_USE)
  set ::clock_tree_built 1
  read_sdc_checked $::env(FABRIC_PLANE_SDC)
  set_propagated_clock [all_clocks]
  source flow/common/wire_rc.tcl
  # The top's port delays count from the extracted clock arrival, so its SDC is read again
  # behind each SPEF, as its eco.tcl does
  proc reload_constraints {} { read_sdc_checked $::env(FABRIC_PLANE_SDC) }
}
set reports $build_dir/reports
file mkdir $reports
set block [ord::get_db_block]
set db [ord::get_db]

# Extraction as in eco.tcl
extract_wires $build_dir/vt_before.spef
reload_constraints

# ---------------------------------------------------------------- measures

proc ps {value} { sta::time_sta_ui $value }
proc setup_ss {} { ps [sta::worst_slack_scene [sta::find_scene slow] max] }
proc hold_ff {} { ps [sta::worst_slack_scene [sta::find_scene fast] min] }

# Drivers without parasitics: the swaps keep the nets, so the SPEF must stay on all of them
proc unannotated {} {
  with_output_to_variable text { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated} $text -> count]} {
    error "vt_recovery: cannot read report_parasitic_annotation: $text"
  }
  return $count
}

# Power at SS in W: total, standard-cell leakage (macros taken out) and total leakage
proc power_ss {} {
  set power [sta::design_power [sta::find_scene slow]]
  set total [lindex $power 3]
  set leakage [lindex $power 2]
  set macro_leakage [lindex $power 18]
  set pad_leakage [lindex $power 22]
  list $total [expr {$leakage - $macro_leakage - $pad_leakage}] $leakage \
    [expr {[lindex $power 0] + [lindex $power 1]}]
}

# Threshold mix as finish.tcl counts it: no fill, no taps, no macros
proc vt_mix {} {
  set mix [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match FILLER* $name] || [string match TAPCELL* $name]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
      dict incr mix $flavour
    }
  }
  return $mix
}

# Checksum of the layout apart from the masters' names: every instance's place,
# orientation, status and size, every net's wire (length, shapes, box) and special wires
proc layout_sum {} {
  set block [ord::get_db_block]
  set text {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    append text [$inst getName] " " [$inst getLocation] " " [$inst getOrient] " " \
      [$inst getPlacementStatus] " " [$master getWidth] " " [$master getHeight] "\n"
  }
  set wires 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    append text [$net getName] " " [llength [$net getITerms]] " " [llength [$net getSWires]]
    if {$wire ne "NULL"} {
      incr wires
      set box [$wire getBBox]
      append text " " [$wire getLength] " " [$wire length] " " [$wire count] " " \
        [$box xMin] " " [$box yMin] " " [$box xMax] " " [$box yMax]
    }
    append text "\n"
  }
  list [format %08x [zlib crc32 $text]] [llength [$block getInsts]] $wires
}

# Worst slack through a cell, over its signal pins: setup (max) or hold (min). The pin's
# slack is the worst over both corners; at FF setup is far looser (78 ps against 17 on the
# tile), so for setup it is the slow corner's.
proc cell_slack {inst kind} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_$kind]
    if {$slack ne "" && [string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Setup and hold ends at or under the keep level: the swaps should add few of them
proc ends_under {kind level} {
  llength [find_timing_paths -path_delay $kind -group_path_count 1000000 -endpoint_path_count 1 -slack_max $level]
}

set setup0 [setup_ss]
set near0 [list [ends_under max $keep] [ends_under min $hold_keep]]
set hold0 [hold_ff]
set power0 [power_ss]
set mix0 [vt_mix]
set sum0 [layout_sum]
set unannotated0 [unannotated]
# max(pre-swap WNS, margin) where the ECO stage met its margin, which is then the pre-swap
# WNS; where it did not, the pre-swap WNS, since no swap can raise WNS to the margin
set setup_floor [expr {$setup0 >= $setup_margin ? max($setup0, $setup_margin) : $setup0}]
set hold_floor $hold0
puts [format "vt_recovery: before: setup %.2f ps at SS, hold %.2f ps at FF, leakage %.4g W" $setup0 $hold0 [lindex $power0 2]]

# ---------------------------------------------------------------- candidates

# Left out:
#  - fill and tap cells (no logic; the rows keep their implants),
#  - cells on the clock network: any output that the timer sees as clock, or on a net that
#    the tree marked CLOCK, and every ICG: the tree's buffers and gates stay LVT so that the
#    clock arrival and the balance built by clock.tcl and eco.tcl do not move,
#  - dont_touch cells (the top's tree and pads are held so) and spare cells, which a
#    metal-only change needs in LVT,
#  - cells whose RVT master is missing or differs in size or pins.
# Flops may move like any other cell: their setup is in the slack of their D pin and the
# hold check below covers a longer hold time.
#  - at the top, every cell on a path to an output port. The flow times those paths with
#    the common-path credit between the launching register and the mean arrival that the
#    output delay counts from, which the chip, timing the plane through its view, does not
#    get, so their slack here overstates the chip's by up to 52 ps (ingress7_ready in the
#    first layout of release 1.4: -4.0 ps without the credit, +48.1 with it).
set excluded [dict create clock 0 dont_touch 0 spare 0 no_twin 0 output_path 0]
set output_cone [dict create]
if {$level eq "fabric_plane"} {
  foreach cell [get_fanin -to [all_outputs] -flat -only_cells] {
    # The top instance, whose name is empty, stands for the input ports
    if {[get_full_name $cell] ne ""} {
      dict set output_cone [[sta::sta_to_db_inst $cell] getName] 1
    }
  }
}
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base]} continue
  if {[$master isBlock] || [string match FILLER* $name] || [string match TAPCELL* $name]} continue
  if {![$inst isPlaced]} continue
  if {[string match spare_* [$inst getName]]} {
    dict incr excluded spare
    continue
  }
  set on_clock [string match ICG* $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {($net ne "NULL" && [$net getSigType] eq "CLOCK") || [sta::is_clock [sta::db_to_sta_pin $iterm]]} {
      set on_clock 1
    }
  }
  if {$on_clock} {
    dict incr excluded clock
    continue
  }
  if {[$inst isDoNotTouch]} {
    dict incr excluded dont_touch
    continue
  }
  if {[dict exists $output_cone [$inst getName]]} {
    dict incr excluded output_path
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_R]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]
      || [lsort [lmap m [$twin getMTerms] {$m getName}]] ne [lsort [lmap m [$master getMTerms] {$m getName}]]
      || [llength [get_lib_cells -quiet */${base}_ASAP7_75t_R]] < 2} {
    dict incr excluded no_twin
    continue
  }
  lappend candidates [list $inst $master $twin]
}

# ---------------------------------------------------------------- batches

# Passes of falling batch size. In each pass the cells are taken by slack, most first, and
# each cell's slack is read again just before its batch, since earlier batches take slack
# from shared paths. A cell below the threshold then is left for good (slack only falls as
# cells swap). After a batch is timed, its cells that broke the keep level or lost hold go
# back; if the whole design then breaks a floor, the rest of the batch goes back too. What
# went back is tried again in the next pass, in smaller batches.
set swapped {}
set stats [dict create below_threshold 0 keep 0 hold 0 floor 0 batches 0 undone_batches 0]
set pending $candidates
foreach size $batch_sizes {
  set scored {}
  foreach entry $pending {
    lappend scored [list {*}$entry [cell_slack [lindex $entry 0] max]]
  }
  set scored [lsort -real -decreasing -index 3 $scored]
  set retry {}
  set at 0
  while {$at < [llength $scored]} {
    set batch {}
    while {[llength $batch] < $size && $at < [llength $scored]} {
      lassign [lindex $scored $at] inst master twin
      incr at
      set slack [cell_slack $inst max]
      if {$slack < $threshold} {
        dict incr stats below_threshold
        continue
      }
      lappend batch [list $inst $master $twin [cell_slack $inst min]]
    }
    if {![llength $batch]} continue
    dict incr stats batches
    foreach entry $batch {
      lassign $entry inst master twin
      $inst swapMaster $twin
    }
    set kept {}
    set back {}
    foreach entry $batch {
      lassign $entry inst master twin hold_before
      set hold_now [cell_slack $inst min]
      if {[cell_slack $inst max] < $keep} {
        lappend back $entry
        dict incr stats keep
      } elseif {$hold_now < $hold_before && $hold_now < $hold_keep} {
        lappend back $entry
        dict incr stats hold
      } else {
        lappend kept $entry
      }
    }
    foreach entry $back {
      [lindex $entry 0] swapMaster [lindex $entry 1]
    }
    if {[llength $kept] && ([setup_ss] < $setup_floor || [hold_ff] < $hold_floor)} {
      foreach entry $kept {
        [lindex $entry 0] swapMaster [lindex $entry 1]
      }
      dict incr stats floor [llength $kept]
      dict incr stats undone_batches
      set back [concat $back $kept]
      set kept {}
    }
    foreach entry $kept {
      lappend swapped [lindex $entry 0]
    }
    foreach entry $back {
      lappend retry [lrange $entry 0 2]
    }
  }
  puts "vt_recovery: batches of $size: [llength $swapped] cells swapped so far, [llength $retry] sent back"
  set pending $retry
  if {![llength $pending]} break
}
set not_swapped_last [llength $pending]

# Slew
# An RVT driver is weaker, and a swapped driver of a long wire left 350 ps of slew at its far
# end against the 320 ps limit. Such drivers go back to LVT until no load breaks the limit.
set slew_back 0
for {set pass 0} {$pass < 5} {incr pass} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set undone 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [[sta::sta_to_db_pin $driver] getInst]
      set index [lsearch -exact $swapped $inst]
      if {$index < 0} continue
      regsub {_ASAP7_75t_R$} [[$inst getMaster] getName] _ASAP7_75t_L lvt
      $inst swapMaster [$db findMaster $lvt]
      set swapped [lreplace $swapped $index $index]
      incr undone
    }
  }
  incr slew_back $undone
  if {!$undone} break
}
dict set stats slew $slew_back

# ---------------------------------------------------------------- after

set setup1 [setup_ss]
set near1 [list [ends_under max $keep] [ends_under min $hold_keep]]
set hold1 [hold_ff]
set power1 [power_ss]
set mix1 [vt_mix]
set sum1 [layout_sum]
set unannotated1 [unannotated]
if {$setup1 < $setup_floor || $hold1 < $hold_floor} {
  error "vt_recovery: the floors broke: setup $setup1 (floor $setup_floor), hold $hold1 (floor $hold_floor)"
}
if {$unannotated1 != $unannotated0} {
  error "vt_recovery: drivers without parasitics went from $unannotated0 to $unannotated1"
}
if {$sum1 ne $sum0} {
  error "vt_recovery: placement or wires changed: $sum0 before, $sum1 after"
}

# Timing on a fresh extraction of the same wires, as the next stage will see it
extract_wires $build_dir/vt.spef
reload_constraints
set setup2 [setup_ss]
set hold2 [hold_ff]
if {$setup2 < $setup_floor - 0.05 || $hold2 < $hold_floor - 0.05} {
  error "vt_recovery: on the new extraction setup is $setup2 and hold $hold2 ps, below the floors $setup_floor and $hold_floor"
}

set counted0 [tcl::mathop::+ {*}[dict values $mix0]]
set counted1 [tcl::mathop::+ {*}[dict values $mix1]]
set slvt_share [expr {100.0 * [dict get $mix1 SL] / $counted1}]
set elapsed [expr {([clock milliseconds] - $start_ms) / 1000.0}]

set report [open $reports/vt_recovery.rpt w]
puts $report "Vt recovery of $level: LVT to RVT on cells with setup slack to spare, from $build_dir/eco.odb"
puts $report [format "threshold %.1f ps, keep %.1f ps, hold keep %.1f ps, batches %s" $threshold $keep $hold_keep $batch_sizes]
puts $report [format "floors: setup at SS %.2f ps, hold at FF %.2f ps" $setup_floor $hold_floor]
puts $report ""
puts $report [format "%-34s %d" "LVT cells considered" [expr {[llength $candidates] + [tcl::mathop::+ {*}[dict values $excluded]]}]]
puts $report [format "%-34s %d clock network, %d dont_touch, %d spare, %d without RVT twin, %d on output paths" \
  "left out" [dict get $excluded clock] [dict get $excluded dont_touch] [dict get $excluded spare] \
  [dict get $excluded no_twin] [dict get $excluded output_path]]
puts $report [format "%-34s %d" "candidates" [llength $candidates]]
set swapped_flops [llength [lmap inst $swapped {
  expr {[get_property [sta::db_inst_to_sta $inst] is_sequential] ? $inst : [continue]}
}]]
puts $report [format "%-34s %d (%d of them registers)" "cells swapped LVT to RVT" [llength $swapped] $swapped_flops]
puts $report [format "%-34s %d below threshold, %d sent back at the last pass" "not swapped" \
  [dict get $stats below_threshold] $not_swapped_last]
puts $report [format "%-34s %d batches, %d sent back for keep, %d for hold, %d by %d whole-batch undos" "work" \
  [dict get $stats batches] [dict get $stats keep] [dict get $stats hold] [dict get $stats floor] [dict get $stats undone_batches]]
puts $report [format "%-34s %d" "back to LVT for slew" [dict get $stats slew]]
puts $report ""
puts $report [format "%-34s %12s %12s" "" before after]
foreach flavour {L R SL} {
  puts $report [format "%-34s %6d %4.1f %% %6d %4.1f %%" "cells ${flavour}VT" \
    [dict get $mix0 $flavour] [expr {100.0 * [dict get $mix0 $flavour] / $counted0}] \
    [dict get $mix1 $flavour] [expr {100.0 * [dict get $mix1 $flavour] / $counted1}]]
}
puts $report [format "%-34s %12d %12d" "cells without fill" $counted0 $counted1]
puts $report [format "%-34s %12.2f %12.2f" "setup WNS at SS (ps)" $setup0 $setup1]
puts $report [format "%-34s %12.2f %12.2f" "hold WNS at FF (ps)" $hold0 $hold1]
puts $report [format "%-34s %12d %12d" [format "setup ends under %.0f ps" $keep] [lindex $near0 0] [lindex $near1 0]]
puts $report [format "%-34s %12d %12d" [format "hold ends under %.0f ps" $hold_keep] [lindex $near0 1] [lindex $near1 1]]
puts $report [format "%-34s %12s %12.2f" "setup WNS at SS, new extraction" "" $setup2]
puts $report [format "%-34s %12s %12.2f" "hold WNS at FF, new extraction" "" $hold2]
puts $report [format "%-34s %12.4g %12.4g" "leakage at SS, std cells (W)" [lindex $power0 1] [lindex $power1 1]]
puts $report [format "%-34s %12.4g %12.4g" "leakage at SS, all (W)" [lindex $power0 2] [lindex $power1 2]]
puts $report [format "%-34s %12.4g %12.4g" "dynamic power at SS (W)" [lindex $power0 3] [lindex $power1 3]]
puts $report [format "%-34s %12.4g %12.4g" "total power at SS (W)" [lindex $power0 0] [lindex $power1 0]]
puts $report [format "%-34s %.1f %% (limit %.0f %%): %s" "SLVT share" $slvt_share $slvt_limit \
  [expr {$slvt_share <= $slvt_limit ? "ok" : "ABOVE THE LIMIT"}]]
puts $report [format "%-34s %s, %d instances, %d wired nets, before and after" "layout checksum" {*}$sum1]
puts $report [format "%-34s %d before, %d after" "drivers without parasitics" $unannotated0 $unannotated1]
puts $report [format "%-34s %.1f s" "run time" $elapsed]
puts $report ""
puts $report "leakage at SS by group (report_power -scene slow):"
close $report
report_power -scene slow >> $reports/vt_recovery.rpt
set report [open $reports/vt_recovery.rpt a]
puts $report ""
puts $report "cells swapped (instance, RVT master):"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $swapped] {
  puts $report "  [$inst getName] [[$inst getMaster] getName]"
}
close $report
if {$slvt_share > $slvt_limit} {
  error "vt_recovery: SLVT is [format %.1f $slvt_share] % of the cells, above $slvt_limit %"
}

write_db $build_dir/vt.odb
write_def $build_dir/vt.def
