# Port tile: scan flops and chains
#
# OpenROAD's scan_replace fails on ASAP7, so the flops are swapped and
# stitched here through the database. SDFH has only QN, so every chain
# inverts at each stage, which shift patterns take into account.

proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
    return SDFHx${drive}_ASAP7_75t_$flavour
  }
  if {[regexp {^DFFLQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
    return SDFLx${drive}_ASAP7_75t_$flavour
  }
  return ""
}

proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [$block findNet $::scan_enable]
  if {$enable eq "NULL"} {
    error "no net for the scan enable port $::scan_enable"
  }

  set swapped 0
  set falling 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set name [$master getName]
    if {[string match ICG* $name]} continue
    set twin [scan_twin $name]
    if {$twin eq ""} {
      error "flop [$inst getName] ($name) has no scan twin"
    }
    if {[string match SDFL* $twin]} {
      incr falling
    }

    # Rebuild the flop under the same name with its scan twin
    set inst_name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $inst_name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable
    incr swapped
  }
  if {$falling} {
    error "$falling falling-edge flops would need lockup latches between edges"
  }

  # Clock gates take the scan enable as their test enable
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test [$inst findITerm SE]
    if {[$test getNet] ne $enable} {
      $test disconnect
      $test connect $enable
      incr gates
    }
  }
  global_connect
  puts "scan: $swapped flops swapped, $gates clock gates moved to $::scan_enable"
}

# Chains split the tile at the median x and snake through bands of rows
# inside each half, so every link is short.
# Drops a cell that drove the old scan output, and its tie cell, once unread
proc remove_dangling {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    if {[llength $loads] == 0} {
      foreach iterm [$net getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
    }
  }
}

proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {int(4 * 0.27 * $dbu)}]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set half [expr {([llength $flops] + 1) / 2}]
  set halves [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]

  set buffer [$db findMaster BUFx2_ASAP7_75t_R]
  set lengths {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set members [lmap flop [lindex $halves $chain] {
      lassign $flop inst x y
      set row [expr {$y / $band}]
      list $inst $row [expr {$row % 2 ? -$x : $x}]
    }]
    set ordered [lsort -integer -index 1 [lsort -integer -index 2 $members]]

    # scan_in feeds the first SI; each QN feeds the next SI
    set previous [$block findNet "scan_in\[$chain\]"]
    if {$previous eq "NULL"} {
      error "no net for scan_in\[$chain\]"
    }
    foreach member $ordered {
      set inst [lindex $member 0]
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_link_[$inst getName]"]
        [$inst findITerm QN] connect $previous
      }
    }

    # scan_out is driven from the last QN, in place of the RTL's constant
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver NULL
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
      }
    }
    set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm Y] connect $out_net
    if {$driver ne "NULL"} {
      remove_dangling $driver
    }
    lappend lengths [llength $ordered]
  }
  global_connect
  puts "scan: chains of [join $lengths { and }] flops"
}
