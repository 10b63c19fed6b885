# Sign-off's power session again at another corner, for the leakage at SS

# No clock is defined, as in sign-off, so the simulated activity of every pin,
# clock pins included, counts and gated clocks count as gated. Activity and
# parasitics are read so that a TT run can be held against sign-off's total.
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
