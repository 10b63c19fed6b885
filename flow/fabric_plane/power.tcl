# Power grid: M1 and M2 rails, M5 straps in the bands, M6 and M7 straps under an M8 and M9
# mesh over the die, and vias from the M6 straps down to the tiles' own M5 straps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M8 pairs, one centred in each edge band and the rest evenly between them
set m8_width 1.0
set m8_spacing 1.0
set south_centre [expr {$south_y / 2.0}]
set north_centre [expr {($north_y + $tile_height + $die_height) / 2.0}]
set m8_pairs [expr {round(($north_centre - $south_centre) / 10.8)}]
set m8_pitch [expr {round(($north_centre - $south_centre) / $m8_pairs / 0.004) * 0.004}]
# The offset places the first stripe's centre, so that the edge pairs lie wholly in the die
set m8_offset [expr {$south_centre - ($m8_width + $m8_spacing) / 2.0}]

# M9 straps alternate every 5.4 um, so that a bump of either net lands on its own strap
set m9_width 1.6
set m9_pitch 10.8
set m9_offset 1.0
set m9_spacing [expr {$m9_pitch / 2.0 - $m9_width}]

# M6 straps run under the M8 straps and M7 straps under the M9 straps, at 0.544 um, so that
# every via lands on real straps. A stack from M5 straight to M8 left M6 pads as wide as the
# M8 strap (M6 is at most 0.64 um) and V7 cuts on 0.12 um M7 pads.
set strap_width 0.544
set m6_spacing [expr {$m8_width + $m8_spacing - $strap_width}]
set m7_spacing [expr {$m9_pitch / 2.0 - $strap_width}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The first M5 pair stands clear of the west edge, where the AHB pins end on M4 at
# x = 0.4 um and the stacks under an M5 strap there broke the end-of-line rule. The pairs
# stand 10.8 um apart: at 5.4 um, the stacks from the M2 rails took enough M2 and M4 tracks
# in the straps' columns that global routing overflowed there at mid-strip.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $m6_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $m7_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays through V6 and V8 break the cut spacing rules, so their pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles: vias from the M6 straps onto their M5 straps
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells port_tile -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid tiles -layers {M5 M6}

pdngen

# Bumps: each net's bumps 43.2 um apart along the rows, rows about 41 um apart and staggered,
# each centred on one of its own M9 straps (a stripe's offset places its centre). A bump is a
# 16 um pad, and M9 is thin enough that a single feed point reads far more drop than the pad
# gives, so the sign-off configuration feeds each bump at ten points along its strap, 1.6 um
# apart, over the length that the pad covers.
set bump_size 16.0
set feed_step 1.6
set sources [open $build/power_sources.txt w]
# pdngen lays the ground strap first, so VDD's straps stand at odd half-pitches on M9.
foreach net {VDD VSS} first {1 0} {
  set points {}
  for {set row 0} {$row < 4} {incr row} {
    set y [expr {round($die_height * (2 * $row + 1) / 8.0 / 0.1) * 0.1}]
    set strap [expr {$first + 2 * ($row % 2)}]
    for {set x [expr {$m9_offset + $strap * $m9_pitch / 2.0}]} {$x < $die_width - 1.0} {set x [expr {$x + 4 * $m9_pitch}]} {
      for {set feed [expr {($feed_step - $bump_size) / 2.0}]} {$feed < $bump_size / 2.0} {set feed [expr {$feed + $feed_step}]} {
        lappend points [format {["M9", %.1f, %.1f]} $x [expr {$y + $feed}]]
      }
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources
