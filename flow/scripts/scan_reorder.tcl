# Scan chains reordered by clock leaf, after the tree
#
# The stitch at placement follows location alone, so two neighbours on a
# chain often hang on different leaves of the tree. At the fast corner such
# a link, a flop straight into the next one's scan input, misses hold by the
# leaves' skew and the derate on their own branches, and in top run 16 hold
# repair put 9,642 buffers on chain links, 6,633 of them between leaves of
# one branch. Each chain keeps its flops, its first flop and its last one;
# in between it takes one leaf after another, and each leaf's flops from
# nearest to nearest.

source [file dirname [info script]]/scan_serpentine.tcl

set block [ord::get_db_block]
set row [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Flop or scan-in buffer that drives a scan input, through repair buffers
proc scan_link_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || [string match scan_in_buffer* [$driver getName]] \
      || ![string match BUF* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Nearest-neighbour walk through one leaf's flops from a point
proc scan_nearest {flops x y} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance ""
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend order $flop
    set flops [lreplace $flops $best $best]
    lassign $flop inst x y
  }
  return $order
}

proc scan_length {order} {
  set length 0.0
  for {set i 1} {$i < [llength $order]} {incr i} {
    lassign [lindex $order [expr {$i - 1}]] inst x0 y0
    lassign [lindex $order $i] inst x y
    set length [expr {$length + abs($x - $x0) + abs($y - $y0)}]
  }
  return $length
}

proc scan_leaf_changes {order} {
  set changes 0
  for {set i 1} {$i < [llength $order]} {incr i} {
    set a [[[lindex [lindex $order [expr {$i - 1}]] 0] findITerm CLK] getNet]
    set b [[[lindex [lindex $order $i] 0] findITerm CLK] getNet]
    if {$a ne $b} {
      incr changes
    }
  }
  return $changes
}

# Successor of each flop on the chains as stitched
set successor [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [scan_link_source [$inst findITerm SI]]
  if {$source ne ""} {
    dict set successor $source $inst
  }
}

set plan {}
set file [open $::env(RESULTS_DIR)/scan_chains.txt]
foreach line [split [string trim [read $file]] "\n"] {
  lappend plan $line
}
close $file

set emptied {}
set total_before 0
set total_after 0
foreach entry $plan {
  lassign $entry port domain count

  # The chain from its scan-in buffer
  set head [$block findInst scan_in_buffer$port]
  if {$head eq "NULL"} {
    utl::error FLW 50 "Chain $port has no scan-in buffer."
  }
  set chain {}
  set inst $head
  while {[dict exists $successor $inst] && [llength $chain] <= $count} {
    set inst [dict get $successor $inst]
    lappend chain [list $inst {*}[scan_centre $inst]]
  }
  if {[llength $chain] != $count} {
    utl::error FLW 51 "Chain $port has [llength $chain] flops from its scan input, the plan $count."
  }

  # Leaves of the chain, the first and last flops' leaves at the ends
  set first [lindex $chain 0]
  set last [lindex $chain end]
  set first_leaf [[[lindex $first 0] findITerm CLK] getNet]
  set last_leaf [[[lindex $last 0] findITerm CLK] getNet]
  set members [dict create]
  foreach flop [lrange $chain 1 end-1] {
    dict lappend members [[[lindex $flop 0] findITerm CLK] getNet] $flop
  }
  set middle {}
  dict for {leaf flops} $members {
    if {$leaf eq $first_leaf || $leaf eq $last_leaf} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach flop $flops {
      set x [expr {$x + [lindex $flop 1] / [llength $flops]}]
      set y [expr {$y + [lindex $flop 2] / [llength $flops]}]
    }
    lappend middle [list $leaf $x $y]
  }

  # Down the west half and up the east half, as the stitch does
  set middle [lsort -real -index 1 $middle]
  set half [expr {[llength $middle] / 2}]
  set leaves [concat [list $first_leaf] \
    [lmap entry [concat \
      [scan_serpentine [lrange $middle 0 [expr {$half - 1}]] 1 $row] \
      [scan_serpentine [lrange $middle $half end] 0 $row]] {lindex $entry 0}]]
  if {$last_leaf ne $first_leaf} {
    lappend leaves $last_leaf
  }

  set order [list $first]
  lassign $first inst x y
  foreach leaf $leaves {
    if {![dict exists $members $leaf]} {
      continue
    }
    foreach flop [scan_nearest [dict get $members $leaf] $x $y] {
      lappend order $flop
      lassign $flop inst x y
    }
  }
  lappend order $last

  # Relink each scan input to its new predecessor's output
  for {set i 1} {$i < [llength $order]} {incr i} {
    set previous [[lindex [lindex $order [expr {$i - 1}]] 0] findITerm QN]
    set scan_data [[lindex [lindex $order $i] 0] findITerm SI]
    set net [$previous getNet]
    if {$net eq "NULL"} {
      utl::error FLW 52 "[[lindex [lindex $order [expr {$i - 1}]] 0] getName] has no output net."
    }
    if {[$scan_data getNet] ne $net} {
      lappend emptied [$scan_data getNet]
      $scan_data disconnect
      $scan_data connect $net
    }
  }

  set before [scan_length $chain]
  set after [scan_length $order]
  utl::info FLW 53 [format "Scan chain %d: %d flops, %d leaf changes before and %d after, %.0f um before and %.0f um after." \
    $port $count [scan_leaf_changes $chain] [scan_leaf_changes $order] $before $after]
  set total_before [expr {$total_before + [scan_leaf_changes $chain]}]
  set total_after [expr {$total_after + [scan_leaf_changes $order]}]
}

# Buffers left without a load by the relinking
set removed 0
set destroyed [dict create]
while {[llength $emptied]} {
  set next {}
  foreach net [lsort -unique $emptied] {
    if {[dict exists $destroyed $net] || [llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    lappend next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    dict set destroyed $net 1
    odb::dbNet_destroy $net
    incr removed
  }
  set emptied $next
}
utl::info FLW 54 "Chains reordered by clock leaf: $total_before leaf changes before, $total_after after; $removed buffers left without a load removed."
