# Well taps

# Rows are cut around macros first. The stock tapcell leaves rows shorter
# than about 14 um beside a macro without a tap, so we place every tap
# ourselves: one at each end of every row and one at most 25 um apart.
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$master getWidth]
set pitch [ord::microns_to_dbu 25.0]
set count 0

foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  set box [$row getBBox]
  set row_start [$box xMin]
  set row_end [expr {[$box xMax] - $tap_width}]
  if {$row_end < $row_start} {
    continue
  }

  set positions [list $row_start]
  set spans [expr {int(ceil(double($row_end - $row_start) / $pitch))}]
  for {set i 1} {$i <= $spans} {incr i} {
    set x [expr {$row_start + ($row_end - $row_start) * $i / $spans}]
    set x [expr {$row_start + (($x - $row_start) / $site_width) * $site_width}]
    if {$x > [lindex $positions end] + $tap_width} {
      lappend positions $x
    }
  }

  foreach x $positions {
    set tap [odb::dbInst_create $block $master "TAP_[incr count]"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus FIRM
  }
}

utl::info FLW 1 "Placed $count taps in [llength [$block getRows]] rows."
