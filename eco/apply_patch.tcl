# Functional ECO on a routed database: procedures shared by both levels
#
# The patch file (eco/derive_patch.py) lists the gates to add, where each of
# their pins connects, and the register pins and ports that move to the new
# cones. Everything here works through the database, so no start cell moves.

proc eco_net {ref} {
  set block [ord::get_db_block]
  set kind [lindex $ref 0]
  set name [lindex $ref 1]
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "ECO: no net on port $name"
      }
      # Behind an input buffer the new loads leave the port's drive alone
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
          foreach iterm [$buffer getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
              return [$iterm getNet]
            }
          }
        }
      }
      return $net
    }
    instance {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "ECO: no instance $name in the database"
      }
      set iterm [$inst findITerm [lindex $ref 2]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "ECO: no net on $name/[lindex $ref 2]"
      }
      return [$iterm getNet]
    }
  }
  error "ECO: unknown net reference $ref"
}

# A location for every new cell: the mean of the pins that it drives, found
# by repeated averaging over the new cells themselves, so each cone gathers
# at the register or port that it feeds and only its inputs run far. Nets
# of more than four pins, such as a copied reset tree, would pull a cell to
# the middle of their loads, so they count only for a cell that has no
# other, and a cell that drives nothing takes the pins that drive it.
proc eco_locate {new_insts} {
  set anchors [dict create]
  set links [dict create]
  foreach inst $new_insts {
    set name [$inst getName]
    foreach side {output input} {
      foreach reach {narrow wide} {
        set fixed {}
        set moving {}
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] != ($side eq "output")} continue
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
          set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
          if {$pins > 24 || ($reach eq "narrow" && $pins > 4)} continue
          foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {$side eq "output" && [$other isOutputSignal]} continue
            if {$side eq "input" && ![$other isOutputSignal]} continue
            if {[lsearch -exact $new_insts $other_inst] >= 0} {
              lappend moving [$other_inst getName]
            } else {
              lappend fixed [lrange [$other getAvgXY] 1 2]
            }
          }
          foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend fixed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
          }
        }
        if {[llength $fixed] || [llength $moving]} break
      }
      if {[llength $fixed] || [llength $moving]} break
    }
    dict set anchors $name $fixed
    dict set links $name $moving
  }

  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set position [dict create]
  foreach name [dict keys $anchors] {
    dict set position $name [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  }
  for {set round 0} {$round < 50} {incr round} {
    foreach name [dict keys $anchors] {
      set points [dict get $anchors $name]
      foreach other [dict get $links $name] {
        lappend points [dict get $position $other]
      }
      if {![llength $points]} continue
      set x 0.0
      set y 0.0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      dict set position $name [list [expr {int($x / [llength $points])}] [expr {int($y / [llength $points])}]]
    }
  }
  foreach inst $new_insts {
    lassign [dict get $position [$inst getName]] x y
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# Adds the patch's cells and connects them; returns the new instances and
# the nets whose connections changed
proc eco_apply {patch_file} {
  source $patch_file
  set block [ord::get_db_block]
  set db [ord::get_db]
  set new_insts {}
  set touched [dict create]
  set old_drivers {}

  # Gates of the cones
  foreach cell $patch_cells {
    lassign $cell name master_name origin
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "ECO: no master $master_name"
    }
    if {[$block findInst $name] ne "NULL"} {
      error "ECO: instance $name exists already"
    }
    lappend new_insts [odb::dbInst_create $block $master $name]
  }

  # New registers, as their scan twins under their synthesis names
  set new_registers {}
  foreach register $patch_registers {
    lassign $register name master_name
    set twin [scan_twin $master_name]
    if {$twin eq ""} {
      error "ECO: register $name ($master_name) has no scan twin"
    }
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    lappend new_insts $inst
    lappend new_registers $inst
  }

  # Pins of the new cells
  set clock_pins {}
  foreach entry $patch_pins {
    set inst [$block findInst [lindex $entry 0]]
    set iterm [$inst findITerm [lindex $entry 1]]
    if {$iterm eq "NULL"} {
      error "ECO: [lindex $entry 0] has no pin [lindex $entry 1]"
    }
    if {[lindex $entry 2] eq "clock"} {
      lappend clock_pins [list $inst $iterm [lrange $entry 3 end]]
      continue
    }
    set net [eco_net [lrange $entry 2 end]]
    $iterm connect $net
    dict set touched [$net getName] $net
  }

  # Register pins and ports that move to the new cones
  foreach entry $patch_rewires {
    lassign $entry kind owner pin
    set net [eco_net [lrange $entry 3 end]]
    if {$kind eq "pin"} {
      set iterm [[$block findInst $owner] findITerm $pin]
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
    } else {
      # A port keeps its buffer: the new cone drives the buffer's input
      set bterm [$block findBTerm $owner]
      set old [$bterm getNet]
      set buffer_input ""
      if {[llength [$old getITerms]] == 1} {
        set driver [lindex [$old getITerms] 0]
        set buffer [$driver getInst]
        if {[$driver isOutputSignal] && [string match BUF* [[$buffer getMaster] getName]]} {
          foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} {
              set buffer_input $iterm
            }
          }
        }
      }
      if {$buffer_input ne ""} {
        set old [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $net
      } else {
        $bterm disconnect
        $bterm connect $net
      }
    }
    if {$old ne "NULL"} {
      dict set touched [$old getName] $old
      lappend old_drivers $old
    }
    dict set touched [$net getName] $net
  }

  return [list $new_insts $new_registers $clock_pins $touched $old_drivers]
}

# Removes the gates that drove only what the patch replaced, back to the
# first gate that still has a load
proc eco_sweep {old_nets touched_name} {
  upvar $touched_name touched
  set block [ord::get_db_block]
  set removed {}
  set queue [lmap net $old_nets { $net getName }]
  while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [$net getBTerms] ne ""} continue
    set driver ""
    set has_load 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        set has_load 1
      }
    }
    if {$has_load || $driver eq ""} continue
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} continue
    # Only a gate whose every output has lost its loads goes
    set live 0
    set inputs {}
    foreach iterm [$driver getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net isSpecial]} continue
      if {[$iterm isOutputSignal]} {
        foreach other [$pin_net getITerms] {
          if {![$other isOutputSignal]} {
            set live 1
          }
        }
        if {[$pin_net getBTerms] ne ""} {
          set live 1
        }
      } else {
        lappend inputs $pin_net
      }
    }
    if {$live} continue
    lappend removed [list [$driver getName] [$master getName]]
    set outputs {}
    foreach iterm [$driver getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net ne "NULL" && [$iterm isOutputSignal]} {
        lappend outputs $pin_net
      }
    }
    odb::dbInst_destroy $driver
    foreach pin_net $outputs {
      dict unset touched [$pin_net getName]
      if {[llength [$pin_net getITerms]] == 0 && [llength [$pin_net getBTerms]] == 0} {
        odb::dbNet_destroy $pin_net
      }
    }
    foreach pin_net $inputs {
      dict set touched [$pin_net getName] $pin_net
      lappend queue [$pin_net getName]
    }
  }
  return $removed
}

# Nearest placed register whose clock pin sits on a tree leaf of the named
# clock, among the registers that the patched synthesis clocks alike
proc eco_connect_clocks {clock_pins touched_name} {
  upvar $touched_name touched
  set block [ord::get_db_block]
  foreach entry $clock_pins {
    lassign $entry inst iterm peers
    lassign [$inst getLocation] x y
    set best ""
    set best_distance ""
    foreach peer [lindex $peers 1] {
      set peer_inst [$block findInst $peer]
      if {$peer_inst eq "NULL"} continue
      set peer_clock [[$peer_inst findITerm CLK] getNet]
      if {$peer_clock eq "NULL"} continue
      lassign [$peer_inst getLocation] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $peer_clock
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "ECO: no clock leaf for [$inst getName]"
    }
    $iterm connect $best
    dict set touched [$best getName] $best
    puts "ECO: [$inst getName] clocked from [$best getName], [expr {$best_distance / 1000.0}] um from its peer"
  }
}

# Each new register joins the chain of its nearest scan register, just ahead
# of it, and takes that register's scan enable
proc eco_stitch {new_registers touched_name} {
  upvar $touched_name touched
  set block [ord::get_db_block]
  set stitched {}
  foreach inst $new_registers {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance ""
    foreach other [$block getInsts] {
      if {$other eq $inst || [lsearch -exact $new_registers $other] >= 0} continue
      set si [$other findITerm SI]
      if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
      lassign [$other getLocation] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "ECO: no scan register near [$inst getName]"
    }
    set link [[$best findITerm SI] getNet]
    set enable [[$best findITerm SE] getNet]
    set output [[$inst findITerm QN] getNet]
    [$inst findITerm SI] connect $link
    [$inst findITerm SE] connect $enable
    [$best findITerm SI] disconnect
    [$best findITerm SI] connect $output
    foreach net [list $link $enable $output] {
      dict set touched [$net getName] $net
    }
    lappend stitched [list [$inst getName] [$best getName]]
  }
  return $stitched
}

# Legalizes the new cells into free sites while every start cell is locked.
# Where the free sites near a cell are too few, the fill gives way further.
proc eco_legalize {new_insts} {
  set block [ord::get_db_block]
  set wanted [dict create]
  foreach inst $new_insts {
    dict set wanted [$inst getName] [$inst getLocation]
  }
  set placed 0
  foreach reach {{2 1} {4 2} {8 4} {16 8}} {
    foreach inst $new_insts {
      $inst setLocation {*}[dict get $wanted [$inst getName]]
      $inst setPlacementStatus PLACED
    }
    eco_clear_fill $new_insts {*}$reach
    set locked {}
    foreach inst [$block getInsts] {
      if {[lsearch -exact $new_insts $inst] >= 0} continue
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set failed [catch {detailed_placement} message]
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    if {!$failed} {
      set placed 1
      break
    }
    puts "ECO: legalization failed with fill cleared within [lindex $reach 0] um ($message)"
  }
  if {!$placed} {
    error "ECO: the new cells find no free sites"
  }
  check_placement -verbose
}

# Rips up and routes again every net whose pins changed. Incremental global
# routing must have been started before the changes (global_route
# -start_incremental), or it misses some of them.
proc eco_route {touched_name min_layer max_layer drc_report} {
  upvar $touched_name touched
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
  eco_check_wires
}

# Every signal net with two pins or more must have wires
proc eco_check_wires {} {
  set open_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend open_nets [$net getName]
    }
  }
  if {[llength $open_nets]} {
    error "ECO: [llength $open_nets] nets have no wires, such as [lrange $open_nets 0 4]"
  }
}

# Fill gives way only around the places that the new cells want, so the rest
# of the fill stays as it was. Reach is in um across and in rows up and down.
proc eco_clear_fill {new_insts {reach_um 2} {reach_rows 1}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach_x [expr {int($reach_um * $dbu)}]
  set reach_y [expr {int(($reach_rows + 0.2) * 0.27 * $dbu)}]
  set windows {}
  foreach inst $new_insts {
    lassign [$inst getLocation] x y
    lappend windows [list [expr {$x - $reach_x}] [expr {$y - $reach_y}] [expr {$x + $reach_x}] [expr {$y + $reach_y}]]
  }
  set cleared 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbInst_destroy $inst
        incr cleared
        break
      }
    }
  }
  puts "ECO: $cleared fill cells removed within $reach_um um and $reach_rows rows of the new cells"
  return $cleared
}

# What the run record needs: every added and removed cell and every rerouted net
proc eco_write_record {report new_insts removed stitched touched_name} {
  upvar $touched_name touched
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  puts $report "cells added: [llength $new_insts]"
  puts $report "cells removed: [llength $removed]"
  puts $report "nets rerouted: [dict size $touched]"
  foreach pair $stitched {
    puts $report "scan: [lindex $pair 0] joins the chain ahead of [lindex $pair 1]"
  }
  puts $report ""
  puts $report "added cells (master, x and y in um)"
  foreach inst $new_insts {
    lassign [$inst getLocation] x y
    puts $report [format "  %-48s %-24s %9.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
  puts $report ""
  puts $report "removed cells (master)"
  foreach cell $removed {
    puts $report [format "  %-48s %s" {*}$cell]
  }
  puts $report ""
  puts $report "rerouted nets"
  foreach name [lsort [dict keys $touched]] {
    puts $report "  $name"
  }
}

# GDS through the kit's stream script, with every LEF named in full and the
# given layouts merged in
proc eco_write_gds {design eco_dir lefs extra_gds} {
  set gds_dir $eco_dir/gds
  file mkdir $gds_dir
  set lef_entries [lmap lef $lefs { format "<lef-files>%s</lef-files>" [file normalize $lef] }]
  set tech_file [open $::env(PLATFORM_DIR)/KLayout/asap7.lyt]
  set tech_text [read $tech_file]
  close $tech_file
  regsub {<lef-files>[^<]*</lef-files>} $tech_text [join $lef_entries "\n   "] tech_text
  regsub {<base-path>[^<]*</base-path>} $tech_text "<base-path>$::env(PLATFORM_DIR)/KLayout/</base-path>" tech_text
  set tech_file [open $gds_dir/asap7.lyt w]
  puts -nonewline $tech_file $tech_text
  close $tech_file

  set in_gds [lmap vt {L R SL} { format %s/gds/asap7sc7p5t_28_%s_220121a.gds $::env(PLATFORM_DIR) $vt }]
  foreach gds $extra_gds {
    lappend in_gds [file normalize $gds]
  }
  set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
  exec klayout -zz -rd design_name=$design -rd in_def=[file normalize $eco_dir/final.def] \
    -rd in_files=[join $in_gds] -rd seal_file= -rd out_file=[file normalize $eco_dir/final.gds] \
    -rd tech_file=[file normalize $gds_dir/asap7.lyt] -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py > $gds_dir/stream.log 2>@1
}

# Instance names of the database as it stands
proc eco_instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Instances that are not in the given set of names, fill aside
proc eco_added_since {names} {
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {![dict exists $names [$inst getName]]} {
      lappend added $inst
    }
  }
  return $added
}

# Repair may size and buffer only what the ECO added: every start cell, and
# every net that no new cell touches, is held with dont_touch while it runs.
# repair_design is left out, because on the routed top it buffers thousands
# of old nets for estimated slew. A margin of "" skips that side.
proc eco_repair {names setup_margin hold_margin} {
  set block [ord::get_db_block]
  # Locked too, since repair legalizes its buffers and would push neighbours
  set held_insts {}
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $names [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend held_insts $inst
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set new 0
    foreach iterm [$net getITerms] {
      if {![dict exists $names [[$iterm getInst] getName]]} {
        set new 1
        break
      }
    }
    if {!$new} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  if {$setup_margin ne ""} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal
  }
  if {$hold_margin ne ""} {
    repair_timing -hold -hold_margin $hold_margin
  }
  foreach inst $held_insts {
    $inst setDoNotTouch 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
}

# A round of repair on extracted wires: repair, legalize what it added, and
# route the nets that it touched
proc eco_repair_round {names touched_name setup_margin hold_margin min_layer max_layer drc_report} {
  upvar $touched_name touched
  set state [dict create]
  foreach inst [eco_added_since $names] {
    dict set state [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  # Repair needs free sites for its buffers, so the fill goes out until the
  # round is routed
  remove_fillers
  global_route -start_incremental
  eco_repair $names $setup_margin $hold_margin
  set eco_insts [eco_added_since $names]
  eco_legalize $eco_insts
  set round_nets [dict create]
  foreach inst $eco_insts {
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $state [$inst getName]] && [dict get $state [$inst getName]] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set round_nets [$net getName] $net
        dict set touched [$net getName] $net
      }
    }
  }
  if {![dict size $round_nets]} {
    global_route -end_incremental
    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    return 0
  }
  eco_route round_nets $min_layer $max_layer $drc_report
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  return [dict size $round_nets]
}

# A new cell that reads an old signal takes it from the nearest net of that
# signal's buffer tree, not from the root, which may lie across the block
proc eco_retap {new_insts touched_name} {
  upvar $touched_name touched
  set retapped 0
  foreach inst $new_insts {
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[string match net_eco_* [$net getName]]} continue

      # The tree: nets behind buffers that the ECO did not add
      set best $net
      set best_distance [eco_net_distance $net $inst $x $y]
      set frontier [list $net]
      set seen [dict create [$net getName] 1]
      for {set depth 0} {$depth < 8 && [llength $frontier] && [dict size $seen] < 400} {incr depth} {
        set next {}
        foreach tree_net $frontier {
          foreach load [$tree_net getITerms] {
            if {[$load isOutputSignal]} continue
            set buffer [$load getInst]
            if {![string match BUF* [[$buffer getMaster] getName]] || [lsearch -exact $new_insts $buffer] >= 0} continue
            foreach output [$buffer getITerms] {
              if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
              set branch [$output getNet]
              if {[dict exists $seen [$branch getName]]} continue
              dict set seen [$branch getName] 1
              lappend next $branch
              set distance [eco_net_distance $branch $inst $x $y]
              if {$distance < $best_distance} {
                set best $branch
                set best_distance $distance
              }
            }
          }
        }
        set frontier $next
      }
      if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        dict set touched [$best getName] $best
        incr retapped
      }
    }
  }
  puts "ECO: $retapped pins of new cells moved to a nearer net of their signal's buffer tree"
}

# Distance from a point to the nearest pin of a net, other than the cell's own
proc eco_net_distance {net inst x y} {
  set best ""
  foreach other [$net getITerms] {
    if {[$other getInst] eq $inst} continue
    lassign [$other getAvgXY] ok px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  if {$best eq ""} {
    return 1e12
  }
  return $best
}

# The whole patch: cells in, old cones out, places, clocks and scan
proc eco_patch {patch_file touched_name} {
  upvar $touched_name touched
  set start_names [eco_instance_names]
  global_route -start_incremental
  lassign [eco_apply $patch_file] new_insts new_registers clock_pins touched old_nets
  set removed [eco_sweep $old_nets touched]
  eco_locate $new_insts
  eco_legalize $new_insts
  eco_retap $new_insts touched
  eco_isolate $new_insts touched
  eco_connect_clocks $clock_pins touched
  set stitched [eco_stitch $new_registers touched]
  return [list $start_names $removed $stitched]
}

proc eco_slacks {} {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Setup on estimates first, then routing, then up to three rounds of repair
# on extracted wires until both sides hold their targets
proc eco_close {start_names touched_name setup_target hold_target min_layer max_layer report eco_dir} {
  upvar $touched_name touched
  eco_repair $start_names $setup_target ""
  set eco_insts [eco_added_since $start_names]
  eco_legalize $eco_insts
  foreach inst $eco_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts $report [format "setup repaired on estimates: setup %.1f ps, hold %.1f ps" {*}[eco_slacks]]

  eco_route touched $min_layer $max_layer $eco_dir/reports/eco_drc.rpt
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect

  define_process_corner -ext_model_index 0 X
  for {set round 1} {1} {incr round} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $eco_dir/final.spef
    read_spef $eco_dir/final.spef
    lassign [eco_slacks] setup hold
    puts $report [format "routed, round %d, extracted wires: setup %.1f ps, hold %.1f ps" $round $setup $hold]
    if {($setup >= $setup_target && $hold >= $hold_target) || $round > 3} break
    set nets [eco_repair_round $start_names touched $setup_target $hold_target $min_layer $max_layer \
      $eco_dir/reports/eco_drc_$round.rpt]
    puts $report "round $round rerouted $nets nets"
    if {!$nets} break
  }
}

# New loads far from an old net's driver would slow the old paths with their
# wire, so they get a buffer of their own beside that driver
proc eco_isolate {new_insts touched_name {reach_um 20}} {
  upvar $touched_name touched
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set far [dict create]
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[string match net_eco_* [$net getName]]} continue
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
      if {$driver eq "" || [lsearch -exact $new_insts [$driver getInst]] >= 0} continue
      # A gate that drives an output port's buffer stays on the old net, as
      # the gate that it replaces did, so the port's path gains no stage
      if {[eco_feeds_port $inst]} continue
      lassign [$driver getAvgXY] ok dx dy
      lassign [$iterm getAvgXY] ok lx ly
      if {abs($dx - $lx) + abs($dy - $ly) > $reach_um * $dbu} {
        dict lappend far [$net getName] $iterm
      }
    }
  }
  set isolated {}
  foreach name [lsort [dict keys $far]] {
    set net [$block findNet $name]
    set index [llength $isolated]
    set buffer [odb::dbInst_create $block $master eco_isolate_$index]
    set branch [odb::dbNet_create $block net_eco_isolate_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach iterm [dict get $far $name] {
      $iterm disconnect
      $iterm connect $branch
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lassign [$other getAvgXY] ok x y
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      }
    }
    $buffer setPlacementStatus PLACED
    dict set touched [$net getName] $net
    dict set touched [$branch getName] $branch
    lappend isolated $buffer
  }
  if {[llength $isolated]} {
    eco_legalize $isolated
  }
  puts "ECO: [llength $isolated] old nets give their far new loads a buffer of their own"
  return $isolated
}

# Whether a cell drives an output port, straight or through one buffer
proc eco_feeds_port {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      return 1
    }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set buffer [$load getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} continue
      foreach output [$buffer getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# The ECO of one level on its loaded start database: patch, repair, route,
# reports and the record, then the database, DEF and netlist. Setup may lose
# at most 3 ps of release 1.0's margin, and never go below the release's own
# margin at that level; hold keeps the release's target.
proc eco_run {start_dir eco_dir setup_floor hold_target min_layer max_layer} {
  read_spef $start_dir/final.spef
  set report [open $eco_dir/reports/eco.rpt w]
  lassign [eco_slacks] start_setup start_hold
  puts $report [format "release 1.0 on extracted wires: setup %.1f ps, hold %.1f ps" $start_setup $start_hold]

  lassign [eco_patch $::env(ECO_PATCH) touched] start_names removed stitched
  puts $report [format "patched and placed: setup %.1f ps, hold %.1f ps" {*}[eco_slacks]]
  report_checks -path_delay min_max -through [get_pins -of_objects [get_cells eco_*]] -digits 1 \
    > $eco_dir/reports/eco_placed.rpt

  set setup_target [expr {max($setup_floor, $start_setup - 3.0)}]
  eco_close $start_names touched $setup_target $hold_target $min_layer $max_layer $report $eco_dir
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  check_placement -verbose
  report_placed_timing $eco_dir/reports final
  foreach corner {slow fast} {
    report_checks -path_delay min_max -scenes $corner -format end -digits 1 > $eco_dir/reports/final_$corner.rpt
  }

  eco_write_record $report [eco_added_since $start_names] $removed $stitched touched
  close $report

  write_db $eco_dir/final.odb
  write_def $eco_dir/final.def
  write_verilog -remove_cells {FILLER* TAPCELL*} $eco_dir/final.v
}
