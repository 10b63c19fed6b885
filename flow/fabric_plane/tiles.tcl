# Eight port tiles around the spine

# Each port's column, row and orientation. Every orientation turns the tile's network pins,
# which sit at the east end of its own bottom edge, towards the spine and mid-strip.
set tile_slots {
  0 {0 north R0}
  1 {1 north R0}
  2 {2 north MY}
  3 {3 north MY}
  4 {0 south MX}
  5 {1 south MX}
  6 {2 south R180}
  7 {3 south R180}
}

set tiles {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "port_tile"} {
    continue
  }
  if {![regexp {g_port\\?\[(\d+)\\?\]} [$inst getName] -> port]} {
    error "tiles: [$inst getName] has no port number"
  }
  dict set tiles $port $inst
}
if {[dict size $tiles] != 8} {
  error "tiles: found [dict size $tiles] port tiles, expected 8"
}

# Later stages source this file for the tiles and their slots alone
foreach port [lsort -integer [dict keys $tiles]] {
  set inst [dict get $tiles $port]
  if {[$inst getPlacementStatus] eq "FIRM"} continue
  lassign [dict get $tile_slots $port] column row orientation
  set x [expr {$tile_x0 + $column * $tile_step}]
  set y [expr {$row eq "north" ? $north_y : $south_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "tile %d  %-22s %-5s at (%.3f, %.3f)" $port [$inst getName] $orientation $x $y]
}

# Tile clock insertion
# The tile's back end measures the mean arrival over every register behind an ideal clock
# edge at its pin, and writes it beside each corner's view. The view's clock tree arcs give
# only the earliest and the latest register, by the slew at the pin, so the mean is moved
# along their midpoint for the slew that the top's tree delivers.
proc liberty_insertion {lib_file slew} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set times {}
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\) .\\s*values\\(\"(\[^\"\]*)\""
    if {![regexp $pattern $text -> template values]} {
      error "tile_insertion: no ${kind}_clock_tree_path in $lib_file"
    }
    set at [string first "lu_table_template($template)" $text]
    regexp {index_1\("([^"]*)"} [string range $text $at [expr {$at + 400}]] -> index
    set index [split $index ,]
    set values [split $values ,]
    set time [lindex $values end]
    for {set point 1} {$point < [llength $index]} {incr point} {
      if {$slew <= [lindex $index $point]} {
        set x0 [lindex $index $point-1]
        set x1 [lindex $index $point]
        set share [expr {max(0.0, ($slew - $x0) / ($x1 - $x0))}]
        set time [expr {[lindex $values $point-1] + $share * ([lindex $values $point] - [lindex $values $point-1])}]
        break
      }
    }
    lappend times $time
  }
  expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}

proc tile_insertion {lib_file slew} {
  set insertion_file [file rootname $lib_file].insertion
  set file [open $insertion_file]
  set words [read $file]
  close $file
  if {[lindex $words 0] ne "mean_register_insertion_ps" || ![string is double -strict [lindex $words 1]]} {
    error "tile_insertion: $insertion_file could not be read"
  }
  expr {[lindex $words 1] + [liberty_insertion $lib_file $slew] - [liberty_insertion $lib_file 0.0]}
}

# Clock balance against the tiles
# Every top register is held against the tile registers' mean arrival: the arrival at each
# tile's clock pin plus its insertion, averaged over the eight tiles. The slow corner's pin
# slew is the latest one, and the fast corner's the earliest.
proc clock_arrival_at {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no clock arrival at [get_full_name $pin] in $scene"
  }
  expr {($early + $late) / 2.0}
}

proc clock_unit {name} {
  set name [string map {\\ ""} $name]
  foreach {pattern unit} {
    u_ahb_slave* ahb u_reset_synchronizer* reset_sync *reset* reset_pipes u_network* network
    g_port*station* port_stations g_request_station* config_request g_answer_station* config_answer
    u_slot_timer* slot_timer
  } {
    if {[string match $pattern $name]} {
      return $unit
    }
  }
  return other
}

proc report_clock_balance {file} {
  global tiles
  set libs [dict create slow $::env(FABRIC_PLANE_TILE_LIB) fast $::env(FABRIC_PLANE_TILE_FAST_LIB) \
    typical $::env(FABRIC_PLANE_TILE_TYPICAL_LIB)]
  set slew_side [dict create slow slew_max_rise fast slew_min_rise typical slew_max_rise]
  set registers [::clock_arrival::sinks clk]
  set report [open $file w]
  set worst {}
  dict for {scene pins} $registers {
    set tile_sum 0.0
    set tile_lines {}
    foreach port [lsort -integer [dict keys $tiles]] {
      set pin [get_pins -of_objects [get_cells [[dict get $tiles $port] getName]] -filter "name == clk"]
      set arrival [clock_arrival_at $pin $scene]
      set slew [get_property $pin [dict get $slew_side $scene]]
      set insertion [tile_insertion [dict get $libs $scene] $slew]
      set tile_sum [expr {$tile_sum + $arrival + $insertion}]
      lappend tile_lines [format "  tile %d  pin %7.1f  slew %5.1f  insertion %6.1f  registers %7.1f" \
        $port $arrival $slew $insertion [expr {$arrival + $insertion}]]
    }
    set tile_mean [expr {$tile_sum / [dict size $tiles]}]

    set units {}
    dict for {pin latency} $pins {
      dict lappend units [clock_unit [get_full_name $pin]] [expr {$latency - $tile_mean}]
    }
    set all [concat {*}[dict values $units]]
    set offset [tcl::mathfunc::max [expr {abs([tcl::mathfunc::min {*}$all])}] [tcl::mathfunc::max {*}$all]]
    dict set worst $scene $offset
    puts $report [format "%s: tile registers' mean arrival %.1f ps, top registers %.1f ps on average, worst offset %.1f ps" \
      $scene $tile_mean [expr {$tile_mean + [tcl::mathop::+ {*}$all] / [llength $all]}] $offset]
    puts $report [join $tile_lines "\n"]
    puts $report [format "  %-16s %6s %8s %8s %8s" unit registers min_ps mean_ps max_ps]
    foreach unit [lsort [dict keys $units]] {
      set offsets [dict get $units $unit]
      puts $report [format "  %-16s %6d %8.1f %8.1f %8.1f" $unit [llength $offsets] [tcl::mathfunc::min {*}$offsets] \
        [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] [tcl::mathfunc::max {*}$offsets]]
    }
  }
  close $report
  return $worst
}

# Offsets at one corner against the tiles' mean register arrival, one for each cluster of
# top registers, named by the cluster's driver. The tiles themselves are balanced by the
# branches and are never padded.
proc tile_mean_arrival {scene} {
  global tiles
  set lib [dict get [dict create slow $::env(FABRIC_PLANE_TILE_LIB) fast $::env(FABRIC_PLANE_TILE_FAST_LIB)] $scene]
  set sum 0.0
  foreach port [dict keys $tiles] {
    set pin [get_pins -of_objects [get_cells [[dict get $tiles $port] getName]] -filter "name == clk"]
    set slew [get_property $pin [expr {$scene eq "fast" ? "slew_min_rise" : "slew_max_rise"}]]
    set sum [expr {$sum + [clock_arrival_at $pin $scene] + [tile_insertion $lib $slew]}]
  }
  expr {$sum / [dict size $tiles]}
}

proc clock_offsets {scene} {
  set target [tile_mean_arrival $scene]
  set clusters {}
  dict for {pin latency} [dict get [::clock_arrival::sinks clk] $scene] {
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict lappend clusters [[$iterm getInst] getName] $latency
      }
    }
  }
  set offsets {}
  dict for {driver latencies} $clusters {
    dict set offsets $driver [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies] - $target}]
  }
  return $offsets
}

# Region of a register: the tap that its clock comes from
proc clock_region {iterm} {
  for {set level 0} {$level < 30} {incr level} {
    set net [$iterm getNet]
    if {[regexp {^clock_tap_([a-z]+)} [$net getName] -> region]} {
      return $region
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set iterm NULL
    foreach candidate [[$driver getInst] getITerms] {
      if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
        set iterm $candidate
      }
    }
    if {$iterm eq "NULL"} break
  }
  return none
}

# Clock pins of the given tiles, and their mean arrival at SS
proc tile_clock_pins {ports} {
  global tiles
  set pins {}
  foreach port $ports {
    lappend pins [get_pins -of_objects [get_cells [[dict get $tiles $port] getName]] -filter "name == clk"]
  }
  return $pins
}

proc column_arrival {ports} {
  set sum 0.0
  foreach pin [tile_clock_pins $ports] {
    set sum [expr {$sum + [clock_arrival_at $pin slow]}]
  }
  expr {$sum / [llength $ports]}
}

# Mean arrival of each region's registers against the tiles' mean register arrival
proc region_offsets {scene} {
  set target [tile_mean_arrival $scene]
  set latencies {}
  dict for {pin latency} [dict get [::clock_arrival::sinks clk] $scene] {
    dict lappend latencies [clock_region [sta::sta_to_db_pin $pin]] $latency
  }
  if {[dict exists $latencies none]} {
    error "stems: [llength [dict get $latencies none]] registers hang from no tap"
  }
  dict map {region values} $latencies {
    expr {[tcl::mathop::+ {*}$values] / [llength $values] - $target}
  }
}

# Structure trims on the routes
# The placement's wire estimate left the tile pins up to 25 ps apart once routed, where it
# had matched them within 3 ps, and a region's registers up to 12 ps off. On the global
# routes each buffer of a branch or a stem takes the size of its family that brings its
# column closest to the columns' mean at SS, or its region's mean to the tiles' mean at FF.
# A region's registers hang from more wire than the tiles' and scale less from SS to FF:
# trimmed at SS (mid-strip 3 ps late), the top registers came 6 ps later against the tiles
# at FF than at SS, and their late clusters 37 ps after the tiles' mean at FF against the
# 30 ps allowed. Trimmed at FF they stand about 6 ps early at SS, where the spread is less.
# The size among the given ones that brings a measure closest to zero: the cell is tried
# at each size, with the wires estimated as the stage gives ("placement" or
# "global_routing"), and keeps the best
proc estimate_stage {parasitics} {
  if {$parasitics eq "global_routing"} {
    refresh_global_estimate
  } elseif {$parasitics eq "placement"} {
    estimate_parasitics -placement
  }
  # On extracted wires a size swap leaves the wires as they are, and the timer takes the new
  # pin loads
}

proc choose_size {inst sizes parasitics measure} {
  set best [[$inst getMaster] getName]
  set best_offset [{*}$measure]
  foreach size $sizes {
    if {$size eq $best} continue
    $inst swapMaster [[ord::get_db] findMaster $size]
    estimate_stage $parasitics
    set offset [{*}$measure]
    if {abs($offset) < abs($best_offset)} {
      set best $size
      set best_offset $offset
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  estimate_stage $parasitics
  return $best
}

proc structure_offset {kind name} {
  global tile_slots
  if {$kind eq "column"} {
    set columns {}
    dict for {port slot} $tile_slots {
      dict lappend columns [lindex $slot 0] $port
    }
    set sum 0.0
    dict for {column ports} $columns {
      dict set arrivals $column [column_arrival $ports]
      set sum [expr {$sum + [dict get $arrivals $column]}]
    }
    return [expr {[dict get $arrivals $name] - $sum / [dict size $columns]}]
  }
  dict get [region_offsets fast] $name
}

proc tune_clock_structure {{parasitics global_routing}} {
  set block [ord::get_db_block]
  set families [list \
    {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L} \
    {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}]
  foreach {kind name pattern} {column 0 clock_branch_0_* column 1 clock_branch_1_* column 2 clock_branch_2_*
                               column 3 clock_branch_3_* region mid clock_stem_mid_* region west clock_stem_west_*
                               region east clock_stem_east_*} {
    set before [structure_offset $kind $name]
    set swapped 0
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]] || [string match *_tap* [$inst getName]]} continue
      set current [[$inst getMaster] getName]
      foreach family $families {
        if {$current in $family && [choose_size $inst $family $parasitics [list structure_offset $kind $name]] ne $current} {
          incr swapped
        }
      }
    }
    puts [format "clock structure, %s %s: %.1f ps off its aim, %.1f ps after %d size changes" \
      $kind $name $before [structure_offset $kind $name] $swapped]
  }
}

# Arrivals along the clock structure at SS and FF: the split at the trunk's end, each
# column's tile pins, and each region's stem root, tap and registers
proc report_clock_structure {file} {
  global tiles tile_slots
  set block [ord::get_db_block]
  set net [[$block findBTerm clk] getNet]
  while 1 {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match clock_trunk_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "NULL"} break
    set net [[$next findITerm Y] getNet]
  }
  set driver [$net getFirstOutput]
  set split [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  set points [list split $split]
  foreach port [lsort -integer [dict keys $tiles]] {
    lappend points "column [lindex [dict get $tile_slots $port] 0] tile $port" \
      [get_pins -of_objects [get_cells [[dict get $tiles $port] getName]] -filter "name == clk"]
  }
  foreach region {west mid east} {
    set buffers [get_cells -quiet clock_stem_${region}_*]
    foreach buffer $buffers {
      set input [get_pins -of_objects $buffer -filter "direction == input"]
      set driver [[[sta::sta_to_db_pin $input] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match clock_stem_${region}_* [[$driver getInst] getName]]} {
        lappend points "$region stem root" $input
      }
      if {[string match clock_stem_${region}_tap* [get_full_name $buffer]]} {
        lappend points "$region tap" [get_pins -of_objects $buffer -filter "direction == output"]
      }
    }
    lappend points "$region stem, buffers" [llength $buffers]
  }

  set report [open $file w]
  puts $report [format "%-24s %9s %9s" point slow_ps fast_ps]
  foreach {name pin} $points {
    if {[string is integer -strict $pin]} {
      puts $report [format "%-24s %9d" $name $pin]
      continue
    }
    puts $report [format "%-24s %9.1f %9.1f" $name [clock_arrival_at $pin slow] [clock_arrival_at $pin fast]]
  }
  foreach scene {slow fast} {
    set latencies {}
    dict for {pin latency} [dict get [::clock_arrival::sinks clk] $scene] {
      dict lappend latencies [clock_region [sta::sta_to_db_pin $pin]] $latency
    }
    dict for {region values} $latencies {
      dict set means $region $scene [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      dict set counts $region [llength $values]
    }
    dict set means tiles $scene [tile_mean_arrival $scene]
  }
  dict for {region figures} $means {
    set label [expr {$region eq "tiles" ? "tile registers, mean" : "$region registers, mean"}]
    puts $report [format "%-24s %9.1f %9.1f" $label [dict get $figures slow] [dict get $figures fast]]
  }
  close $report
}

# Endpoint check once the tree is built
# An input that the RTL leaves unread (ahb_htrans[0]) counts as an unconstrained endpoint
# once its input delay names a reference pin. Such a port is passed over, anything else
# stops the step.
proc check_built_endpoints {} {
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks }
  set block [ord::get_db_block]
  set lines {}
  foreach line [split [string trim $text] "\n"] {
    set name [string trim $line]
    if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $name]} continue
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} {
      puts "unread input $name passed over"
      continue
    }
    lappend lines $line
  }
  if {[llength $lines]} {
    puts [join $lines "\n"]
    error "timing setup is not clean"
  }
}

# One round of padding
# Every register cluster of the top that is early against the tiles' mean at SS gets
# delay buffers of the tree's own family in front of its driver, and a cluster that is
# late gets a stronger driver. The caller legalizes and times again.
proc pad_clock_round {} {
  set block [ord::get_db_block]
  set pad_delay 22.0
  set stronger {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  set pads_added 0
  set resized 0
  set upstream 0
  dict for {name offset} [clock_offsets slow] {
    set inst [$block findInst $name]
    # A clock gate is padded on its clock input alone
    set input_pin [get_pins -of_objects [get_cells $name] -filter "direction == input && name != ENA && name != SE"]
    for {set pad 0} {$pad < int(round(-$offset / $pad_delay))} {incr pad} {
      insert_buffer -load_pins $input_pin -buffer_cell BUFx4_ASAP7_75t_L -buffer_name clock_pad -net_name clock_pad
      incr pads_added
    }
    if {$offset > $pad_delay / 2} {
      set index [lsearch -exact $stronger [[$inst getMaster] getName]]
      if {$index >= 0 && $index < [llength $stronger] - 1} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $stronger [expr {$index + 1}]]]
        incr resized
      } elseif {[strengthen_upstream $inst $stronger]} {
        incr upstream
      }
    }
  }
  puts "clock: $pads_added delay buffers, $resized drivers made stronger, $upstream further up"
}

# A cluster too late for a stronger driver of its own gets a stronger buffer further up its
# subtree, the first one that is not of the strongest size yet, which also brings its
# neighbours earlier for the next round to pad. With mid-strip's stem aimed late, the slot
# timer's cluster stood 29 ps after the tiles' mean at SS behind a BUFx12f leaf, fed over
# the centre channel through BUFx8 and BUFx4 buffers.
proc strengthen_upstream {inst stronger} {
  for {set level 0} {$level < 4} {incr level} {
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set input $iterm
      }
    }
    if {$input eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
      return 0
    }
    set inst [[[$input getNet] getFirstOutput] getInst]
    if {![string match clkbuf_* [$inst getName]]} {
      return 0
    }
    set index [lsearch -exact $stronger [[$inst getMaster] getName]]
    if {$index >= 0 && $index < [llength $stronger] - 1} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $stronger [expr {$index + 1}]]]
      return 1
    }
  }
  return 0
}

# Clock buffers in the guides
# The guides are fences to the legalizer, so a clock buffer that is no member of its loads'
# group is pushed out to the guide's edge, up to 50 um from its registers, whose clock then
# arrives 70 ps late. Each buffer joins the group that all its loads share, leaves first,
# and goes back to the middle of its loads.
proc group_clock_buffers {} {
  set block [ord::get_db_block]
  set joined 0
  while 1 {
    set round 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || ![regexp {^(clkbuf_|clock_pad)} [$inst getName]]} continue
      set groups {}
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            dict set groups [[$load getInst] getGroup] 1
            lassign [[$load getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      set group [lindex [dict keys $groups] 0]
      if {[dict size $groups] == 1 && $group ne "NULL"} {
        $group addInst $inst
        $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        incr round
      }
    }
    if {$round == 0} break
    incr joined $round
  }

  # A tree buffer whose loads lie in several groups joins the group that holds the most of
  # them, at their middle. The tree builder puts such a buffer clear of every guide, and at
  # mid-strip all of them ended at the network guide's edge in the centre channel, where
  # that cluster of clock buffers took the top's static drop to 2.77%.
  set placed 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![string match clkbuf_* [$inst getName]]} continue
    set counts {}
    set total 0
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {![$load isInputSignal]} continue
      incr total
      set group [[$load getInst] getGroup]
      if {$group ne "NULL"} {
        dict lappend counts $group [$load getInst]
      }
    }
    set best NULL
    dict for {group loads} $counts {
      if {$best eq "NULL" || [llength $loads] > [llength [dict get $counts $best]]} {
        set best $group
      }
    }
    if {$best eq "NULL"} continue
    set xs {}
    set ys {}
    foreach load [dict get $counts $best] {
      lassign [$load getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    $best addInst $inst
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    incr placed
  }
  puts "clock: $joined clock buffers joined their loads' guides, $placed the guide of the most of their loads"
}

# Clock structure cells join the guide in which they are placed, so that legalizing keeps
# them where they stand rather than at the guide's edge
proc join_standing_guides {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set group [$block findGroup [$region getName]]
    if {$group eq "NULL"} continue
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![regexp {^clock_(trunk|branch|stem)_} [$inst getName]]} continue
    lassign [$inst getLocation] x y
    foreach entry $boxes {
      lassign $entry x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "clock: $joined structure cells joined the guide they stand in"
}

# The trunk's buffers stand on the band's middle line, within a micron
proc check_trunk_line {} {
  global spine_y0 spine_y1
  set middle [expr {($spine_y0 + $spine_y1) / 2.0}]
  set trunk 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^clock_trunk_[0-9]+$} [$inst getName]]} continue
    incr trunk
    set y [ord::dbu_to_microns [lindex [$inst getLocation] 1]]
    if {abs($y - $middle) > 1.0} {
      error [format "trunk: %s stands at y %.2f um, off the trunk's line at %.2f um" [$inst getName] $y $middle]
    }
  }
  if {$trunk == 0} {
    error "trunk: no trunk buffers"
  }
}

# Repair cells out of the guides
# A buffer that repair puts behind a guided driver joins the driver's group, even when all
# its loads lie elsewhere. One such buffer was held in the west band with its net running
# 600 um east, and repair_design could not mend the slew there. A cell whose loads all lie
# outside its group leaves the group.
proc release_strays {} {
  set released 0
  foreach inst [[ord::get_db_block] getInsts] {
    set group [$inst getGroup]
    if {$group eq "NULL" || [[$inst getMaster] isSequential] || [regexp {^(clkbuf_|clock_)} [$inst getName]]} continue
    set loads 0
    set inside 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          incr loads
          if {[[$load getInst] getGroup] eq $group} {
            incr inside
          }
        }
      }
    }
    if {$loads > 0 && $inside == 0} {
      $group removeInst $inst
      incr released
    }
  }
  puts "guides: $released repair cells released"
}
