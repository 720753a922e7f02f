# core_clk trunk to the eight lane pins, and the roots of the band's trees
#
# The lanes get a balanced binary trunk laid along the bottom of the band:
# the root buffer sits under the core_clk pin, two buffers at the quarter
# points, four above lane pairs and one leaf buffer above each lane's
# core_clk pin. The lanes are equal and abutted, so every branch of a level
# has the same length. The band's own registers, clock gates and SRAMs hang
# on a second branch from the root, which the tree builder fills in. Only
# the nets listed in CTS_ARGS get a tree, so the trunk is not buffered again.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set site [lindex [[lindex [$block getRows] 0] getSite] 0]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core [$block getCoreArea]

proc clock_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 40 "Clock buffer $name is not in the libraries."
  }
  return $master
}

# Snap to the site and row grid inside the core
proc on_grid {x y} {
  set core [$::block getCoreArea]
  set x [expr {[$core xMin] + int(round(double($x - [$core xMin]) / $::site_width)) * $::site_width}]
  set y [expr {[$core yMin] + int(round(double($y - [$core yMin]) / $::row_height)) * $::row_height}]
  return [list $x $y]
}

proc add_clock_buffer {name master_name x y input_net} {
  set master [clock_master $master_name]
  set inst [odb::dbInst_create $::block $master $name]
  lassign [on_grid [expr {$x - [$master getWidth] / 2}] $y] left bottom
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  set output_net [odb::dbNet_create $::block ${name}_out]
  $output_net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    switch [[$iterm getMTerm] getName] {
      A { $iterm connect $input_net }
      Y { $iterm connect $output_net }
    }
  }
  return $output_net
}

set clock_net [$block findNet core_clk]
set clock_pin [$block findBTerm core_clk]

# Lanes from west to east, and the height of the lane row's top edge
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ral_lane"} {
    lappend lanes [list [[$inst getBBox] xMin] $inst]
  }
}
set lanes [lmap entry [lsort -integer -index 0 $lanes] {lindex $entry 1}]
if {[llength $lanes] != 8} {
  utl::error FLW 41 "Expected eight lanes, found [llength $lanes]."
}
set lane_top [[[lindex $lanes 0] getBBox] yMax]
set lane_pins [lmap lane $lanes {$lane findITerm core_clk}]
set pin_x [lmap iterm $lane_pins {lindex [$iterm getAvgXY] 1}]

# Trunk rows: leaves in the first row above the lanes, the upper levels
# two rows higher so that their inputs run clear of the leaves
set leaf_y [expr {$lane_top + $row_height}]
set trunk_y [expr {$lane_top + 3 * $row_height}]

# Sinks of the band, before the trunk takes the lane pins
set band_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] getMaster] ne [[lindex $lanes 0] getMaster]} {
    lappend band_sinks $iterm
  }
}

# Root under the pin, in the band's lowest rows at the die's centre
set centre_x [expr {([lindex $pin_x 3] + [lindex $pin_x 4]) / 2}]
set root_net [add_clock_buffer clock_trunk_root BUFx16f_ASAP7_75t_L $centre_x $trunk_y $clock_net]

# Quarter points, lane pairs, then one leaf a lane
set level1 {}
foreach half {0 1} {
  set x [expr {([lindex $pin_x [expr {4 * $half + 1}]] + [lindex $pin_x [expr {4 * $half + 2}]]) / 2}]
  lappend level1 [add_clock_buffer clock_trunk_half$half BUFx16f_ASAP7_75t_L $x $trunk_y $root_net]
}
set level2 {}
foreach pair {0 1 2 3} {
  set x [expr {([lindex $pin_x [expr {2 * $pair}]] + [lindex $pin_x [expr {2 * $pair + 1}]]) / 2}]
  lappend level2 [add_clock_buffer clock_trunk_pair$pair BUFx12f_ASAP7_75t_L $x $trunk_y [lindex $level1 [expr {$pair / 2}]]]
}
foreach index {0 1 2 3 4 5 6 7} {
  set iterm [lindex $lane_pins $index]
  set leaf_net [add_clock_buffer clock_trunk_lane$index BUFx12f_ASAP7_75t_L [lindex $pin_x $index] $leaf_y [lindex $level2 [expr {$index / 2}]]]
  $iterm disconnect
  $iterm connect $leaf_net
}

# The band's branch starts at the root, beside the trunk, and its delay is
# matched to the lanes after the tree is built. SRAM clock pins join the
# branch only after the tree, since the builder would give them a macro tree
# of their own that arrives well ahead of the registers.
set band_net [add_clock_buffer clock_band_root BUFx16f_ASAP7_75t_L $centre_x [expr {$trunk_y + 2 * $row_height}] $root_net]
set ::ral_sram_clock_pins {}
foreach iterm $band_sinks {
  $iterm disconnect
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ::ral_sram_clock_pins $iterm
  } else {
    $iterm connect $band_net
  }
}
set ::ral_band_clock_net [$band_net getName]

# Trees for the band's branch, every gated net behind it, and hclk
set tree_nets [list [$band_net getName] hclk]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]
global_connect
utl::info FLW 42 "Trunk built to [llength $lanes] lanes; [llength $tree_nets] nets left to the tree builder, [llength $::ral_sram_clock_pins] SRAM clock pins held back."
