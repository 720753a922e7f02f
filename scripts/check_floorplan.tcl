# Floorplan and scan plan of a placed level
# LEVEL=ral_lane DATABASE=placed.odb CONFIG=config.mk openroad -exit scripts/check_floorplan.tcl

set level $::env(LEVEL)
set database $::env(DATABASE)
set config $::env(CONFIG)
read_db $database
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc pass {message} {
  puts "ok   $message"
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc setting {config name} {
  set file [open $config]
  set text [read $file]
  close $file
  if {![regexp -line "^export $name = (.*)$" $text -> value]} {
    fail "$config sets no $name"
    return ""
  }
  return [string trim $value]
}

proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set sides {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMin] == [$die yMin]} {
        lappend sides south
      } elseif {[$box yMax] == [$die yMax]} {
        lappend sides north
      } elseif {[$box xMin] == [$die xMin]} {
        lappend sides west
      } elseif {[$box xMax] == [$die xMax]} {
        lappend sides east
      } else {
        lappend sides inside
      }
    }
  }
  return [lsort -unique $sides]
}

proc pin_layers {bterm} {
  set layers {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

# Routing layers
set top_layer [setting $config MAX_ROUTING_LAYER]
set expected_top [dict get {ral_lane M6 ral_top M7} $level]
if {$top_layer eq $expected_top} {
  pass "routing stops at $top_layer"
} else {
  fail "routing stops at $top_layer, the plan says $expected_top"
}
set allowed {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend allowed [$layer getName]
  }
  if {[$layer getName] eq $expected_top} {
    break
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach layer [pin_layers $bterm] {
    if {$layer ni $allowed} {
      fail "pin [$bterm getName] is on $layer, above $expected_top"
    }
  }
}

# Pins by interface and edge
set misplaced 0
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set sides [pin_side $bterm]
  set layers [pin_layers $bterm]
  incr checked
  if {$level eq "ral_lane"} {
    set want [expr {[regexp {^(rclk|rrst_n|rx_data\[\d+\]|rx_valid)$} $name] ? "south" : "north"}]
    set want_layers {M5}
  } elseif {[regexp {^(?:lane(\d)_|rclk(\d)$|rrst(\d)_n$)} $name -> a b c]} {
    set want south
    set want_layers {M5}
    set lane [$block findInst u_lane[string cat $a $b $c]]
    set span [$lane getBBox]
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box xMin] < [$span xMin] || [$box xMax] > [$span xMax]} {
          fail "pin $name lies outside the span of [$lane getName]"
          incr misplaced
        }
      }
    }
  } elseif {[regexp {^(main_|dfe_in)} $name]} {
    set want west
    set want_layers {M4 M6}
  } elseif {[regexp {^(resid_|dfe_out)} $name]} {
    set want east
    set want_layers {M4 M6}
  } else {
    set want north
    set want_layers {M5}
  }
  if {$sides ne $want} {
    fail "pin $name is on the [join $sides { and }] edge, the plan says $want"
    incr misplaced
  }
  foreach layer $layers {
    if {$layer ni $want_layers} {
      fail "pin $name is on $layer, the plan says [join $want_layers { or }]"
      incr misplaced
    }
  }
}
if {$checked == 0} {
  fail "no signal pins found"
} elseif {$misplaced == 0} {
  pass "$checked signal pins on their planned edges and layers"
}

# Utilization of the lane core
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The routed lane is held to 58%. At global placement the clock tree and
# repair are still to come, so the placed lane is held to the share that
# leads to 58%, which the config gives.
if {$level eq "ral_lane"} {
  set planned [setting $config RAL_PLACED_UTILIZATION]
  set utilization [expr {100.0 * $cell_area / $core_area}]
  set line [format "lane utilization %.1f%% (%.0f um2 of cells in %.0f um2 of core)" $utilization $cell_area $core_area]
  if {$planned ne "" && abs($utilization - $planned) <= 2.0} {
    pass "$line, placed target $planned%"
  } else {
    fail "$line, the placed target is $planned% within 2 points"
  }
}

# Macros, their orientation and keep-outs
if {$level eq "ral_top"} {
  set die [$block getDieArea]
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set lanes {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set name [$inst getName]
    set orient [$inst getOrient]
    switch -glob $master {
      ral_lane {
        lappend lanes [list [$box xMin] $name $box]
        if {$orient ne "R0"} {
          fail "$name is $orient, the plan says R0"
        }
      }
      fakeram_256x64 {
        if {$orient ne "MY" || [$box xMax] > $centre} {
          fail "$name is $orient at x = [microns [$box xMin]] um, the plan says MY in the west"
        } else {
          pass "$name MY in the west, pins toward the centre"
        }
      }
      fakeram7_64x256 {
        set pins_east [expr {$orient eq "MY"}]
        set west_of_centre [expr {[$box xMax] <= $centre}]
        if {$pins_east != $west_of_centre || $orient ni {R0 MY}} {
          fail "$name is $orient at x = [microns [$box xMin]] um, its pins do not face the centre"
        } else {
          pass "$name $orient, pins toward the centre"
        }
      }
    }
  }
  set lanes [lsort -integer -index 0 $lanes]
  set previous ""
  set index 0
  foreach entry $lanes {
    lassign $entry x name box
    if {$name ne "u_lane$index"} {
      fail "$name is lane position $index from the west"
    }
    if {$previous ne "" && ([$previous xMax] != [$box xMin] || [$previous yMin] != [$box yMin])} {
      fail "$name does not abut its western neighbour"
    }
    set previous $box
    incr index
  }
  if {[llength $lanes] == 8} {
    pass "eight lanes in one row"
  } else {
    fail "[llength $lanes] lanes placed, the plan says eight"
  }

  set halo [ord::microns_to_dbu 2.0]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set cell [$inst getBBox]
    foreach macro [$block getInsts] {
      if {![[$macro getMaster] isBlock] || [[$macro getMaster] getName] eq "ral_lane"} {
        continue
      }
      set box [$macro getBBox]
      if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
        incr intruders
      }
    }
  }
  if {$intruders} {
    fail "$intruders cells inside the 2 um keep-out around the SRAMs"
  } else {
    pass "no cell inside the 2 um keep-out around the SRAMs"
  }
}

# Scan plan
# Chains are traced back from each scan_out through the buffers and
# inverters that timing repair adds.
proc source_of {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {none ""}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "SDFH*" $master] && [[$driver getMTerm] getName] eq "QN"} {
      return [list flop $inst]
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      return [list cell $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {none ""}
}

proc clock_of {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

set scan_flops 0
set plain_flops 0
set synchronizer_scan 0
set unstitched 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "SDFH*" $master]} {
    incr scan_flops
    if {[regexp {_sync\.(stage1|q)(\\?\[|\$)} [$inst getName]]} {
      incr synchronizer_scan
    }
    set scan_in [[$inst findITerm SI] getNet]
    if {$scan_in eq [[$inst findITerm D] getNet] || [lindex [source_of $scan_in] 0] ni {flop port}} {
      incr unstitched
    }
  } elseif {[string match "DFFHQN*" $master]} {
    if {![regexp {_sync\.(stage1|q)(\\?\[|\$)} [$inst getName]]} {
      incr plain_flops
    }
  }
}
if {$plain_flops} {
  fail "$plain_flops flops outside the synchronizers are not scan flops"
} elseif {$scan_flops == 0} {
  fail "no scan flops"
} else {
  pass "$scan_flops scan flops, synchronizers kept plain"
}
if {$synchronizer_scan} {
  fail "$synchronizer_scan synchronizer stages are scan flops"
}
# A flop whose SI is its own D net, even one that a flop's QN drives, is
# not stitched yet
if {$unstitched == $scan_flops} {
  fail "chains are not stitched"
} elseif {$unstitched} {
  fail "$unstitched scan flops are outside every chain"
}

# Each chain from its scan_out back to the scan_in of the same index: one
# clock domain, at most 1,200 flops, and every scan flop on exactly one
set chained 0
set lengths {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  lassign [source_of [$bterm getNet]] kind object
  if {$kind ne "flop"} {
    continue
  }
  set length 0
  set domains {}
  while {$kind eq "flop"} {
    if {[info exists visited($object)]} {
      fail "scan_out\[$index\] reaches [$object getName] a second time"
      break
    }
    set visited($object) $index
    incr length
    lappend domains [clock_of $object]
    lassign [source_of [[$object findITerm SI] getNet]] kind object
  }
  incr chained $length
  set domains [lsort -unique $domains]
  lappend lengths "$index:$length"
  if {$kind ne "port" || $object ne "scan_in\[$index\]"} {
    fail "scan_out\[$index\] leads back to [expr {$kind eq "port" ? $object : "a $kind"}], not to scan_in\[$index\]"
  }
  if {$length > 1200} {
    fail "scan chain $index holds $length flops, the plan allows 1,200"
  }
  if {[llength $domains] != 1 || [lindex $domains 0] eq ""} {
    fail "scan chain $index mixes clocks: [join $domains {, }]"
  }
}
if {$scan_flops && $chained == $scan_flops} {
  pass "[llength $lengths] scan chains hold every scan flop (index:flops [join [lsort -dictionary $lengths] { }])"
} elseif {$scan_flops} {
  fail "the scan chains hold $chained of $scan_flops scan flops"
}

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures problems"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
