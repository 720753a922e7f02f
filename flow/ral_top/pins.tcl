# Top pins by interface

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set centre [expr {$die_width / 2.0}]

set west {}
set east {}
set north {}
array set serdes {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(?:lane(\d)_(?:data\[\d+\]|valid)|rclk(\d)|rrst(\d)_n)$} $name -> a b c]} {
    lappend serdes([string cat $a $b $c]) $name
  } elseif {[regexp {^(main_|dfe_in)} $name]} {
    lappend west $name
  } elseif {[regexp {^(resid_|dfe_out)} $name]} {
    lappend east $name
  } elseif {$name ne "core_clk"} {
    lappend north $name
  }
}

# Each lane's SerDes pins within its own span on the south edge
foreach lane [lsort [array names serdes]] {
  set inst [$block findInst u_lane$lane]
  set box [$inst getBBox]
  set left [expr {[ord::dbu_to_microns [$box xMin]] + 1.0}]
  set right [expr {[ord::dbu_to_microns [$box xMax]] - 1.0}]
  set_io_pin_constraint -pin_names $serdes($lane) -region bottom:$left-$right
}

# Streams and the DFE bus run west to east, within the band's span of the
# west and east edges. Pins beside the lane row would pull their buffers and
# registers into the south strip, whose wires can only cross the lanes on M7.
set band_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ral_lane"} {
    set band_bottom [expr {max($band_bottom, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
  }
}
set band [expr {$band_bottom + 1.0}]-[expr {[ord::dbu_to_microns [$die yMax]] - 1.0}]
set_io_pin_constraint -pin_names $west -region left:$band
set_io_pin_constraint -pin_names $east -region right:$band

# core_clk at the centre of the north edge, the rest of the north side
set_io_pin_constraint -pin_names core_clk -region top:[expr {$centre - 2.0}]-[expr {$centre + 2.0}]
set_io_pin_constraint -pin_names $north -region top:*
