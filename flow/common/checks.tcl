# Checks that stop a layout step

# Every SDC name must match something. The reader only warns, so its
# output is searched for the warnings of an empty match.
proc read_sdc_checked {file} {
  with_output_to_variable text { read_sdc $file }
  puts -nonewline $text
  if {[regexp -line {STA-0366|STA-0367|STA-0368|not found} $text]} {
    error "$file names objects that do not exist"
  }
}

proc check_endpoints {} {
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks }
  if {[string trim $text] ne ""} {
    puts $text
    error "timing setup is not clean"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      error "macro [$inst getName] is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] lies outside the core"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        error "macros [$inst getName] and $other overlap"
      }
    }
    lappend boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Before placement the grid is checked as a floorplan
proc check_supplies {{options {}}} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are not on a supply net, such as [lrange $open 0 4]"
  }
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0 || [llength [$net getSWires]] == 0} {
      error "supply $net_name has no pins or no grid"
    }
    check_power_grid -net $net_name {*}$options
  }
}
source flow/common/extract.tcl

# Slew on the routes
# repair_design is not run on routed wires (at the top it buffered thousands of nets over
# the tiles), so each net that breaks the slew limit gets one buffer behind its driver.
proc mend_slews {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set nets {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin]} {
        dict set nets [get_full_name [get_nets -of_objects $pin]] 1
      }
    }
  }
  foreach net [dict keys $nets] {
    # A pin of a hardened block carries its slew from inside the block, where no buffer
    # here can mend it
    set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    if {[llength $driver] && [[[sta::sta_to_db_pin [lindex $driver 0]] getInst] getMaster] isBlock]} {
      puts "eco: $net keeps the slew of its block's pin"
      continue
    }
    insert_buffer -net $net -buffer_cell BUFx4_ASAP7_75t_R -buffer_name slew_buffer -net_name slew_net
  }
  puts "eco: [dict size $nets] nets buffered for slew"
}
