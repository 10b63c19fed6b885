# Synthesis of one level, set by the environment of the make rule

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts stderr "synthesis: $name is not set"
    exit 1
  }
  return $default
}

set top      [setting SYNTH_TOP]
set out      [setting SYNTH_OUT]
set threads  [setting SYNTH_THREADS 4]
set sdc      [setting SYNTH_SDC]
set sdc_dir  [setting SYNTH_SDC_DIR]
set rtl      [setting SYNTH_RTL]
set includes [setting SYNTH_INCLUDE .]
set units    [setting SYNTH_UNITS none]
file mkdir $out

set_thread_count $threads

# Libraries: the first Vt sets the units, macros come last
foreach lib [setting SYNTH_LIBS] {
  read_liberty $lib
}
foreach lib [setting SYNTH_MACRO_LIBS none] {
  if {$lib ne "none"} {
    read_liberty $lib
  }
}
set_dont_use [setting SYNTH_DONT_USE]

# Registers keep their names and polarity for the equivalence check and scan
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay apart only as groups of cells, so their counts can be read
# while logic is still optimised across their borders
set_keep_hierarchy -all -across

foreach dir $includes {
  read_rtl -include $dir
}
read_rtl -top $top {*}$rtl
link_design $top

read_sdc -read_dir $sdc_dir $sdc

synthesize -stages $out/stages

report_results
report_checks -path_count 10 -format end
write_netlist -flat -paths $out/synth.v

# Cells and area by unit, from the flat instance names
write_cell_counts -netlist $out/synth.v -top $top $out/cell_counts.txt
set cell_area [dict create]
set counts_file [open $out/cell_counts.txt]
while {[gets $counts_file line] >= 0} {
  lassign $line count area cell
  if {[llength $line] == 3 && [string is integer -strict $count] && [string is double -strict $area]} {
    dict set cell_area $cell [expr {$area / max(1, $count)}]
  }
}
close $counts_file

set counts [dict create]
set areas [dict create]
set netlist [open $out/synth.v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_$]+)\s*\(} $line -> cell instance]} {
    continue
  }
  set name [string trimleft $instance "\\"]
  set unit other
  foreach candidate $units {
    if {[string match "${candidate}*" $name]} {
      set unit $candidate
      break
    }
  }
  set area 0.0
  if {[dict exists $cell_area $cell]} {
    set area [dict get $cell_area $cell]
  }
  dict incr counts $unit
  if {![dict exists $areas $unit]} {
    dict set areas $unit 0.0
  }
  dict set areas $unit [expr {[dict get $areas $unit] + $area}]
}
close $netlist

set report [open $out/cells_by_unit.txt w]
puts $report [format "%-24s %8s %12s" unit cells area_um2]
set total_cells 0
set total_area 0.0
foreach unit [lsort [dict keys $counts]] {
  set cells [dict get $counts $unit]
  set area [dict get $areas $unit]
  puts $report [format "%-24s %8d %12.2f" $unit $cells $area]
  incr total_cells $cells
  set total_area [expr {$total_area + $area}]
}
puts $report [format "%-24s %8d %12.2f" total $total_cells $total_area]
close $report
