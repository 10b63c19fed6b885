# Extraction for timing
# The router's own extraction splits a long straight wire into short pieces and spreads its
# coupling along them. Sign-off's extractor keeps each straight wire as one resistor with its
# coupling at one end, and so reads long structure wires 10 to 40% slower. The flow therefore
# extracts as sign-off does, in the open extractor, from a DEF of the session's layout.
proc extract_wires {spef} {
  set lefs [concat $::env(KIT_TECH_LEF) $::env(KIT_CELL_LEFS) $::env(SRAM_LEFS)]
  if {[[ord::get_db] findMaster port_tile] ne "NULL"} {
    lappend lefs $::env(FABRIC_PLANE_TILE_LEF)
  }
  set def [file rootname $spef]_extract.def
  set log [file rootname $spef]_extract.log
  write_def $def
  set settings [list EXTRACT_LEFS=[join $lefs] EXTRACT_DEF=$def EXTRACT_SPEF=$spef]
  if {[catch {exec env {*}$settings {*}$::env(EXTRACT_RUN) flow/common/extract_wires.tcl > $log 2>@1} message]} {
    error "extraction failed ($message), see $log"
  }
  file delete $def
  read_spef $spef
}

# Estimates on the global routes
# The clock structure's nets keep every other net 0.32 um away in detailed routing, where
# the extraction rules give no coupling, so their capacitance is their own and follows the
# wires that cross them: on the routed wires of release 1.5's second layout an M6 run over
# the network's guide, where M5 and M7 are crowded, read 0.209 pF/mm, one beside the
# stations and request stations 0.135 (trunk) to 0.148 (branches), against the layer's
# 0.139 in the estimate. So each rule of those nets, and within it the nets that run mostly
# over the network's guide, gets values per layer of its own (kOhm and pF per um), in
# further estimates whose parasitics are read over the first. The values were fitted net by
# net to the flow's extraction, which is sign-off's, of that layout (runs/release_1_5.rst).
# The caller gives the estimate's own settings.
set structure_wire_rc {
  clock_trunk {
    open {M6 0.0121 0.135}
    network {M6 0.0121 0.209}
  }
  clock_branch {
    open {M6 0.0126 0.148 M7 0.0130 0.1617}
    network {M6 0.0126 0.209 M7 0.0130 0.1617}
  }
}

# A structure net runs over the network when half of its pins' span along the band or more
# lies within the network guide's; without that guide (the tile) every net is open
proc structure_net_class {net} {
  set block [ord::get_db_block]
  set region [$block findRegion network]
  if {$region eq "NULL"} {
    return open
  }
  set box [lindex [$region getBoundaries] 0]
  set xs {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
    }
  }
  if {[llength $xs] < 2} {
    return open
  }
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  set inside [expr {min($high, [$box xMax]) - max($low, [$box xMin])}]
  expr {$inside >= 0.5 * max($high - $low, 1) ? "network" : "open"}
}

proc estimate_global_routes {folder settings} {
  uplevel #0 $settings
  set ::structure_estimates {}
  set classes {}
  foreach net [[ord::get_db_block] getNets] {
    set net_rule [$net getNonDefaultRule]
    if {$net_rule ne "NULL" && [dict exists $::structure_wire_rc [$net_rule getName]]} {
      dict lappend classes "[$net_rule getName] [structure_net_class $net]" [$net getName]
    }
  }
  dict for {key names} $classes {
    lassign $key rule class
    foreach {layer kohm_per_um pf_per_um} [dict get $::structure_wire_rc $rule $class] {
      set_layer_rc -layer $layer -resistance $kohm_per_um -capacitance $pf_per_um
    }
    set all [file join $folder structure_estimate_all.spef]
    foreach stale [glob -nocomplain [file rootname $all]*.spef] {
      file delete $stale
    }
    estimate_parasitics -global_routing -spef_file $all
    uplevel #0 $settings

    # With several scenes the estimate writes one file each, named after the scene
    set written [glob -nocomplain [file rootname $all]_*.spef]
    if {[file exists $all]} {
      lappend written $all
    }
    if {![llength $written]} {
      error "estimate_global_routes: the estimate wrote no SPEF file"
    }
    foreach file $written {
      set scene [string range [file rootname [file tail $file]] [string length structure_estimate_all_] end]
      set filtered [file join $folder ${rule}_${class}_estimate[expr {$scene ne "" ? "_$scene" : ""}].spef]
      filter_structure_spef $file $filtered $names
      file delete $file
      lappend ::structure_estimates $scene $filtered
    }
  }
  refresh_global_estimate
}


# The structure's nets alone out of a whole estimate, with the names that they use
proc filter_structure_spef {input_file output_file names} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set input [open $input_file]
  set map [dict create]
  set header {}
  set sections {}
  set phase header
  set keep 0
  set kept 0
  while {[gets $input line] >= 0} {
    if {$phase eq "header"} {
      if {[string match "\\*NAME_MAP*" $line]} {
        set phase map
      } else {
        lappend header $line
      }
      continue
    }
    if {$phase eq "map" && [string trim $line] eq ""} {
      continue
    }
    if {$phase eq "map" && [regexp {^\*(\d+) \S+$} $line -> id]} {
      dict set map $id $line
      continue
    }
    set phase body
    if {[regexp {^\*D_NET \*?(\S+) } $line -> id]} {
      set name [expr {[dict exists $map $id] ? [lindex [dict get $map $id] 1] : $id}]
      set keep [dict exists $wanted [string map {\\ ""} $name]]
      incr kept $keep
    }
    if {$keep} {
      lappend sections $line
    }
  }
  close $input
  if {$kept != [llength $names]} {
    error "estimate_global_routes: $kept of [llength $names] structure nets in the estimate"
  }
  set used [dict create]
  foreach line $sections {
    foreach {match id} [regexp -all -inline {\*(\d+)} $line] {
      dict set used $id 1
    }
  }
  set output [open $output_file w]
  puts $output [join $header "\n"]
  puts $output "*NAME_MAP"
  foreach id [dict keys $used] {
    if {[dict exists $map $id]} {
      puts $output [dict get $map $id]
    }
  }
  puts $output ""
  puts $output [join $sections "\n"]
  close $output
}

# After a cell swap on unchanged routes: the first estimate again, and the structure's own
proc refresh_global_estimate {} {
  estimate_parasitics -global_routing
  if {[info exists ::structure_estimates]} {
    foreach {scene file} $::structure_estimates {
      if {$scene eq ""} {
        read_spef $file
      } else {
        read_spef -corner $scene $file
      }
    }
  }
}
