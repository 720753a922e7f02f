# Macro placement from the data flow

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set centre [expr {($core_left + $core_right) / 2.0}]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# Lanes abut in one row above the south strip, u_lane0 in the west
set lane_y [expr {$core_bottom + $::env(RAL_SOUTH_STRIP)}]
set lane_top $lane_y
foreach lane [instances_of ral_lane] {
  regexp {(\d+)$} [$lane getName] -> index
  set width [ord::dbu_to_microns [[$lane getMaster] getWidth]]
  place_at $lane [expr {$core_left + $index * $width}] $lane_y R0
  set lane_top [expr {$lane_y + [ord::dbu_to_microns [[$lane getMaster] getHeight]]}]
}

# Alignment SRAMs flush with the core's north and west edges, since a
# sliver of row between a macro's halo and the core edge gets rails but no
# straps. Their pins are on the west edge as drawn, so MY turns them toward
# the centre, and a 12 um channel east of each takes its pin escapes.
set x $core_left
foreach sram [instances_of fakeram_256x64] {
  set master [$sram getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  place_at $sram $x [expr {$core_top - $height}] MY
  set x [expr {$x + $width + 12.096}]
}

# Accumulator SRAMs flush with the north edge either side of the centre,
# pins facing each other across the accumulator adders
set gap 24.192
set accumulators [instances_of fakeram7_64x256]
set west [lindex $accumulators 0]
set east [lindex $accumulators 1]
set width [ord::dbu_to_microns [[$west getMaster] getWidth]]
set height [ord::dbu_to_microns [[$west getMaster] getHeight]]
set y [expr {$core_top - $height}]
place_at $west [expr {$centre - $gap / 2.0 - $width}] $y MY
place_at $east [expr {$centre + $gap / 2.0}] $y R0

utl::info FLW 20 "Lanes end at y = $lane_top um, leaving a band of [format %.2f [expr {$core_top - $lane_top}]] um."
