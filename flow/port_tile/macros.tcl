# Port tile: SRAM placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

set placed {}
foreach entry $macros {
  lassign $entry pattern west orientation
  set found [lsort [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
    $inst getName
  }]]
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances: $found"
  }
  set inst [$block findInst [lindex $found 0]]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  if {$west eq "east"} {
    set x [expr {$core_right - $width}]
  } else {
    set x [expr {$core_left + round($west / $site_width) * $site_width}]
  }

  # Flush with the core top, with the bottom edge on a row boundary
  set rows_below [expr {int(($core_top - $height - $core_margin) / $row_height)}]
  set y [expr {$core_margin + $rows_below * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend placed [$inst getName]
}

set unplaced [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getName] in $placed} continue
  $inst getName
}]
if {[llength $unplaced]} {
  error "macros without a place: $unplaced"
}

# Room for hold buffers on the SRAM inputs: a strip along the pin edge that
# global placement leaves empty, sized for hold_room_per_input buffers on
# every input at half density. Later repair and legalization may use it.
set hold_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr {[$hold_buffer getWidth] * double([$hold_buffer getHeight]) / $dbu / $dbu}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set inputs [llength [lmap mterm [$master getMTerms] {
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
    set mterm
  }]]
  set box [$inst getBBox]
  set height [expr {[$box dy] / double($dbu)}]
  set strip [expr {round(2.0 * $hold_room_per_input * $inputs * $buffer_area / $height * $dbu)}]
  set halo [expr {round($macro_halo * $dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set x1 [expr {[$box xMax] + $halo}]
    set x2 [expr {$x1 + $strip}]
  } else {
    set x2 [expr {[$box xMin] - $halo}]
    set x1 [expr {$x2 - $strip}]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setSoft
  puts "hold room beside [$inst getName]: [format %.2f [expr {$strip / double($dbu)}]] um for $inputs inputs"
}
