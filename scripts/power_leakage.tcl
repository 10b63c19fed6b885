# Power of one level at a chosen corner, in the sign-off power check's own way, so that
# the leakage (and the dynamic power) at SS can be set beside sign-off's TT figures.
#
#   openroad -no_init -no_splash -exit scripts/power_leakage.tcl
#
# with these environment variables:
#   POWER_LIBS      Liberty files of the corner, separated by spaces (cells, then macros;
#                   a hardened block's Liberty of that corner at the top)
#   POWER_ODB       the level's final database (build/LEVEL/final.odb)
#   POWER_SPEF      parasitics (optional; the sign-off folder's parasitics/CORNER.spef)
#   POWER_ACTIVITY  the sign-off run's activity script (OUT/activity/activity.tcl): every
#                   pin's toggle rate and duty from the workload on the final netlist
#   POWER_PORTS     the ports' drivers and loads (OUT/power/ports.sdc)
#   POWER_OUT       the instance table to write (same columns as power/instances.tsv)
#
# As in sign-off, no clock is defined: all activity, clock pins included, is the
# simulation's, so gated clocks count as gated. Leakage does not depend on activity or
# parasitics; they are read so that the TT run of this script can be checked against
# sign-off's total, not only its leakage.

foreach name {POWER_LIBS POWER_ODB POWER_ACTIVITY POWER_PORTS POWER_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "power_leakage.tcl: set $name" }
}
suppress_message STA 1212
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $::env(POWER_ODB)
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
    read_spef $::env(POWER_SPEF)
    sta::set_path_divider /
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_PORTS)
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

set table [open $::env(POWER_OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set sum {0 0 0 0}
set missing 0
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {[$inst liberty_cell] eq "NULL"} {
        set output 0
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {![$pin is_pwr_gnd] && [get_property $pin direction] eq "output"} { set output 1 }
        }
        if {$output} { incr missing; puts "NO LIBERTY $cell" }
    }
    set power [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}$power] \t]
    set sum [lmap a $sum b $power { expr {$a + $b} }]
}
close $table
puts [format "POWER internal %.6f switching %.6f leakage %.6f total %.6f mW" {*}[lmap w $sum { expr {$w * 1e3} }]]
if {$missing} { error "power_leakage.tcl: $missing instance(s) with outputs have no Liberty at this corner" }
