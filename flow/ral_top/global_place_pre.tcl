# Scan enable held out of timing-driven placement

# The resizer inside timing-driven global placement rebuffers every net,
# and on scan_en (15,000 SE pins, still bunched together at the first
# timing-driven iteration) it stops with RSZ-2008. The net is kept out of
# placement's buffering, which also leaves it without a port buffer, and it
# gets both after global placement.
set_dont_touch [get_nets scan_en]

# Unbuffered, the net's own paths would miss by about 50 ns, and placement
# scales every net's timing weight against the worst slack. Its timing is
# off until the tree is built.
set_disable_timing [get_ports scan_en]

# DFE register columns
# Left to the placer, the west stage drifted toward the east stage and away
# from the dfe_in pins, which have only 400 ps of input delay to spare. Each
# stage is fenced in a column of its own at the plan's x = 120 um and 520 um,
# so the bus spends 120 um before the west stage, 400 um between the stages
# and 220 um after the east stage. The columns stand above the lane-bus
# registers in the band's lowest 12 um. They are made here, since global
# placement without the pins diverged on them (GPL-0305).
proc dfe_column {name x bottom pattern} {
  set block [ord::get_db_block]
  set members {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend members $inst
    }
  }
  if {[llength $members] != 256} {
    utl::error FLW 22 "$name matches [llength $members] registers, not 256."
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu [expr {$x - 3.024}]] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu [expr {$x + 3.024}]] [ord::microns_to_dbu [expr {$bottom + 29.97}]]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
}

set lane_top 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ral_lane"} {
    set lane_top [expr {max($lane_top, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
  }
}
set core_left [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set column_bottom [expr {$lane_top + 12.15}]
dfe_column dfe_west_column [expr {$core_left + 120.096}] $column_bottom {u_dfe_pipe.west_stage*}
dfe_column dfe_east_column [expr {$core_left + 520.128}] $column_bottom {u_dfe_pipe.east_stage*}

# Release decision at the centre
# The marker flags and hop positions of every lane reach the central release
# registers in the cycle they leave the lane, with 533 ps of it for the top.
# Left to the placer, the hop-position select gates sat beside the east
# lanes' pins, and the path from lane 0 ran out there and back (about
# 790 ps in the top after the tree). The release registers and every gate
# between those lane pins and them are fenced below the accumulator SRAMs
# at the band's centre, where the plan puts top_deskew.
proc sequential {inst} {
  regexp {^(DFF|SDF|ICG|DHL|DLL|ral_lane|fakeram)} [[$inst getMaster] getName]
}

set block [ord::get_db_block]
set nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ral_lane"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {($pin eq "sts_marker" || [string match sts_hop_pos* $pin]) && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
}
set members [dict create]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [dict exists $members [$inst getName]]} {
      continue
    }
    if {[sequential $inst]} {
      if {[string match u_deskew.* [$inst getName]]} {
        dict set members [$inst getName] $inst
      }
      continue
    }
    dict set members [$inst getName] $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
if {[dict size $members] < 100} {
  utl::error FLW 156 "The release decision has only [dict size $members] cells."
}

set centre [expr {($core_left + [ord::dbu_to_microns [[$block getCoreArea] xMax]]) / 2}]
set region [odb::dbRegion_create $block release_centre]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [ord::microns_to_dbu [expr {$centre - 20}]] [ord::microns_to_dbu $column_bottom] \
  [ord::microns_to_dbu [expr {$centre + 20}]] [ord::microns_to_dbu [expr {$column_bottom + 18}]]
set group [odb::dbGroup_create $region release_centre]
dict for {name inst} $members {
  $group addInst $inst
}
utl::info FLW 157 "[dict size $members] cells of the release decision fenced at x = [format %.1f $centre] um."
