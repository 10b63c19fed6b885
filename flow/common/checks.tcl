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
