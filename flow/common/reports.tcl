# Timing and area summary of a placed or routed step

proc report_placed_timing {folder step} {
  set summary [open $folder/${step}_summary.txt w]
  set setup_wns [sta::worst_slack_cmd max]
  set hold_wns [sta::worst_slack_cmd min]
  set tns [sta::total_negative_slack_cmd max]
  set block [ord::get_db_block]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / double([$block getDbUnitsPerMicron]) ** 2}]

  puts $summary [format "%-22s %s" step $step]
  puts $summary [format "%-22s %.1f ps" "setup WNS" [sta::time_sta_ui $setup_wns]]
  puts $summary [format "%-22s %.1f ps" "setup TNS" [sta::time_sta_ui $tns]]
  puts $summary [format "%-22s %.1f ps" "hold WNS" [sta::time_sta_ui $hold_wns]]
  puts $summary [format "%-22s %d" "cells" $cells]
  puts $summary [format "%-22s %.1f um2" "cell area" $cell_area]
  puts $summary [format "%-22s %.1f um2" "macro area" $macro_area]
  puts $summary [format "%-22s %.1f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  puts $summary ""
  puts $summary "worst setup paths, one for each endpoint"
  puts $summary [format "%8s %6s  %-48s %s" slack depth startpoint endpoint]
  foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    set depth 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property [get_cells -of_objects $pin] is_sequential]} {
        incr depth
      }
    }
    puts $summary [format "%8.1f %6d  %-48s %s" [get_property $path slack] $depth \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $summary

  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $folder/${step}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $folder/${step}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/${step}_electrical.rpt
}
