# Fabric plane: scan flops and the spine's chain segments

# scan_replace fails on this kit, so the flops are swapped and stitched through the database.
# SDFH has only QN, so every stage inverts, as in the tiles' own chains.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
    return SDFHx${drive}_ASAP7_75t_$flavour
  }
  return ""
}

proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [$block findNet scan_en]
  if {$enable eq "NULL"} {
    error "scan: no net for scan_en"
  }

  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set name [$master getName]
    if {[string match ICG* $name]} continue

    # The reset synchronizer's two flops have an asynchronous clear, which no scan flop
    # has, and they stay out of the chains.
    if {[string match DFFASRHQN* $name]} {
      if {![string match u_reset_synchronizer* [$inst getName]]} {
        error "scan: asynchronous flop [$inst getName] outside the reset synchronizer"
      }
      lappend kept [$inst getName]
      continue
    }
    set twin [scan_twin $name]
    if {$twin eq ""} {
      error "scan: flop [$inst getName] ($name) has no scan twin"
    }

    set inst_name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    # The new flop keeps the old one's placement guide
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $inst_name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    [$scan_inst findITerm SE] connect $enable
    incr swapped
  }

  # Clock gates take scan_en as their test enable
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test [$inst findITerm SE]
    if {[$test getNet] ne $enable} {
      $test disconnect
      $test connect $enable
      incr gates
    }
  }
  global_connect
  puts "scan: $swapped flops swapped, $gates clock gates on scan_en, kept [join $kept {, }]"
}

# Whether a flop's QN reaches a pin of the tile through buffers and inverters alone
proc feeds_tile {inst tile} {
  set nets [list [[$inst findITerm QN] getNet]]
  for {set level 0} {$level < 6 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {$load eq $tile} {
          return 1
        }
        set inputs [lmap pin [$load getITerms] {if {[$pin isInputSignal]} {set pin} else continue}]
        if {[llength $inputs] == 1 && ![[$load getMaster] isSequential]} {
          foreach pin [$load getITerms] {
            if {[$pin isOutputSignal]} {
              lappend next [$pin getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

proc split_even {items parts} {
  set count [llength $items]
  set cut {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend cut [lrange $items [expr {$count * $part / $parts}] [expr {$count * ($part + 1) / $parts - 1}]]
  }
  return $cut
}

# Sixteen segments, one ahead of each tile chain. The spine's flops are cut by x into four
# columns under the tile columns, each column by y into its north and south half for the tile
# on that side, and each half by x into the two segments of that tile. Each segment is
# ordered backwards from its tile's scan pin, always to the nearest flop not yet taken, so
# that it ends beside the tile and every link is short.
proc order_from {members x y} {
  set ordered {}
  while {[llength $members]} {
    set best 0
    set best_distance inf
    set index 0
    foreach member $members {
      set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $members $best] inst x y
    lappend ordered $inst
    set members [lreplace $members $best $best]
  }
  return [lreverse $ordered]
}

proc stitch_scan_chains {tiles tile_slots} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }

  set segments {}
  set columns [split_even [lsort -integer -index 1 $flops] 4]
  foreach port [lsort -integer [dict keys $tiles]] {
    lassign [dict get $tile_slots $port] column row
    set by_y [lsort -integer -index 2 [lindex $columns $column]]
    lassign [split_even $by_y 2] south north
    set half [expr {$row eq "north" ? $north : $south}]
    foreach chain {0 1} members [split_even [lsort -integer -index 1 $half] 2] {
      set box [[[dict get $tiles $port] findITerm "scan_in\[$chain\]"] getBBox]
      set ordered [order_from $members [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      dict set segments [expr {2 * $port + $chain}] [list $port $chain $ordered]
    }
  }

  # scan_in[j] feeds the segment's first SI and the last QN feeds the tile chain in its place
  set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set order [open $::build/scan_chains.txt w]
  set lengths {}
  set tails {}
  foreach index [lsort -integer [dict keys $segments]] {
    lassign [dict get $segments $index] port chain members
    set tile [dict get $tiles $port]
    set tile_input [$tile findITerm "scan_in\[$chain\]"]
    set previous [$tile_input getNet]
    set port_net [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {$previous ne $port_net} {
      error "scan: scan_in\[$index\] does not reach [$tile getName]/scan_in\[$chain\]"
    }
    $tile_input disconnect

    # The segment must not end on a flop that drives the same tile through buffers alone,
    # because the tile's timing view would then see two of its pins switch as one
    for {set last [expr {[llength $members] - 1}]} {$last >= 0} {incr last -1} {
      if {![feeds_tile [lindex $members $last] $tile]} break
    }
    if {$last < 0} {
      error "scan: every flop of segment $index drives [$tile getName]"
    }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

    foreach inst $members {
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_link_[$inst getName]"]
        [$inst findITerm QN] connect $previous
      }
      puts $order "$index [$inst getName]"
    }
    # A buffer beside the tile pin ends each segment. It is kept out of repair, so that the
    # last link is buffered in the spine band and not across the tile.
    set tail [odb::dbInst_create $block $buffer "scan_tail_buffer_$index"]
    [$tail findITerm A] connect $previous
    set tail_net [odb::dbNet_create $block "scan_tail_$index"]
    [$tail findITerm Y] connect $tail_net
    $tile_input connect $tail_net
    set box [$tile_input getBBox]
    set pin_y [expr {[$box yMin] > [[$tile getBBox] yMin] ? [$box yMax] + round(0.54 * $dbu) : [$box yMin] - round(0.81 * $dbu)}]
    $tail setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $pin_y
    $tail setPlacementStatus PLACED
    lappend tails [$tail getName]
    puts $order "$index [$tile getName]/scan_in\[$chain\]"
    lappend lengths [llength $members]
  }
  close $order
  set_dont_touch [get_cells $tails]
  global_connect
  puts "scan: 16 segments of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
}
