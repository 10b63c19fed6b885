# Hand-off SDCs: each mode's constraints at each corner, with the reference register of the port budgets written out

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hand-off SDC: $name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "hand-off SDC: missing or empty file $path"
  }
}

proc read_text {path} {
  need_file $path
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# The mode SDC as a list of lines, with the project's own sourced files put in place
proc inline_sources {path} {
  set lines {}
  foreach line [split [string trimright [read_text $path] "\n"] "\n"] {
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced] && ![string match /opt/signoff/* $sourced]} {
      lappend lines {*}[inline_sources $sourced]
      continue
    }
    lappend lines $line
  }
  return $lines
}

set arrival_pattern {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$}
set level [setting HANDOFF_LEVEL]
set inputs [setting HANDOFF_INPUTS]
set out [setting HANDOFF_OUT]
set modes [setting HANDOFF_MODES]
set corners [setting HANDOFF_CORNERS]
set step [setting HANDOFF_STEP]
file mkdir $out/resolved

# Resolve at one corner
# A session holds one corner only, as the timing checks do. With several,
# at_mean_arrival picks one register for all of them, which moves worst slack
# by up to 0.9 ps against the project's SDC timed at one corner.
if {$step eq "resolve"} {
  source flow/common/checks.tcl
  set corner [setting HANDOFF_CORNER]
  foreach lib [setting HANDOFF_LIBS_$corner] {
    need_file $lib
    read_liberty $lib
  }
  foreach lef [setting HANDOFF_LEFS] {
    need_file $lef
    read_lef $lef
  }
  need_file $inputs/final.v
  need_file $inputs/final.spef
  read_verilog $inputs/final.v

  set record [open $out/resolved/$corner.txt w]
  foreach mode $modes {
    set project_sdc constraints/${level}_$mode.sdc

    # A fresh link for each mode, which drops the constraints of the one before
    link_design $level
    read_spef $inputs/final.spef
    set ::clock_tree_built 1
    read_sdc_checked $project_sdc

    foreach line [inline_sources $project_sdc] {
      if {![regexp $arrival_pattern $line -> variable clock]} continue
      set words [at_mean_arrival $clock]
      if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
        error "hand-off SDC: at_mean_arrival $clock gave '$words' in $mode at $corner, with no reference register"
      }
      set pin [lindex $words 3]
      set pin_name [get_full_name $pin]
      set found [get_pins -quiet $pin_name]
      if {[llength $found] != 1 || [get_full_name [lindex $found 0]] ne $pin_name} {
        error "hand-off SDC: the reference pin $pin_name cannot be named back by get_pins"
      }
      with_output_to_variable text [list report_arrival -digits 4 $pin]
      if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        error "hand-off SDC: no clock arrival at $pin_name at $corner"
      }
      puts $record [list $mode $variable $pin_name [mean_clock_arrival $clock] [expr {($early + $late) / 2}]]
    }
    set propagated [lmap clock [all_clocks] {
      if {[$clock is_virtual] || ![$clock is_propagated]} continue
      get_name $clock
    }]
    puts $record [list $mode propagated $propagated]
  }
  close $record
  exit
}

if {$step ne "write"} {
  error "hand-off SDC: unknown step $step"
}

# Write the hand-off of each mode and corner
set netlist_date [clock format [file mtime $inputs/final.v] -format "%Y-%m-%d %H:%M" -timezone :UTC]
set resolved {}
set propagated {}
set table [open $out/${level}_resolved.txt w]
puts $table "level $level, netlist $inputs/final.v of $netlist_date UTC"
puts $table [format "%-6s %-8s %10s %10s  %s" mode corner "mean (ps)" "pin (ps)" "reference pin"]
foreach corner $corners {
  foreach entry [split [string trim [read_text $out/resolved/$corner.txt]] "\n"] {
    lassign $entry mode variable value mean arrival
    if {$variable eq "propagated"} {
      dict set propagated $mode $corner $value
      continue
    }
    dict set resolved $mode $variable $corner $value
    puts $table [format "%-6s %-8s %10.3f %10.3f  %s" $mode $corner $mean $arrival $value]
  }
}
close $table

# The header carries the commit's date and the netlist's checksum rather than
# any file time, so that a rebuild of the same commit writes the same bytes.
set epoch [setting SOURCE_DATE_EPOCH]
if {![string is entier -strict $epoch] || $epoch < 0} {
  error "hand-off SDC: SOURCE_DATE_EPOCH is '$epoch', not a time in seconds"
}
set source_date [clock format $epoch -format "%Y-%m-%d %H:%M" -timezone :UTC]
puts "source date $source_date UTC (SOURCE_DATE_EPOCH $epoch)"
set netlist_sum ""
foreach entry [split [read_text $out/manifest.txt] "\n"] {
  if {[lindex $entry end] eq "final.v"} {
    set netlist_sum [lindex $entry end-1]
  }
}
if {![regexp {^[0-9a-f]{16}$} $netlist_sum]} {
  error "hand-off SDC: no checksum of final.v in $out/manifest.txt"
}

foreach mode $modes {
  set project_sdc constraints/${level}_$mode.sdc
  foreach corner $corners {
    set words {}
    set handoff [list "# Generated by scripts/handoff_sdc.tcl from $project_sdc for the $corner corner,\
      source date $source_date UTC, netlist sha256 $netlist_sum"]
    foreach line [inline_sources $project_sdc] {
      # The helper propagates every real clock when it measures them
      if {[regexp {^\s*source\s+/opt/signoff/} $line]} {
        if {![dict exists $propagated $mode $corner] || ![llength [dict get $propagated $mode $corner]]} {
          error "hand-off SDC: no clock was propagated in $mode at $corner"
        }
        lappend handoff "set_propagated_clock \[get_clocks {[dict get $propagated $mode $corner]}\]"
        continue
      }

      # The register that this corner resolved
      if {[regexp $arrival_pattern $line -> variable clock]} {
        if {![dict exists $resolved $mode $variable $corner]} {
          error "hand-off SDC: nothing resolved for \$$variable in $mode at $corner"
        }
        lappend handoff \
          "# Register nearest the mean clock arrival at the $corner corner" \
          "set ${variable}_pin {[dict get $resolved $mode $variable $corner]}"
        dict set words $variable "-clock $clock -reference_pin \[get_pins \$${variable}_pin\]"
        continue
      }

      dict for {variable text} $words {
        set line [string map [list "{*}\$$variable" $text] $line]
      }
      lappend handoff $line
    }

    set text [join $handoff "\n"]
    foreach pattern {/opt/signoff at_mean_arrival mean_clock_arrival handoff_corner} {
      if {[string first $pattern $text] >= 0} {
        error "hand-off SDC: $pattern is left in the $mode text at $corner"
      }
    }
    if {[regexp -line {^\s*source\M} $text]} {
      error "hand-off SDC: a source command is left in the $mode text at $corner"
    }
    dict for {variable text_words} $words {
      if {[regexp "\\\$$variable\\M" $text]} {
        error "hand-off SDC: \$$variable is still used in the $mode text at $corner"
      }
    }
    set path $out/${level}_${mode}_$corner.sdc
    set handle [open $path w]
    puts $handle $text
    close $handle
    puts "wrote $path"
  }
}
