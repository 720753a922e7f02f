# Serpentine through bands of rows, from the north edge down or from the
# south edge up. The band height balances the east-west runs against the
# zigzag inside a band.
proc scan_serpentine {flops down row} {
  if {![llength $flops]} {
    return {}
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set west [tcl::mathfunc::min {*}$xs]
  set south [tcl::mathfunc::min {*}$ys]
  set north [tcl::mathfunc::max {*}$ys]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - $west, $row)}]
  set height [expr {max($north - $south, $row)}]
  set band [expr {max($row, sqrt(3.0 * $width * $height / [llength $flops]))}]

  set bands [dict create]
  foreach flop $flops {
    set y [lindex $flop 2]
    set index [expr {int(($down ? $north - $y : $y - $south) / $band)}]
    dict lappend bands $index $flop
  }
  set order {}
  set eastward 1
  foreach index [lsort -integer [dict keys $bands]] {
    set sorted [lsort -real -index 1 [dict get $bands $index]]
    if {!$eastward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set eastward [expr {!$eastward}]
  }
  return $order
}
