# Flat timing of the plane: the top's netlist with every tile copy linked in, one mode and corner a session

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "flat timing: $name is not set"
  }
  return $default
}

proc need_file {path} {
  if {![file isfile $path]} {
    puts "FLAT FAIL mode $::mode corner $::corner: missing file $path"
    exit 1
  }
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set out [setting FLAT_OUT]
set top [setting FLAT_TOP fabric_plane]
set tiles [setting FLAT_TILES none]
if {$tiles eq "none"} {
  set tiles {}
}
set unannotated_limit [setting FLAT_UNANNOTATED_LIMIT 20]
set path_count [setting FLAT_PATHS 20]
file mkdir $out

# Inputs
set top_netlist [setting FLAT_TOP_NETLIST]
set tile_netlist [setting FLAT_TILE_NETLIST none]
set top_spef [setting FLAT_TOP_SPEF]
set tile_spef [setting FLAT_TILE_SPEF none]
set sdc [setting FLAT_SDC]
set libraries [setting FLAT_LIBS]
if {![llength $tiles]} {
  set tile_netlist {}
  set tile_spef {}
}
foreach path [concat $top_netlist $tile_netlist $tile_spef $sdc $libraries] {
  need_file $path
}
if {$top_spef ne "none"} {
  need_file $top_spef
}
set summary [open $out/summary.txt w]
puts $summary "mode $mode corner $corner"
set_thread_count [setting FLAT_THREADS 2]

foreach library $libraries {
  read_liberty $library
}
foreach netlist [concat $tile_netlist $top_netlist] {
  read_verilog $netlist
}
link_design $top

# Parasitics
if {$top_spef ne "none"} {
  read_spef $top_spef
}
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}
puts $summary "top netlist $top_netlist"
puts $summary "top parasitics $top_spef"
puts $summary "tile netlist $tile_netlist"
puts $summary "tile parasitics $tile_spef, read into [llength $tiles] copies"

# Constraints, with the clock period replaced when FLAT_PERIOD_PS is set
set ::clock_tree_built 1
read_sdc $sdc
set period [setting FLAT_PERIOD_PS none]
if {$period ne "none"} {
  create_clock -name clk -period $period [get_ports clk]
  puts $summary "clock period replaced by $period ps"
}
set_propagated_clock [all_clocks]

# The SDC's set_load comes after the first SPEF read, so the parasitics are read again.
if {$top_spef ne "none"} {
  read_spef $top_spef
}
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}

# Annotation
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set handle [open $out/annotation.rpt w]
puts $handle $annotation
close $handle
set unannotated 0
set open_outputs 0
if {[regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
  # An output that drives nothing (a full adder's unused carry) has no wire to annotate
  set names {}
  set listing 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set listing 1
    } elseif {[string match Found* $line] || [string trim $line] eq ""} {
      set listing 0
    } elseif {$listing} {
      lappend names [string trim $line]
    }
  }
  foreach name $names {
    set pin [get_pins -quiet [string trim $name]]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr open_outputs
        continue
      }
    }
    incr unannotated
  }
  if {$unannotated + $open_outputs != $count} {
    puts "FLAT FAIL the annotation report lists [expr {$unannotated + $open_outputs}] of its $count drivers"
    exit 1
  }
} elseif {![regexp {Found \d+ partially unannotated} $annotation] && ![regexp -nocase {annotated} $annotation]} {
  puts "FLAT FAIL the annotation report could not be read"
  exit 1
}
puts $summary "unannotated drivers with loads $unannotated (limit $unannotated_limit), outputs that drive nothing $open_outputs"

# Slack, whole design and across the tile boundary
set checks {max setup}
if {$corner in {slow typical}} {
  lappend checks min hold
} else {
  set checks {min hold}
}
set failed 0
foreach {delay check} $checks {
  set worst [sta::worst_slack_cmd $delay]
  set tns [sta::total_negative_slack_cmd $delay]
  report_checks -path_delay $delay -group_path_count $path_count -fields {slew cap fanout} -digits 1 \
    > $out/${check}_paths.rpt
  set boundary_worst "none"
  if {[llength $tiles]} {
    report_checks -path_delay $delay -through [get_pins [lmap tile $tiles {string cat $tile/*}]] \
      -group_path_count $path_count -digits 1 > $out/${check}_boundary.rpt
    set handle [open $out/${check}_boundary.rpt]
    set text [read $handle]
    close $handle
    if {![regexp {(-?[0-9.]+)\s+slack} $text -> boundary_worst]} {
      puts "FLAT FAIL no path across a tile boundary in $out/${check}_boundary.rpt"
      exit 1
    }
  }
  set handle [open $out/${check}_paths.rpt]
  set text [read $handle]
  close $handle
  # The report lists its path groups one after the other: name the path with the least slack
  set start ""
  set end ""
  set least ""
  foreach block [lrange [split [string map [list "Startpoint:" "\x01"] $text] "\x01"] 1 end] {
    if {![regexp {^\s*(\S+)} $block -> block_start] || ![regexp {Endpoint:\s+(\S+)} $block -> block_end]
        || ![regexp {(-?[0-9.]+)\s+slack} $block -> block_slack]} {
      puts "FLAT FAIL a path in $out/${check}_paths.rpt could not be read"
      exit 1
    }
    if {$least eq "" || $block_slack < $least} {
      set least $block_slack
      set start $block_start
      set end $block_end
    }
  }
  puts $summary [format "%s worst %.1f ps, total negative %.1f ps, across a tile boundary %s ps, from %s to %s" \
    $check [expr {$worst * 1e12}] [expr {$tns * 1e12}] $boundary_worst $start $end]
  if {$worst < 0} {
    set failed 1
  }
}
if {$unannotated > $unannotated_limit} {
  set failed 1
}

# Each tile copy on its own: the worst path into its inputs and out of its outputs, so
# that every mirrored copy is seen to meet the one set of port budgets
proc worst_through {delay pins report} {
  report_checks -path_delay $delay -through $pins -group_path_count 1 -digits 1 > $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  set least ""
  foreach {match slack} [regexp -all -inline {(-?[0-9.]+)\s+slack} $text] {
    if {$least eq "" || $slack < $least} {
      set least $slack
    }
  }
  if {$least eq ""} {
    puts "FLAT FAIL no path through the pins in $report"
    exit 1
  }
  return $least
}

foreach tile $tiles {
  set name [string map {[ _ ] _ . _} $tile]
  set inputs {}
  foreach pin [get_pins -quiet $tile/* -filter "direction == input"] {
    if {[get_full_name $pin] ne "$tile/clk"} {
      lappend inputs $pin
    }
  }
  set outputs [get_pins -quiet $tile/* -filter "direction == output"]
  if {![llength $inputs] || ![llength $outputs]} {
    puts "FLAT FAIL tile copy $tile has no input or output pins"
    exit 1
  }
  set line "copy $tile"
  foreach {delay check} $checks {
    set into [worst_through $delay $inputs $out/${check}_${name}_in.rpt]
    set from [worst_through $delay $outputs $out/${check}_${name}_out.rpt]
    append line [format ", %s into %.1f ps, out of %.1f ps" $check $into $from]
    if {$into < 0 || $from < 0} {
      set failed 1
    }
  }
  puts $summary $line
}

# Clock arrival at every register, for the skew and insertion delay figures
if {[setting FLAT_ARRIVALS 0]} {
  set handle [open $out/arrivals.txt w]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    with_output_to_variable text {report_arrival -digits 4 $pin}
    if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
      puts $handle "[get_full_name $pin] $early $late"
    }
  }
  close $handle

  # Registers on port paths: those that an input reaches and those that reach an
  # output. Clock gates that an input enables are not registers here.
  set registers [dict create]
  foreach cell [all_registers -edge_triggered] {
    dict set registers [get_full_name $cell] 1
  }
  set handle [open $out/port_registers.txt w]
  foreach {side pins} [list in [get_fanout -from [all_inputs -no_clocks] -flat -endpoints_only] \
                            out [get_fanin -to [all_outputs] -flat -startpoints_only]] {
    foreach pin $pins {
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $registers $name]} {
        puts $handle "$side $name"
      }
    }
  }
  close $handle
}

puts $summary [expr {$failed ? "FAIL" : "PASS"}]
close $summary
set handle [open $out/summary.txt]
puts -nonewline [read $handle]
close $handle
exit $failed
