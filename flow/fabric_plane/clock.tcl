# Fabric plane: clock trunk and tree, then repair at both corners

source flow/common/checks.tcl
set build $::env(FABRIC_PLANE_DIR)
set reports $build/reports
file mkdir $reports

# Slow corner for setup and hold, fast corner for hold
define_corners slow fast
foreach lib [concat $::env(KIT_SLOW_LIBS) $::env(SRAM_LIBS) $::env(FABRIC_PLANE_TILE_LIB)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(KIT_FAST_LIBS) $::env(SRAM_LIBS) $::env(FABRIC_PLANE_TILE_FAST_LIB)] {
  read_liberty -corner fast $lib
}
read_db $build/place.odb
set_dont_use $::env(FABRIC_PLANE_DONT_USE)
read_sdc_checked $::env(FABRIC_PLANE_SDC)
source $::env(KIT_RC)
source $build/floorplan_geometry.tcl
source flow/fabric_plane/tiles.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Clock wires
# The kit's clock estimate (51 ohm/um) is far above the M5 to M7 wires that the trunk and
# the tree are routed on, and would make the tree deeper than it needs to be.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Trunk
# The clock enters at the west edge in the middle of the spine band, and a chain of
# buffers carries it east along the band to mid-strip. The tree is built below the last
# of them, so the AHB registers beside the pin hang on a branch from mid-strip too.
set block [ord::get_db_block]
set trunk_cell BUFx12f_ASAP7_75t_L
set spine_middle [expr {($spine_y0 + $spine_y1) / 2.0}]
set trunk_start 2.0
set trunk_stages [expr {int(ceil(($mid_x - $trunk_start) / 125.0))}]
set clock_net [[$block findBTerm clk] getNet]
set trunk_nets [list [$clock_net getName]]
set trunk_insts {}
for {set stage 0} {$stage <= $trunk_stages} {incr stage} {
  set x [expr {$trunk_start + ($mid_x - $trunk_start) * $stage / $trunk_stages}]
  set buffer [insert_buffer -net [$clock_net getName] -buffer_cell $trunk_cell -location [list $x $spine_middle] \
    -buffer_name clock_trunk_$stage -net_name clock_trunk_$stage]
  set trunk_inst [$block findInst [get_full_name $buffer]]
  set clock_net [[$trunk_inst findITerm Y] getNet]
  lappend trunk_insts $trunk_inst
  puts [format "trunk stage %d %s at x %.1f um drives %s" $stage [$trunk_inst getName] $x [$clock_net getName]]
}
set split_net [$clock_net getName]
foreach inst [lrange $trunk_insts 0 end-1] {
  lappend trunk_nets [[[$inst findITerm Y] getNet] getName]
}
detailed_placement

# Trunk wires
# On the default rule each trunk stage took 70 to 85 ps at SS, mostly in the wire, and every
# picosecond of latency costs the port paths a tenth of one in derates. The trunk is held on
# M6 at twice the width and spacing, which halves its delay.
create_ndr -name clock_trunk -width {M6 *2} -spacing {M6 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
  set_net_routing -layers M6 [get_nets $net]
}

# Network clock gates
# The tree is built on the trunk's last net alone, so a gate gets no tree
# behind it and drives its 16 link or owner flops, spread over the network,
# directly. Listing the gated nets too gave them trees that the builder does
# not balance (145 ps of offset). At TT an x2 gate left 1,243 clock pins above
# the 60 ps slew limit (129 ps worst), an x4 105 (77 ps), and the x8 none.
set gate_x8 [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R" && [string match u_network.* [$inst getName]]} {
    $inst swapMaster $gate_x8
  }
}

# Tree
# The same buffers as the tile's own tree, so that the top's branches scale with the tile's
# insertion delay from SS to FF. The tree counts that delay at the tile clock pins.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -clk_nets $split_net -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
  -max_skew 15 -max_slew 45 -sink_clustering_size 20 -sink_clustering_max_diameter 30
group_clock_buffers
detailed_placement

# Port budgets count from the tree's mean arrival from here on. The constraints are read
# once the wires are estimated, so that the mean is taken on them.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc_checked $::env(FABRIC_PLANE_SDC)
report_clock_balance $reports/cts_balance_tree.rpt

# Padding
# The tree builder leaves the inner tiles' pins about 20 ps ahead of the outer ones, and the
# top's leaf clusters spread over some 70 ps around the tiles' registers.
# Two rounds, because the first buffers move the others a little.
for {set round 1} {$round <= 2} {incr round} {
  pad_clock_round
  group_clock_buffers
  detailed_placement
  estimate_parasitics -placement
}

# Repair keeps the padded tree as it stands
set_dont_touch [get_cells -quiet {clkbuf_* clock_pad* clock_trunk_*}]

# The port budgets' reference register is picked again on the padded tree
read_sdc_checked $::env(FABRIC_PLANE_SDC)
report_clock_balance $reports/cts_balance_before_repair.rpt
report_clock_skew -digits 1 > $reports/cts_skew_before_repair.rpt
write_db $build/cts_tree.odb

# Repair
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_last_gasp
repair_timing -hold -hold_margin 10
release_strays
detailed_placement
check_placement -verbose
estimate_parasitics -placement

check_macros
check_supplies
check_built_endpoints

write_db $build/cts.odb
write_def $build/cts.def
write_verilog $build/cts.v

source flow/common/reports.tcl
report_placed_timing $reports cts
report_clock_balance $reports/cts_balance.rpt
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -format end -digits 1 > $reports/cts_$corner.rpt
}
