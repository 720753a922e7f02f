# Scan chain stitching by location

# ORFS sources this file inside a procedure, so the procedures below take
# everything they need as arguments.

# Port buffer on a scan port, which buffer_ports passed over while the port
# was open or tied. It is placed at the pin and legalized with the rest.
proc scan_port_buffer {block master bterm name} {
  set buffer [odb::dbInst_create $block $master $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A scan port moved to the north edge above a chain's end, for a level whose
# scan ports follow the chains (RAL_SCAN_PINS_NORTH). The pin keeps its
# layer and size, and steps east a track at a time until two free tracks
# part it from every pin of the same layer on the north edge. Top run 16,
# which did not use it, had every scan_in of the top's own chains in the
# north-east corner and every scan_out in the north-west one, since the pin
# placer saw them unconnected before the stitch.
proc scan_move_pin {block bterm x} {
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set die [$block getDieArea]
  set pitch [$layer getPitch]
  set x [expr {int([ord::microns_to_dbu $x])}]
  for {set try 0} {$try < 200} {incr try} {
    set clear 1
    foreach other [$block getBTerms] {
      if {$other eq $bterm} {
        continue
      }
      foreach other_pin [$other getBPins] {
        foreach other_box [$other_pin getBoxes] {
          if {[$other_box getTechLayer] eq $layer && [$other_box yMax] >= [$die yMax] - $height \
            && abs(([$other_box xMin] + [$other_box xMax]) / 2 - $x) < $width + 2 * $pitch} {
            set clear 0
          }
        }
      }
    }
    if {$clear} {
      break
    }
    set x [expr {$x + $pitch}]
  }
  place_pin -pin_name [$bterm getName] -layer [$layer getName] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {[$die yMax] - $height / 2}]]] \
    -pin_size [list [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]] -force_to_die_boundary -placed_status
}

# Port behind a pin, through clock gates, buffers and inverters. The
# result is kept for each net walked through, since before repair the
# scan_en net has a load on every scan flop, and walking it again for each
# of the top's 15,000 flops did not end in six minutes (top run 16).
proc scan_port_source {iterm} {
  global scan_source_of_net
  set walked {}
  set source ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    if {[info exists scan_source_of_net($net)]} {
      set source $scan_source_of_net($net)
      break
    }
    lappend walked $net
    set port ""
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
      break
    }
    if {$port ne ""} {
      set source $port
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
        break
      }
    }
    if {$driver eq "" || [regexp {^(DFF|SDF|DHL|DLL)} [[$driver getMaster] getName]]} {
      break
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      break
    }
  }
  foreach net $walked {
    set scan_source_of_net($net) $source
  }
  return $source
}

# A flop that captures another domain's flop must not end a chain
proc scan_bad_tail {inst domain} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      return [expr {[scan_port_source [$driver findITerm CLK]] ne $domain}]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

source [file dirname [info script]]/scan_serpentine.tcl

set block [ord::get_db_block]
set row [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set limit $::env(SCAN_CHAIN_LIMIT)

# Sources found by an earlier stitch in this session may be stale
array unset ::scan_source_of_net

# Port buffers like those on scan_en
set buffer_master ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[string match BUF* [$master getName]]} {
    set buffer_master $master
  }
}
if {$buffer_master eq ""} {
  utl::error FLW 31 "scan_en has no port buffer, so the chains would be stitched before port buffering."
}

# Scan enable at every scan flop and clock gate
set stray {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDFH|ICG)} $master] && [scan_port_source [$inst findITerm SE]] ne "scan_en"} {
    lappend stray [$inst getName]
  }
}
if {[llength $stray]} {
  utl::error FLW 20 "[llength $stray] scan flops or clock gates are not opened by scan_en, such as [lindex $stray 0]."
}

# Scan flops by clock port
set domains [dict create]
set sources [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {_sync\.(stage1|q)\M} $name]} {
    utl::error FLW 21 "Synchronizer stage $name is a scan flop."
  }
  if {[$inst getPlacementStatus] ne "PLACED"} {
    utl::error FLW 22 "Scan flop $name is not placed, so the chains cannot follow the placement."
  }
  set clock [[$inst findITerm CLK] getNet]
  if {![dict exists $sources $clock]} {
    dict set sources $clock [scan_port_source [$inst findITerm CLK]]
  }
  set domain [dict get $sources $clock]
  if {$domain eq ""} {
    utl::error FLW 23 "Scan flop $name has no clock from a port."
  }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict lappend domains $domain [list $inst $x $y]
}

# Chains per domain, in port order, as the level's config and SDC give them
set plan $::env(SCAN_CHAINS)
foreach domain [dict keys $domains] {
  if {![dict exists $plan $domain]} {
    utl::error FLW 24 "Scan flops on $domain, which SCAN_CHAINS gives no chain."
  }
}

set port 0
set record {}
foreach {domain chains} $plan {
  set flops [lsort -real -index 1 [dict get $domains $domain]]
  set count [llength $flops]
  set longest [expr {($count + $chains - 1) / $chains}]
  if {$longest > $limit} {
    utl::error FLW 25 "$count $domain flops in $chains chains make chains of $longest, over $limit: $domain needs [expr {($count + $limit - 1) / $limit}] chains."
  }

  for {set chain 0} {$chain < $chains} {incr chain} {
    # West-to-east strip, down its west half and up its east half, so that
    # both ends face the north edge
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set order [concat \
      [scan_serpentine [lrange $strip 0 [expr {$half - 1}]] 1 $row] \
      [scan_serpentine [lrange $strip $half end] 0 $row]]

    # Tail on a flop of this domain's own logic
    for {set tail [expr {[llength $order] - 1}]} {$tail >= 0} {incr tail -1} {
      if {![scan_bad_tail [lindex [lindex $order $tail] 0] $domain]} {
        break
      }
    }
    if {$tail < 0} {
      utl::error FLW 26 "Chain $port has no flop that may end it."
    }
    set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

    # Stitch, each SI from the previous QN
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      utl::error FLW 27 "The level has no scan port $port."
    }
    set input [$scan_in getNet]
    if {[llength [$input getITerms]]} {
      utl::error FLW 28 "scan_in\[$port\] is already connected."
    }
    if {[info exists ::env(RAL_SCAN_PINS_NORTH)] && $::env(RAL_SCAN_PINS_NORTH)} {
      scan_move_pin $block $scan_in [lindex [lindex $order 0] 1]
      scan_move_pin $block $scan_out [lindex [lindex $order end] 1]
    }
    set buffer [scan_port_buffer $block $buffer_master $scan_in "scan_in_buffer$port"]
    [$buffer findITerm A] connect $input
    set previous [odb::dbNet_create $block "scan_in_buffered$port"]
    [$buffer findITerm Y] connect $previous
    set length 0.0
    set x0 ""
    foreach flop $order {
      lassign $flop inst x y
      set scan_data [$inst findITerm SI]
      $scan_data disconnect
      $scan_data connect $previous
      set flop_output [$inst findITerm QN]
      set previous [$flop_output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${port}_[$inst getId]"]
        $flop_output connect $previous
      }
      if {$x0 ne ""} {
        set length [expr {$length + abs($x - $x0) + abs($y - $y0)}]
      }
      set x0 $x
      set y0 $y
    }

    # The RTL ties scan_out low until the chain drives it
    set output [$scan_out getNet]
    foreach iterm [$output getITerms] {
      set tie [$iterm getInst]
      if {![string match TIELO* [[$tie getMaster] getName]]} {
        utl::error FLW 29 "scan_out\[$port\] is driven by [$tie getName]."
      }
      odb::dbInst_destroy $tie
    }
    set buffer [scan_port_buffer $block $buffer_master $scan_out "scan_out_buffer$port"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output

    utl::info FLW 30 [format "Scan chain %d: %d %s flops, %.0f um from flop to flop." \
      $port [llength $order] $domain $length]
    lappend record "$port $domain [llength $order]"
    incr port
  }
}

# Chain plan for the shift simulation
set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $file [join $record "\n"]
close $file
