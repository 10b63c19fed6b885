# Port tile: abstract and timing view of one corner, in a session of its own

source flow/port_tile/setup.tcl

# With several corners loaded, every view would take the slow corner's
# clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set corner_libs [dict get {slow KIT_SLOW_LIBS typical KIT_TYPICAL_LIBS fast KIT_FAST_LIBS} $corner]
read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(SRAM_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env($corner_libs) $::env(SRAM_LIBS)] {
  read_liberty $lib
}
read_db $build_dir/final.odb
set views_dir $build_dir/views
file mkdir $views_dir

# Constraints without input drivers
# A driving cell on the clock port would be counted into every arc of the
# model (about 25 ps), and the top has its own drivers, so the flow's
# constraints are copied without those lines.
set sdc_file [open $flow_sdc]
set sdc_lines [split [read $sdc_file] "\n"]
close $sdc_file
set view_sdc $views_dir/port_tile_views.sdc
set sdc_file [open $view_sdc w]
puts $sdc_file [join [lsearch -all -inline -not -regexp $sdc_lines {^\s*set_driving_cell\M}] "\n"]
close $sdc_file

set ::clock_tree_built 1
read_sdc_checked $view_sdc
set_propagated_clock [all_clocks]
extract_wires $views_dir/port_tile_$corner.spef

write_timing_model -library_name port_tile_$corner -cell_name $design $views_dir/port_tile_$corner.lib

# Mean register insertion
# The view's clock tree arcs give the earliest and the latest register only, so the top's
# tree takes its latency targets from the mean over every flop and SRAM clock pin, timed
# here with an ideal edge at the clock pin.
set arrival_sum 0.0
set registers 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  set arrival_sum [expr {$arrival_sum + ($early + $late) / 2.0}]
  incr registers
}
set clock_slew [get_property [get_ports clk] slew_max_rise]
if {$registers == 0 || $clock_slew != 0} {
  error "insertion: $registers registers, clock pin slew $clock_slew ps"
}
set insertion_file [open $views_dir/port_tile_$corner.insertion w]
puts $insertion_file [format "mean_register_insertion_ps %.2f registers %d clock_pin_slew_ps 0" \
  [expr {$arrival_sum / $registers}] $registers]
close $insertion_file

# Abstract
# Every routing layer of the tile is closed over its whole area, except for
# the pins. The M5 straps are the tile's supply pins, where the top's grid
# lands.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/port_tile.lef
  set lef_file [open $views_dir/port_tile.lef]
  set lef_text [read $lef_file]
  close $lef_file
  foreach supply {VDD VSS} {
    if {![regexp "PIN $supply\\M.*?USE (POWER|GROUND).*?LAYER M5 ;.*?END $supply" $lef_text]} {
      error "the abstract has no M5 shapes on $supply"
    }
  }
}
