# Parasitic annotation of a timed netlist

# Drivers without parasitics, apart from those that drive nothing (a spare
# gate's open output, a full adder's unused carry, an unused input port has no
# wire to annotate). The report must name every driver that it counts.
# Returns the drivers with loads and the open outputs.
proc unannotated_loaded_drivers {{report ""}} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {$report ne ""} {
    set handle [open $report w]
    puts $handle $annotation
    close $handle
  }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    error "the annotation report could not be read"
  }
  set loaded 0
  set open_outputs 0
  set listing 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set listing 1
      continue
    }
    if {[string match Found* $line] || [string trim $line] eq ""} {
      set listing 0
      continue
    }
    if {!$listing} continue
    set name [string trim $line]
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
      set driver [get_ports -quiet $name]
    }
    if {[llength $driver]} {
      set net [get_nets -quiet -of_objects $driver]
      if {![llength $net] || (![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                              && ![llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
        incr open_outputs
        continue
      }
    }
    incr loaded
  }
  if {$loaded + $open_outputs != $listed} {
    error "the annotation report lists [expr {$loaded + $open_outputs}] of its $listed drivers"
  }
  return [list $loaded $open_outputs]
}
