# Clock arrivals and worst slacks of one layout at one corner, to set beside sign-off's

source flow/common/checks.tcl
source scripts/annotation.tcl

proc fail {message} {
  puts "CORRELATION FAIL $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc need_file {path} {
  if {![file isfile $path]} {
    fail "missing file $path"
  }
}

set level [setting CORR_LEVEL]
if {$level ni {port_tile fabric_plane}} {
  fail "CORR_LEVEL is $level, not port_tile or fabric_plane"
}
set corner [setting CORR_CORNER]
if {$corner ni {slow fast}} {
  fail "CORR_CORNER is $corner, not slow or fast"
}
set database [setting CORR_DB]
set libraries [setting CORR_LIBS]
set sdc [setting CORR_SDC]
set parasitics [setting CORR_PARASITICS]
set out [setting CORR_OUT]
set unannotated_limit [setting CORR_UNANNOTATED_LIMIT 20]
foreach path [concat $database $libraries $sdc] {
  need_file $path
}
if {$parasitics eq "global_routing"} {
  set rc [setting CORR_RC flow/common/wire_rc.tcl]
  need_file $rc
} else {
  need_file $parasitics
}
file mkdir $out
file delete -force $out/sinks.txt $out/slack.txt $out/summary.txt

foreach library $libraries {
  read_liberty $library
}
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  fail "$database holds [$block getName], not $level"
}

# Parasitics
# The SDC asks for the mean clock arrival, so the wires are loaded ahead of it. They are
# loaded again after it, because its set_load comes after the first load.
# The flow's own clock wire value goes with the flow's own wire settings only
if {$parasitics eq "global_routing"} {
  set estimate_settings [list source $rc]
  if {![info exists ::env(CORR_RC)] || $::env(CORR_RC) eq ""} {
    append estimate_settings "; set_wire_rc -clock -layer M5"
  }
}

proc load_parasitics {} {
  if {$::parasitics eq "global_routing"} {
    set command [list estimate_global_routes $::out $::estimate_settings]
  } else {
    set command [list read_spef $::parasitics]
  }
  if {[catch $command message]} {
    fail "$command on $::database: $message"
  }
}

load_parasitics
set ::clock_tree_built 1
if {[catch {read_sdc_checked $sdc} message]} {
  fail $message
}
set_propagated_clock [all_clocks]
load_parasitics
# Figures in ps, whatever units the SDC sets
set_cmd_units -time ps

# Annotation
if {[catch {unannotated_loaded_drivers $out/annotation.rpt} counts]} {
  fail "$counts, see $out/annotation.rpt"
}
lassign $counts unannotated open_outputs
if {$unannotated > $unannotated_limit} {
  fail "$unannotated drivers with loads have no parasitics (limit $unannotated_limit), see $out/annotation.rpt"
}

# A pin is a port, a pin of a tile copy, a pin of an SRAM or a register's pin, classes
# that sign-off's rows also give by name
proc pin_class {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {![$master isBlock]} {
    return register
  }
  expr {[$master getName] eq "port_tile" ? "tile" : "sram"}
}

# Region of a register: the tap that its clock comes from
proc clock_region {iterm} {
  for {set step 0} {$step < 40} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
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

# Clock sinks
# The arrival is midway between the early and the late rising arrival, as sign-off
# takes it. Clock gates drive clocks and are no sinks.
set sinks [open $out/sinks.txt w]
set kinds [dict create register 0 sram 0 tile 0]
foreach pin [all_registers -clock_pins] {
  set gate 0
  foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set gate 1
    }
  }
  if {$gate} continue
  with_output_to_variable text {report_arrival -digits 6 $pin}
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} continue
  set kind [pin_class $pin]
  if {$level eq "port_tile" || $kind eq "tile"} {
    set region tile
  } else {
    set region [clock_region [sta::sta_to_db_pin $pin]]
  }
  puts $sinks [format "%s %.4f %s %s" [get_full_name $pin] [expr {($early + $late) / 2.0}] $region $kind]
  dict incr kinds $kind
}
close $sinks
if {![tcl::mathop::+ {*}[dict values $kinds]]} {
  fail "no clock sinks in $database"
}

# Worst slack by check and end
set worst [dict create]
set count [dict create]
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
    set group "[string map {{ } _} [$end check_role]] [pin_class [$end pin]]"
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
      dict set worst $group $slack
    }
    dict incr count $group
  }
}
if {![dict size $worst]} {
  fail "no timed endpoints in $database"
}
set handle [open $out/slack.txt w]
foreach group [lsort [dict keys $worst]] {
  puts $handle [format "%s %.4f %d" $group [dict get $worst $group] [dict get $count $group]]
}
close $handle

set summary [open $out/summary.txt w]
puts $summary "level $level"
puts $summary "corner $corner"
puts $summary "database $database"
puts $summary "parasitics $parasitics"
puts $summary "unannotated $unannotated"
puts $summary "open_outputs $open_outputs"
dict for {kind number} $kinds {
  puts $summary "sinks $kind $number"
}
puts $summary "groups [dict size $worst]"
close $summary
puts "correlation dump: $level $corner, [dict get $kinds register] registers,\
  [dict get $kinds sram] SRAM and [dict get $kinds tile] tile clock pins, [dict size $worst] slack groups"
