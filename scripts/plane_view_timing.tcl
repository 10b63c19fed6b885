# Port groups of the plane, timed as routed or through its Liberty view, one side, mode and corner a session

source flow/common/checks.tcl
source scripts/annotation.tcl

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc fail {message} {
  puts "PLANE VIEW FAIL $::side mode $::mode corner $::corner: $message"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing or empty file $path"
  }
}

proc read_text {path} {
  need_file $path
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

lassign {none none none} side mode corner
set side [setting PLANE_VIEW_SIDE]
set mode [setting PLANE_VIEW_MODE]
set corner [setting PLANE_VIEW_CORNER]
set out [setting PLANE_VIEW_OUT]
set sdc [setting PLANE_VIEW_SDC]
set libraries [setting PLANE_VIEW_LIBS]
set clock_name clk
set unannotated_limit 20
file mkdir $out
set_thread_count [setting PLANE_VIEW_THREADS]

# The group of a port; every port but the clock must fall in one
proc port_group {name} {
  if {[regexp {^(ingress|egress)([0-7])_} $name -> stream port]} {
    return $stream$port
  }
  foreach {pattern group} {{^ahb_} ahb {^scan_} scan {^rst_n$} reset} {
    if {[regexp $pattern $name]} {
      return $group
    }
  }
  fail "port $name belongs to no port group"
}

proc port_list {} {
  set lines {}
  foreach port [get_ports *] {
    lappend lines "[get_full_name $port] [get_property $port direction]"
  }
  return [join [lsort $lines] "\n"]
}

proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp "\\($::clock_name \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# Worst slack of every group, side and check, in ps, with the port of that path
proc group_slacks {} {
  set sides {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq $::clock_name} continue
    set direction [get_property $port direction]
    dict lappend sides [list [port_group $name] [dict get {input in output out} $direction]] $port
  }
  set lines {}
  foreach key [lsort [dict keys $sides]] {
    lassign $key group port_side
    set ports [dict get $sides $key]
    set through [expr {$port_side eq "in" ? "-from" : "-to"}]
    foreach {delay check} {max setup min hold} {
      set worst ""
      foreach path_end [find_timing_paths $through $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [expr {[$path_end slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set path [$path_end path]
          set pin [get_full_name [expr {$port_side eq "in" ? [[$path start_path] pin] : [$path pin]}]]
        }
      }
      if {$worst eq ""} {
        lappend lines [list $group $port_side $check none -]
      } else {
        lappend lines [list $group $port_side $check [format %.3f $worst] $pin]
      }
    }
  }
  return [join $lines "\n"]
}

# Each port of a bound that ignores clock latency, from the words of its set_max_delay
proc latency_free_ports {words} {
  set index [lsearch -exact $words -from]
  if {$index < 0} {
    fail "set_max_delay $words ignores clock latency but names no -from ports"
  }
  set names {}
  foreach port [lindex $words $index+1] {
    if {[catch {get_full_name $port} name]} {
      fail "set_max_delay $words names its ports other than by get_ports"
    }
    lappend names $name
  }
  return $names
}

# The mode's SDC, with set_max_delay and the port delays taken through the procs given
namespace eval ::plane_view {}
proc read_mode_sdc {path handlers} {
  dict for {command handler} $handlers {
    rename ::$command ::plane_view::$command
    proc ::$command {args} "$handler \$args"
  }
  set ::clock_tree_built 1
  set status [catch {read_sdc_checked $path} message]
  dict for {command handler} $handlers {
    rename ::$command {}
    rename ::plane_view::$command ::$command
  }
  if {$status} {
    fail "$path: $message"
  }
}

foreach library $libraries {
  need_file $library
  read_liberty $library
}

# Routed plane
# The tiles are linked in as their views. The clock arrivals that the view folds into its
# arcs are written out for the session through the view, which has no registers.
if {$side eq "plane"} {
  set netlist [setting PLANE_VIEW_NETLIST]
  set spef [setting PLANE_VIEW_SPEF]
  set tile_library [setting PLANE_VIEW_TILE_LIB]
  foreach path [list $netlist $spef $tile_library $sdc] {
    need_file $path
  }
  read_liberty $tile_library
  read_verilog $netlist
  link_design fabric_plane
  read_spef $spef

  set latency_free {}
  proc record_max_delay {words} {
    if {"-ignore_clock_latency" in $words} {
      lappend ::latency_free {*}[latency_free_ports $words]
    }
    ::plane_view::set_max_delay {*}$words
  }
  read_mode_sdc $sdc {set_max_delay record_max_delay}
  read_spef $spef

  if {[catch {unannotated_loaded_drivers} counts]} {
    fail $counts
  }
  set unannotated [lindex $counts 0]
  if {$unannotated > $unannotated_limit} {
    fail "$unannotated drivers with loads and without parasitics"
  }

  # Reference register of the port budgets
  set words [at_mean_arrival $clock_name]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    fail "at_mean_arrival gave '$words', with no reference register"
  }
  set reference [lindex $words 3]
  set clocks [list [list reference {*}[clock_arrival $reference] [get_full_name $reference]]]

  # Registers behind a bound that ignores clock latency
  foreach port [lsort -unique $latency_free] {
    set path_end [lindex [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1] 0]
    if {$path_end eq ""} {
      fail "no path from $port"
    }
    set register [[[$path_end path] pin] instance]
    set clock_pins {}
    foreach pin [get_pins -of_objects $register] {
      if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
        lappend clock_pins $pin
      }
    }
    if {[llength $clock_pins] != 1} {
      fail "the register [get_full_name $register] behind $port has no single clock pin"
    }
    lappend clocks [list latency_free $port [lindex [clock_arrival [lindex $clock_pins 0]] 0] \
      [get_full_name [lindex $clock_pins 0]]]
  }
  write_text $out/clocks.txt "[join $clocks \n]\n"
  write_text $out/ports.txt "[port_list]\n"

  # The view can carry no credit for the clock path that a launching register shares with
  # the reference register, so the groups are timed both with and without it.
  write_text $out/groups_credit.txt "[group_slacks]\n"
  sta::set_crpr_enabled 0
  write_text $out/groups.txt "[group_slacks]\n"
  exit 0
}

if {$side ne "view"} {
  fail "unknown side $side"
}

# Plane as one cell of its view
set view_library [setting PLANE_VIEW_LIB]
set view_lef [setting PLANE_VIEW_LEF]
set clocks_file [setting PLANE_VIEW_CLOCKS]
foreach path [list $view_library $view_lef $clocks_file $sdc] {
  need_file $path
}
read_liberty $view_library
set cells [get_lib_cells -quiet [file rootname [file tail $view_library]]/fabric_plane]
if {[llength $cells] != 1} {
  fail "$view_library has no cell fabric_plane"
}

# Pins of the Liberty cell against the abstract
set buses {}
set library_pins {}
foreach pin [get_lib_pins -of_objects [lindex $cells 0]] {
  set name [get_name $pin]
  set direction [get_property $pin direction]
  lappend library_pins "$name $direction"
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
    dict set directions $base $direction
  } else {
    dict set buses $name {}
    dict set directions $name $direction
  }
}
set in_macro 0
foreach line [split [read_text $view_lef] "\n"] {
  if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
    set in_macro [expr {$macro eq "fabric_plane"}]
  } elseif {$in_macro && [regexp {^\s*PIN\s+(\S+)} $line -> pin_name]} {
    set lef_use($pin_name) SIGNAL
  } elseif {$in_macro && [regexp {^\s*DIRECTION\s+(\w+)} $line -> pin_direction]} {
    set lef_direction($pin_name) [string tolower $pin_direction]
  } elseif {$in_macro && [regexp {^\s*USE\s+(\w+)} $line -> pin_use]} {
    set lef_use($pin_name) $pin_use
  }
}
set lef_pins {}
foreach pin_name [array names lef_use] {
  if {$lef_use($pin_name) in {POWER GROUND}} continue
  if {![info exists lef_direction($pin_name)]} {
    fail "pin $pin_name of $view_lef has no direction"
  }
  lappend lef_pins "$pin_name $lef_direction($pin_name)"
}
if {![llength $lef_pins]} {
  fail "$view_lef has no signal pins of fabric_plane"
}
set only_library {}
foreach entry $library_pins {
  if {$entry ni $lef_pins} {
    lappend only_library $entry
  }
}
set only_lef {}
foreach entry $lef_pins {
  if {$entry ni $library_pins} {
    lappend only_lef $entry
  }
}
if {[llength $only_library] || [llength $only_lef]} {
  fail "the Liberty and LEF pins differ: [llength $only_library] only in Liberty ([lrange $only_library 0 3]),\
    [llength $only_lef] only in the LEF ([lrange $only_lef 0 3])"
}

# Wrapper with the plane's own port names
set declarations {}
set connections {}
foreach name [lsort [dict keys $buses]] {
  set bits [lsort -integer [dict get $buses $name]]
  set range ""
  if {[llength $bits]} {
    if {[llength $bits] != [lindex $bits end] - [lindex $bits 0] + 1} {
      fail "bus $name of $view_library has gaps"
    }
    set range "\[[lindex $bits end]:[lindex $bits 0]\] "
  }
  lappend declarations "  [dict get $directions $name] $range$name;"
  lappend connections "    .$name\($name\)"
}
write_text $out/wrapper.v [join [list \
  "module fabric_plane_wrapper ([join [lsort [dict keys $buses]] {, }]);" \
  {*}$declarations \
  "  fabric_plane u_plane (" \
  [join $connections ",\n"] \
  "  );" \
  "endmodule" ""] "\n"]
read_verilog $out/wrapper.v
link_design fabric_plane_wrapper
write_text $out/ports.txt "[port_list]\n"

# Clock arrivals from the routed session
set latency_offsets {}
foreach line [split [string trim [read_text $clocks_file]] "\n"] {
  switch -- [lindex $line 0] {
    reference {
      lassign $line kind reference_early reference_late
    }
    latency_free {
      dict set latency_offsets [lindex $line 1] [lindex $line 2]
    }
    default {
      fail "$clocks_file: unknown line '$line'"
    }
  }
}
if {![info exists reference_early] || ![string is double -strict $reference_early]
    || ![string is double -strict $reference_late]} {
  fail "$clocks_file gives no reference arrival"
}

# Constraints
# The port budgets count from the plane's reference register, which the view does not hold.
# Its arrival in the routed session is added to every port delay that counts from it, the
# late one where it launches for setup or captures for hold and the early one otherwise,
# as the timer takes them. A bound that ignores clock latency loses the early latency of
# its own register instead, because the view folds that latency into the check arc.
proc at_mean_arrival {clock} {
  return [list -clock $clock -reference_pin plane_view_reference]
}

proc port_delay {command input words} {
  set options {}
  set sides {}
  set delay ""
  set counted 0
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word eq "-reference_pin" && [lindex $words $index+1] eq "plane_view_reference"} {
      set counted 1
      incr index
    } elseif {$word in {-clock -reference_pin}} {
      lappend options $word [lindex $words [incr index]]
    } elseif {$word in {-max -min}} {
      lappend sides $word
    } elseif {$delay eq "" && [string is double -strict $word]} {
      set delay $word
    } else {
      lappend options $word
    }
  }
  if {!$counted} {
    return [::plane_view::$command {*}$words]
  }
  if {![llength $sides]} {
    set sides {-max -min}
  }
  foreach min_max $sides {
    if {$input} {
      set offset [expr {$min_max eq "-max" ? $::reference_late : $::reference_early}]
    } else {
      set offset [expr {$min_max eq "-max" ? -$::reference_early : -$::reference_late}]
    }
    ::plane_view::$command $min_max {*}[lrange $options 0 end-1] [expr {$delay + $offset}] [lindex $options end]
  }
}

set latency_free_bounds {}
proc latency_free_delay {words} {
  if {"-ignore_clock_latency" ni $words} {
    return [::plane_view::set_max_delay {*}$words]
  }
  set delay [lindex $words end]
  set index [lsearch -exact $words -from]
  if {![string is double -strict $delay]} {
    fail "set_max_delay $words does not end in its delay"
  }
  foreach port [latency_free_ports $words] {
    if {![dict exists $::latency_offsets $port]} {
      fail "no clock arrival for the bound from $port in $::clocks_file"
    }
    lappend ::latency_free_bounds $port [lreplace [lrange $words 0 end-1] $index+1 $index+1 [get_ports $port]] $delay
  }
}

set sdc_lines {}
set sourced 0
foreach line [split [read_text $sdc] "\n"] {
  if {[regexp {^\s*source\s+/opt/signoff/sdc.tcl\s*$} $line]} {
    incr sourced
    continue
  }
  lappend sdc_lines $line
}
if {$sourced != 1} {
  fail "$sdc does not source the clock arrival helper exactly once"
}
write_text $out/wrapper.sdc [join $sdc_lines "\n"]
read_mode_sdc $out/wrapper.sdc {
  set_input_delay {port_delay set_input_delay 1}
  set_output_delay {port_delay set_output_delay 0}
  set_max_delay latency_free_delay
}
set_propagated_clock [all_clocks]

# Such a bound ignores the clock's arrival at the plane's pin as well, so only the latency
# beyond the pin is taken off.
set pin_early [lindex [clock_arrival [get_pins u_plane/$clock_name]] 0]
foreach {port options delay} $latency_free_bounds {
  set_max_delay {*}$options [expr {$delay - ([dict get $latency_offsets $port] - $pin_early)}]
}

write_text $out/groups.txt "[group_slacks]\n"
exit 0
