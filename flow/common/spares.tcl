# Spare cells: islands of LVT gates, a scan flop and ties for metal-only changes

proc spare_mix {kind} {
  set handle [open flow/common/spare_mix.csv]
  gets $handle
  set roles {}
  while {[gets $handle line] >= 0} {
    lassign [split [string trim $line] ,] row_kind role cell
    if {$row_kind eq $kind} {
      lappend roles $role $cell
    }
  }
  close $handle
  if {![llength $roles]} {
    error "spares: no cells of kind $kind in flow/common/spare_mix.csv"
  }
  return $roles
}

# Free stretches of each row: fixed and firm cells (taps, macros with their halo, islands
# already placed) and placement blockages are taken out
proc spare_row_space {halo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($halo * $dbu)}]
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} continue
    set box [$inst getBBox]
    set grow [expr {[[$inst getMaster] isBlock] ? $margin : 0}]
    lappend taken [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set spans {}
    foreach area $taken {
      lassign $area x0 y0 x1 y1
      if {$y1 > [$box yMin] && $y0 < [$box yMax] && $x1 > [$box xMin] && $x0 < [$box xMax]} {
        lappend spans [list $x0 $x1]
      }
    }
    lappend rows [list $row $spans]
  }
  return $rows
}

# The free stretch of a given width nearest (x, y) in um, as {row x0} in database units,
# or nothing: the nearest row first, then the nearest start on it
proc free_span {plan width x y} {
  upvar $plan rows
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set target_x [expr {round($x * $dbu)}]
  set target_y [expr {round($y * $dbu)}]
  set order [lsort -real -index 0 [lmap entry $rows {
    set box [[lindex $entry 0] getBBox]
    list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $target_y) / double($dbu)}] $entry
  }]]
  foreach candidate $order {
    lassign [lindex $candidate 1] row spans
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set start [expr {[$box xMin] + (($target_x - $width / 2 - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step < 400} {incr step} {
      foreach sign {1 -1} {
        set x0 [expr {$start + $sign * $step * $site}]
        set x1 [expr {$x0 + $width}]
        if {$x0 < [$box xMin] || $x1 > [$box xMax]} continue
        set clear 1
        foreach span $spans {
          if {[lindex $span 1] > $x0 && [lindex $span 0] < $x1} {
            set clear 0
            break
          }
        }
        if {$clear} {
          return [list $row $x0]
        }
      }
    }
  }
  return {}
}

proc take_span {plan row x0 x1} {
  upvar $plan rows
  set index [lsearch -exact -index 0 $rows $row]
  lset rows $index 1 [concat [lindex $rows $index 1] [list [list $x0 $x1]]]
}

# Places one island's cells side by side in the free row stretch nearest (x, y), in um
proc place_spare_island {island kind x y clock_net enable_net plan} {
  upvar $plan rows
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set cells {}
  set width 0
  foreach {role cell} [spare_mix $kind] {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "spares: no cell $cell"
    }
    lappend cells $role $master
    incr width [$master getWidth]
  }
  set found [free_span rows $width $x $y]
  if {![llength $found]} {
    error "spares: no room for island $island near ($x, $y)"
  }
  lassign $found row x0
  set row_y [[$row getBBox] yMin]

  # Cells, ties and the flop's own loop
  set nets [dict create]
  foreach name {hi lo} {
    dict set nets $name [odb::dbNet_create $block spare_${island}_$name]
  }
  set placed {}
  set left $x0
  foreach {role master} $cells {
    set inst [odb::dbInst_create $block $master spare_${island}_$role]
    $inst setOrient [$row getOrient]
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    incr left [$master getWidth]
    dict set placed $role $inst
  }
  dict for {role inst} $placed {
    switch -glob $role {
      tiehi { [$inst findITerm H] connect [dict get $nets hi] }
      tielo { [$inst findITerm L] connect [dict get $nets lo] }
      flop - hold { }
      buf { [$inst findITerm A] connect [dict get $nets hi] }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect [dict get $nets lo]
          }
        }
      }
    }
  }
  if {[dict exists $placed flop]} {
    set flop [dict get $placed flop]
    set hold [dict get $placed hold]
    set output [odb::dbNet_create $block spare_${island}_q]
    set input [odb::dbNet_create $block spare_${island}_d]
    [$flop findITerm QN] connect $output
    [$hold findITerm A] connect $output
    [$hold findITerm Y] connect $input
    [$flop findITerm D] connect $input
    [$flop findITerm SI] connect [dict get $nets lo]
    [$flop findITerm SE] connect $enable_net
    [$flop findITerm CLK] connect $clock_net
  }

  take_span rows $row $x0 $left
  return [lmap {role inst} $placed {list $island $kind $role $inst}]
}

# Inserts every island of the list {name kind x y ...} and writes the plan as built
proc insert_spares {islands clock_port enable_port plan_file} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm $clock_port] getNet]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set rows [spare_row_space 1.0]
  set placed {}
  foreach {island kind x y} $islands {
    lappend placed {*}[place_spare_island $island $kind $x $y $clock_net $enable_net rows]
  }
  global_connect

  # Gates and ties are held; the flops stay free for the tree builder and are held after it
  foreach entry $placed {
    lassign $entry island kind role inst
    if {$role ne "flop"} {
      $inst setDoNotTouch 1
    }
  }

  set dbu [$block getDbUnitsPerMicron]
  set handle [open $plan_file w]
  puts $handle "island,kind,role,instance,cell,x_um,y_um,orient"
  foreach entry $placed {
    lassign $entry island kind role inst
    lassign [$inst getLocation] x y
    puts $handle [join [list $island $kind $role [$inst getName] [[$inst getMaster] getName] \
      [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]] [$inst getOrient]] ,]
  }
  close $handle
  puts [format "spares: %d islands, %d cells" [expr {[llength $islands] / 4}] [llength $placed]]
}

# Spare flops join their region's tree in the tree step and are held from then on
proc hold_spare_flops {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_flop [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# The spare flops' clock pins stay off the tree builder's clusters, which they pulled apart
# (leaf buffers went from BUFx4 to BUFx6f over the whole tile), and each joins the leaf net
# of the nearest ungated leaf buffer once the tree is built
proc detach_spare_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_*_flop [$inst getName]]} continue
    set clock [$inst findITerm CLK]
    if {[$clock getNet] ne "NULL"} {
      $clock disconnect
      lappend detached $inst
    }
  }
  return $detached
}

# Whether a clock buffer's input comes from the clock port through buffers alone, with no
# clock gate on the way
proc ungated_clock_buffer {inst} {
  for {set level 0} {$level < 64} {incr level} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
  }
  return 0
}

proc attach_spare_clocks {flops} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]] || ![ungated_clock_buffer $inst]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        set drives_register 1
        break
      }
    }
    if {$drives_register} {
      lappend leaves [list {*}[$inst getLocation] $net]
    }
  }
  if {![llength $leaves]} {
    error "spares: no leaf clock buffer to hang the spare flops from"
  }
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set best {}
    foreach leaf $leaves {
      lassign $leaf leaf_x leaf_y net
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
    [$flop findITerm CLK] connect [lindex $best 1]
  }
  puts "spares: [llength $flops] spare flops hung from their nearest ungated leaf buffers"
}
