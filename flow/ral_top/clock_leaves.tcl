# hclk leaf drivers moved to their registers, and wide leaves split
#
# In top run 15 the tree builder left four of hclk's eight leaf buffers in
# one column at the root's x, 40 to 50 um west of the AHB registers that
# they drive along the top edge, and their leaf nets spanned up to 55 um.
# The far clock pins reached 88 ps of slew at TT, against the
# specification's 60 ps (129 ps at SS with estimated wires), while
# core_clk's leaves stayed under it. Each hclk leaf buffer more than 10 um
# from the centre of its sinks is moved there (the detailed placement of the
# repair step legalises it). A leaf net whose sinks still span more than
# RAL_HCLK_LEAF_SPAN (half perimeter, um) is then split along its longer
# side at the median sink, and both halves get a buffer of their own at
# their centre, so that the two halves stay level with each other.

set leaf_span [expr {[info exists ::env(RAL_HCLK_LEAF_SPAN)] ? $::env(RAL_HCLK_LEAF_SPAN) : 40}]
set moved_count 0
set leaf_cell BUFx12f_ASAP7_75t_L
set split_count 0
set block [ord::get_db_block]
# The builder names hclk's nets clknet_*hclk (leaf or not, by run); a leaf
# net is one whose sinks are all registers or clock gates.
foreach net [$block getNets] {
  if {![string match clknet_*hclk [$net getName]]} {
    continue
  }
  set sinks {}
  set leaf 1
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
    }
    lassign [$iterm getAvgXY] ok x y
    lappend sinks [list $pin [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  if {!$leaf} {
    continue
  }
  if {[llength $sinks] == 0} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    lassign [$iterm getAvgXY] ok dx dy
    set distance [expr {abs([ord::dbu_to_microns $dx] - $cx) + abs([ord::dbu_to_microns $dy] - $cy)}]
    if {$distance > 10} {
      set master [$driver getMaster]
      $driver setLocation [ord::microns_to_dbu [expr {$cx - [ord::dbu_to_microns [$master getWidth]] / 2}]] \
        [ord::microns_to_dbu [expr {$cy - [ord::dbu_to_microns [$master getHeight]] / 2}]]
      $driver setPlacementStatus PLACED
      utl::info FLW 52 [format "hclk leaf buffer %s moved %.1f um to its %d sinks." [$driver getName] $distance [llength $sinks]]
      incr moved_count
    }
  }
  if {[llength $sinks] < 4} {
    continue
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $leaf_span} {
    continue
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set middle [expr {[llength $sorted] / 2}]
  set halves [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
  set name [$net getName]
  foreach half $halves side {a b} {
    set pins [lmap sink $half {lindex $sink 0}]
    set cx [expr {([tcl::mathop::+ {*}[lmap sink $half {lindex $sink 1}]]) / [llength $half]}]
    set cy [expr {([tcl::mathop::+ {*}[lmap sink $half {lindex $sink 2}]]) / [llength $half]}]
    insert_buffer -buffer_cell $leaf_cell -net [get_nets $name] -load_pins $pins \
      -location [list $cx $cy] -buffer_name ${name}_split_$side -net_name ${name}_split_$side
  }
  utl::info FLW 50 [format "hclk leaf %s (%d sinks, %.1f x %.1f um) split in two." $name [llength $sinks] $width $height]
  incr split_count
}
utl::info FLW 51 "$moved_count hclk leaf buffers moved, $split_count hclk leaf nets split."
