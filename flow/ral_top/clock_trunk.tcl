# core_clk trunk to the eight lane pins, and the roots of the band's trees
#
# The lanes get a balanced binary trunk laid along the bottom of the band:
# the root buffer sits under the core_clk pin, two buffers at the quarter
# points, four above lane pairs and one leaf buffer above each lane's
# core_clk pin. The lanes are equal and abutted, so every branch of a level
# has the same length. The band's registers and its clock gates hang on two
# more branches from the root, which the tree builder fills in. Only the
# nets listed in CTS_ARGS get a tree, so the trunk is not buffered again.

# ORFS sources this file inside a procedure, so the procedures below look
# up the block themselves.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc clock_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 40 "Clock buffer $name is not in the libraries."
  }
  return $master
}

# Snap to the site and row grid inside the core
proc on_grid {x y} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set core [$block getCoreArea]
  set x [expr {[$core xMin] + int(round(double($x - [$core xMin]) / [$site getWidth])) * [$site getWidth]}]
  set y [expr {[$core yMin] + int(round(double($y - [$core yMin]) / [$site getHeight])) * [$site getHeight]}]
  return [list $x $y]
}

proc add_clock_buffer {name master_name x y input_net} {
  set block [ord::get_db_block]
  set master [clock_master $master_name]
  set inst [odb::dbInst_create $block $master $name]
  lassign [on_grid [expr {$x - [$master getWidth] / 2}] $y] left bottom
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_out]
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

# Trunk rows: leaves in the first row above the lanes' halo, the upper
# levels two rows higher so that their inputs run clear of the leaves
set leaf_y ""
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {$y >= $lane_top && ($leaf_y eq "" || $y < $leaf_y)} {
    set leaf_y $y
  }
}
set trunk_y [expr {$leaf_y + 2 * $row_height}]

# Sinks of the band, before the trunk takes the lane pins
set band_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] getMaster] ne [[lindex $lanes 0] getMaster]} {
    lappend band_sinks $iterm
  }
}

# Port buffer in the highest row under the pin, so that the port drives
# almost no wire, and the root below it in the band's lowest rows
set pin_box [[lindex [$clock_pin getBPins] 0] getBBox]
set port_y ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= [$pin_box xCenter] && [$pin_box xCenter] <= [$box xMax] && ($port_y eq "" || [$box yMin] > $port_y)} {
    set port_y [$box yMin]
  }
}
set port_net [add_clock_buffer clock_trunk_port BUFx16f_ASAP7_75t_L [$pin_box xCenter] $port_y $clock_net]
set centre_x [expr {([lindex $pin_x 3] + [lindex $pin_x 4]) / 2}]
set root_net [add_clock_buffer clock_trunk_root BUFx16f_ASAP7_75t_L $centre_x $trunk_y $port_net]

# Halfway repeaters on the two long runs to the quarter points, then the
# quarter points, lane pairs and one leaf a lane
set level1 {}
set repeaters {}
set repeater_x {}
foreach half {0 1} {
  set x [expr {([lindex $pin_x [expr {4 * $half + 1}]] + [lindex $pin_x [expr {4 * $half + 2}]]) / 2}]
  set repeater [add_clock_buffer clock_trunk_mid$half BUFx16f_ASAP7_75t_L [expr {($x + $centre_x) / 2}] $trunk_y $root_net]
  lappend repeaters $repeater
  lappend repeater_x [expr {($x + $centre_x) / 2}]
  lappend level1 [add_clock_buffer clock_trunk_half$half BUFx16f_ASAP7_75t_L $x $trunk_y $repeater]
}
# The pair buffers drive 120 to 130 um and three loads, as far as the half
# buffers do, so they are as strong (BUFx12f in run 15, whose latest lane pin
# was reached at 345 ps and its latest flop at 605.7 ps against 600).
set level2 {}
foreach pair {0 1 2 3} {
  set x [expr {([lindex $pin_x [expr {2 * $pair}]] + [lindex $pin_x [expr {2 * $pair + 1}]]) / 2}]
  lappend level2 [add_clock_buffer clock_trunk_pair$pair BUFx16f_ASAP7_75t_L $x $trunk_y [lindex $level1 [expr {$pair / 2}]]]
}
foreach index {0 1 2 3 4 5 6 7} {
  set iterm [lindex $lane_pins $index]
  set leaf_net [add_clock_buffer clock_trunk_lane$index BUFx12f_ASAP7_75t_L [lindex $pin_x $index] $leaf_y [lindex $level2 [expr {$index / 2}]]]
  $iterm disconnect
  $iterm connect $leaf_net
}

# The band's registers hang on four branches, one a quarter of the band,
# each fed from that quarter's pair buffer. A single tree over the whole
# band spread its registers over 75 ps. The clock gates of each half get a
# branch from that half's repeater, since the gated trees below them are
# the deepest of the band. With one gate branch from the port buffer (top
# run 19), a path between a gated and a free register shared only the port
# buffer, and the 5% derate on the rest of both clock paths cost it about
# 50 ps of setup and of hold. Every branch is delayed to the lanes'
# registers after the tree is built. SRAM clock pins join the register
# branches only after the tree, since the builder would give them a macro
# tree of their own that arrives well ahead of the registers.
set band_y [expr {$trunk_y + 2 * $row_height}]
set register_nets {}
set quarter_x {}
foreach pair {0 1 2 3} {
  set x [expr {([lindex $pin_x [expr {2 * $pair}]] + [lindex $pin_x [expr {2 * $pair + 1}]]) / 2}]
  lappend quarter_x $x
  lappend register_nets [add_clock_buffer clock_band_root$pair BUFx16f_ASAP7_75t_L $x $band_y [lindex $level2 $pair]]
}
set gate_nets {}
set feed_nets {}
foreach half {0 1} {
  lappend gate_nets [add_clock_buffer clock_gate_root$half BUFx16f_ASAP7_75t_L [lindex $repeater_x $half] $band_y [lindex $repeaters $half]]
  lappend feed_nets [add_clock_buffer clock_gate_feed$half BUFx16f_ASAP7_75t_L [lindex $repeater_x $half] \
    [expr {$band_y + 2 * $row_height}] $root_net]
}

# A gate of more than 512 registers gets four levels of tree below it. On
# the shared gate branch such a gate came out the band's latest (the loop's
# s0 gate 86 ps behind the lanes' registers in top run 22, which no delay
# can take back), so each gets a root of its own beside it and skips the
# shared branch's two levels. The roots hang on a feed buffer beside the
# half's repeater, fed from the root as the repeater is. Wired to the
# repeater itself, their long net made the west repeater 74 ps slower than
# the east one once routed, and the west lanes with it. Behind the
# repeater, the feed put the s0 gate 40.7 ps behind the lanes.
set large_gate 512
set direct_roots 0
set ::ral_sram_clock_pins {}
foreach iterm $band_sinks {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  $iterm disconnect
  if {[$master isBlock]} {
    lappend ::ral_sram_clock_pins $iterm
  } elseif {[string match ICG* [$master getName]]} {
    set half [expr {[lindex [$iterm getAvgXY] 1] >= $centre_x}]
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL" && [llength [$gated getITerms]] - 1 > $large_gate} {
      lassign [$iterm getAvgXY] ok x y
      set name clock_gate_root[expr {2 + $direct_roots}]
      incr direct_roots
      $iterm connect [add_clock_buffer $name BUFx16f_ASAP7_75t_L $x [expr {$y - $row_height}] [lindex $feed_nets $half]]
      utl::info FLW 158 "[$inst getName] ([expr {[llength [$gated getITerms]] - 1}] sinks) gets $name of its own."
    } else {
      $iterm connect [lindex $gate_nets $half]
    }
  } else {
    # nearest quarter root
    set x [lindex [$iterm getAvgXY] 1]
    set quarter 0
    foreach index {1 2 3} {
      if {abs($x - [lindex $quarter_x $index]) < abs($x - [lindex $quarter_x $quarter])} {
        set quarter $index
      }
    }
    $iterm connect [lindex $register_nets $quarter]
  }
}

# Trees for the band's branches, every gated net behind them, and hclk.
# The rclk ports each drive one lane pin across the south strip and get no
# tree.
set tree_nets [concat [lmap net [concat $register_nets $gate_nets] {$net getName}] hclk]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}
# The tree builder looks the names up as written in the database, escapes
# included, so they go as one plain string.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "]]]
global_connect
utl::info FLW 42 "Trunk built to [llength $lanes] lanes; [llength $tree_nets] nets left to the tree builder, [llength $::ral_sram_clock_pins] SRAM clock pins held back."
