# Port tile: clock tree, then setup and hold repair at both corners

source flow/port_tile/setup.tcl

# Slow corner for setup and hold, fast corner for hold. The SRAMs have one
# view, which serves both.
define_corners slow fast
read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(SRAM_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(KIT_SLOW_LIBS) $::env(SRAM_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(KIT_FAST_LIBS) $::env(SRAM_LIBS)] {
  read_liberty -corner fast $lib
}
read_db $build_dir/place.odb
load_constraints
file mkdir $build_dir/reports

# Clock gates sized by their load
# A register group's gate drives its flops directly. An x1 gate behind a
# buffer made the gated flops about 13 ps later than the rest and moved the
# mean arrival, from which every port budget counts, by 14 ps.
set gate_x2 [[ord::get_db] findMaster ICGx2_ASAP7_75t_R]
set gate_x4 [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} continue
  set sinks [llength [[[$inst findITerm GCLK] getNet] getITerms]]
  if {$sinks > 24} {
    $inst swapMaster $gate_x4
  } elseif {$sinks > 4} {
    $inst swapMaster $gate_x2
  }
}

# Clock wires
# The kit's clock estimate (51 ohm/um) is far above the layers that the
# tree is routed on, which would make the tree deeper than it needs to be.
set clock_layers M4-M5
set_routing_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# Tree
# Every SRAM clock comes from its own clock gate, whose clock pin is a sink
# of the register tree, so the SRAMs are balanced with the flops through
# their gates.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew 25
set clock_slew 45
estimate_parasitics -placement
source flow/common/spares.tcl
set spare_flops [detach_spare_clocks]
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
  -max_skew $clock_skew -max_slew $clock_slew \
  -sink_clustering_size 20 -sink_clustering_max_diameter 30
attach_spare_clocks $spare_flops
detailed_placement
hold_spare_flops

# Port budgets count from the tree's mean arrival from here on
set ::clock_tree_built 1
read_sdc_checked $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $build_dir/reports/cts_skew_before_repair.rpt

# Repair
set setup_margin 10
set hold_margin 10
repair_design
# Logic may be rebuilt here: the reset's paths from rst_n to the stream
# outputs share the reset tree's buffers and need their cones remapped.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

check_macros
check_supplies
check_endpoints

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
write_verilog $build_dir/cts.v
source flow/common/reports.tcl
report_placed_timing $build_dir/reports cts
report_clock_skew -digits 1 > $build_dir/reports/cts_skew.rpt
report_clock_latency -digits 1 >> $build_dir/reports/cts_skew.rpt
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -format end -digits 1 > $build_dir/reports/cts_$corner.rpt
}
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -digits 1 \
  > $build_dir/reports/cts_hold_fast.rpt
