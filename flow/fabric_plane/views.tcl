# Fabric plane: hand-off abstract, or the timing view of one corner, in a session of its own

source flow/common/checks.tcl

set build $::env(FABRIC_PLANE_DIR)
set views_dir $build/views
file mkdir $views_dir
set corner $::env(VIEW_CORNER)

# Abstract
# Signals stay on M1 to M7 and the grid fills M8 and M9, so every layer is closed
# over the block except for the pins. The M9 straps are the supply pins.
if {$corner eq "abstract"} {
  read_db $build/final.odb
  write_abstract_lef -bloat_occupied_layers $views_dir/fabric_plane.lef
  set lef_file [open $views_dir/fabric_plane.lef]
  set lef_text [read $lef_file]
  close $lef_file
  foreach supply {VDD VSS} {
    if {![regexp "PIN $supply\\M.*?USE (POWER|GROUND).*?LAYER M9 ;.*?END $supply" $lef_text]} {
      error "the abstract has no M9 shapes on $supply"
    }
  }
  exit
}

# Timing view from the flat netlist
# The tiles are linked in as netlists with their own parasitics, so the view carries
# their real clock arrivals, which sit about 13 ps later at SS than the tile's view says.
set corner_libs [dict get {slow KIT_SLOW_LIBS typical KIT_TYPICAL_LIBS fast KIT_FAST_LIBS} $corner]
foreach lib [concat $::env($corner_libs) $::env(SRAM_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(FABRIC_PLANE_TILE_NETLIST)
read_verilog $build/final.v
link_design fabric_plane

# Constraints without input drivers
# The chip has its own drivers, and a driving cell on the clock port would be counted
# into every arc of the model.
set sdc_file [open $::env(FABRIC_PLANE_SDC)]
set sdc_lines [split [read $sdc_file] "\n"]
close $sdc_file
set view_sdc $views_dir/fabric_plane_views.sdc
set sdc_file [open $view_sdc w]
puts $sdc_file [join [lsearch -all -inline -not -regexp $sdc_lines {^\s*set_driving_cell\M}] "\n"]
close $sdc_file
set ::clock_tree_built 1
read_sdc_checked $view_sdc
set_propagated_clock [all_clocks]

read_spef $build/final.spef
foreach port {0 1 2 3 4 5 6 7} {
  read_spef -path "g_port\[$port\].u_tile" $::env(FABRIC_PLANE_TILE_SPEF)
}
# The top's input ports are the only drivers with loads that no SPEF covers. An
# output that drives nothing (a full adder's unused carry in the tiles) has no
# wire to annotate.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set count 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
  }
  incr count
}
if {$count > 20} {
  error "flat view: $count drivers with loads and without parasitics"
}

write_timing_model -library_name fabric_plane_$corner -cell_name fabric_plane $views_dir/fabric_plane_$corner.lib
