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

# place_macro snaps the origin to the M4 track grid of the macro's pins,
# which can lift a macro placed flush with the north edge past the core. We
# aim one track lower, so the snap leaves it below the edge by less than a
# row, a sliver that holds no cells.
proc place_north {inst x core_top orient} {
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set pitch [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer M4] getPitch]]
  place_at $inst $x [expr {$core_top - $height - $pitch}] $orient
  if {[ord::dbu_to_microns [[$inst getBBox] yMax]] > $core_top} {
    utl::error FLW 21 "[$inst getName] lies past the core's north edge."
  }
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
  set width [ord::dbu_to_microns [[$sram getMaster] getWidth]]
  place_north $sram $x $core_top MY
  set x [expr {$x + $width + 12.096}]
}

# Accumulator SRAMs flush with the north edge either side of the centre,
# pins facing each other across the accumulator adders
set gap 24.192
set accumulators [instances_of fakeram7_64x256]
set west [lindex $accumulators 0]
set east [lindex $accumulators 1]
set width [ord::dbu_to_microns [[$west getMaster] getWidth]]
place_north $west [expr {$centre - $gap / 2.0 - $width}] $core_top MY
place_north $east [expr {$centre + $gap / 2.0}] $core_top R0

utl::info FLW 20 "Lanes end at y = $lane_top um, leaving a band of [format %.2f [expr {$core_top - $lane_top}]] um."
