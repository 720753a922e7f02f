# Clock branch, slew, load, hold and setup-sizing ECO on the routed top
# DATABASE=6_final.odb SPEF=6_final.spef SDC=ral_top.func.sdc OUTPUT=eco_placed.odb NETS=eco_nets.txt
#   [CLOCK_LATEST=595] [CLOCK_EARLIEST=515] [CLOCK_STRONG=BUFx16f_ASAP7_75t_L] [CLOCK_MOVE=40] [CLOCK_MOVE_PULL=0.25]
#   [RESIZE_RETRIES=8] [ECO_LOG=...] [SLEW_SIZING=1] [LOAD_SIZING=1]
#   [SPEF_FAST=...] [SLEW_LIMIT=320] [SLEW_MARGIN=5] [CAP_MARGIN=5] [HOLD_MARGIN=5] [HOLD_CELLS="cell slow_ps fast_ps ..."] [HOLD_RESIZE="cell ..."]
#   [HOLD_RESIZE_NAMES=hold*]
#   [SETUP_GUARD=10] [SETUP_LOSS=3] [HOLD_ROUNDS=3] [SETUP_TARGET=5] [SETUP_GAIN=0.5] [SETUP_ROUNDS=2] [GROUP_DISTANCE=10] [MACRO_LIBS_SLOW=...] [MACRO_LIBS_FAST=...]
#   [LANE_CLOCK_DELAY="u_lane0 82 ..."] [LANE_DELAY_LAST=cell] [CLOCK_PIN_DELAY="pattern ps ..."] [CLOCK_SPLIT="leaf um ..."] [CLOCK_UPSIZE="buffer ..."]
#   [CLOCK_PIN_EARLY="pattern ..."] [CLOCK_SPLIT_CLUSTER=um]
#   [SIGNAL_LAYERS=M2-M7] [CLOCK_LAYERS=M4-M7] [ECO_WORK=...] [THREADS=4] openroad -no_init -exit eco_top.tcl

source [file join [file dirname [info script]] eco_setup.tcl]
if {![info exists ::env(NETS)]} {
  utl::error FLW 90 "NETS is not set."
}
set work [setting ECO_WORK [file dirname $::env(OUTPUT)]]

set_dont_use [setting DONT_USE {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Worst path to each endpoint under a slack, as a dict of pin names
proc endpoints_under {min_max corner limit} {
  set ends {}
  foreach path [find_timing_paths -path_delay $min_max -scenes $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $limit] {
    dict set ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $ends
}

# On ECO 22's database, report_check_types -max_capacitance -violators
# printed nothing, while the same check without -violators listed one pin
# as VIOLATED (0.26 fF over at the slow corner), so the ECO steps had
# counted no load miss there; for loads the worst thousand pins are read
# instead.
proc violations {check corner} {
  lassign [violating_pins $check $corner] pins worst
  list [llength $pins] $worst
}
proc violating_pins {check corner} {
  sta::redirect_string_begin
  if {$check eq "max_capacitance"} {
    report_check_types -max_capacitance -scenes $corner -max_count 1000
  } else {
    report_check_types -$check -violators -scenes $corner -max_count 1000000
  }
  set report [sta::redirect_string_end]
  set pins {}
  set worst 0
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
      lappend pins $pin
      set worst [expr {min($worst, $slack)}]
    }
  }
  list $pins $worst
}

proc report_state {label} {
  foreach corner {slow fast} {
    lassign [violations max_slew $corner] slews worst_slew
    lassign [violations max_capacitance $corner] loads worst_load
    set holds [endpoints_under min $corner 0]
    set worst_hold [tcl::mathfunc::min 0 {*}[dict values $holds]]
    utl::info FLW 91 [format "%s, %s: %d slew misses (worst %.1f ps), %d load misses (worst %.2f fF),\
      %d hold misses (worst %.1f ps), setup %.1f ps" $label $corner $slews $worst_slew $loads $worst_load \
      [dict size $holds] $worst_hold [get_property [lindex [find_timing_paths -path_delay max -scenes $corner -sort_by_slack] 0] slack]]
  }
}

# Every net is estimated from placement, and the SPEF without the listed
# nets is read over the estimates. New nets are not in the SPEF.
proc refresh_parasitics {changed} {
  estimate_parasitics -placement
  set names {}
  foreach name [dict keys $changed] {
    if {![dict exists $::clock_nets $name]} {
      dict set names [string map {\\ {}} $name] 1
    }
  }
  foreach corner {slow fast} {
    set kept $::work/eco_kept_$corner.spef
    set in [open $::spef($corner)]
    set out [open $kept w]
    set indices {}
    set skip 0
    while {[gets $in line] >= 0} {
      if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
        if {[dict exists $names [string map {\\ {}} $name]]} {
          dict set indices *$index 1
        }
      } elseif {[regexp {^\*D_NET (\S+)} $line -> name]} {
        set skip [expr {[dict exists $indices $name] || [dict exists $names [string map {\\ {}} $name]]}]
      }
      if {!$skip} {
        puts $out $line
      }
      if {$skip && [string match {\*END*} $line]} {
        set skip 0
      }
    }
    close $in
    close $out
    read_spef -corner $corner $kept
  }
}

# Nets named like an instance
# OpenSTA reads the SPEF of such a net without its loads (ECO 29's leaf
# splits named the new net like its buffer: the four nets' loads read as
# unannotated in sta, and annotated once the nets were renamed). Such a net
# takes the suffix _net.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL" && [$block findNet ${name}_net] eq "NULL"} {
    $net rename ${name}_net
    utl::info FLW 150 "Net $name, named like an instance, renamed ${name}_net."
  }
}

report_state Before

# Cells before any change
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fillers [[$inst getMaster] getName] 1
  }
}
remove_fillers
set status {}
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
}
set_routing_layers -signal [setting SIGNAL_LAYERS M2-M7] -clock [setting CLOCK_LAYERS M4-M7]
global_route -start_incremental

# Nets on new and resized cells
proc changed_nets {} {
  set changed [dict merge $::clock_nets $::moved_nets]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::masters $name] && [dict get $::masters $name] eq [[$inst getMaster] getName]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] 1
      }
    }
  }
  return $changed
}

# Old cells stay where they are, new and resized ones are legalised
proc place_changed {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::masters $name] && [dict get $::masters $name] eq [[$inst getMaster] getName]
        && [$inst isPlaced] && ![dict exists $::moved $name]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name placement} $::status {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus $placement
    }
  }
}

# Clock branches after routing
# The tree stage balanced the branches on wire estimates. Routed run 21
# came out up to 70 ps later on the gated branches of the west half, while
# the east half was close to its estimate. A branch whose latest register
# is over CLOCK_LATEST first loses delay cells (clock_delay_*) in front of
# its gate or root, nearest first, as long as its earliest register stays
# above CLOCK_EARLIEST. Where the cells cannot cover the excess, the small
# buffers (BUFx8, BUFx12) above the branch and inside it, leaves aside,
# become BUFx16f.
#
# The edited clock nets keep their extracted values. A resized buffer keeps
# its wires, so those values stay close. A removed delay cell's loads join
# its input net, whose extracted values have no wire to them, so the new
# pin reads as if it sat at the driver. That held in the second top ECO,
# where the removed cells stood in chains, but not in the third: the S0
# gate's one delay cell stood beside the gate at the end of a long wire
# from a net that feeds other gates too, and the routed S0 branch came out
# 10 ps later, and those other gates 30 to 39 ps later, where the session
# read 71 ps earlier (runs/top_eco23_n16.rst). Placement estimates of
# these nets read 25 to 90 ps early against the extraction in a trial on
# run 21. Until the merged nets get an estimate of their own, run the step
# only where that has been checked; CLOCK_LATEST above every arrival and
# CLOCK_MOVE=0 turn it off.
set clock_nets {}
set clock_latest [setting CLOCK_LATEST 595]
set clock_earliest [setting CLOCK_EARLIEST 515]
set clock_strong [setting CLOCK_STRONG BUFx16f_ASAP7_75t_L]

proc rise_arrival {pin} {
  get_property $pin arrival_max_rise
}

proc output_pin {cell} {
  get_pins -of_objects $cell -filter "direction == output"
}

proc input_pin {cell} {
  set name [expr {[string match ICG* [get_property $cell ref_name]] ? "CLK" : "A"}]
  get_pins -of_objects $cell -filter "lib_pin_name == $name"
}

proc loads_of {cell} {
  get_pins -of_objects [get_nets -of_objects [output_pin $cell]] -filter "direction == input"
}

proc driver_of {cell} {
  get_cells -quiet -of_objects [get_pins -of_objects [get_nets -of_objects [input_pin $cell]] -filter "direction == output"]
}

proc is_tree_cell {cell} {
  regexp {^(ICG|BUF|HB)} [get_property $cell ref_name]
}

# Latest and earliest register clock pin below a cell of the tree. Scan
# lockup latches and other level-sensitive pins do not count, as in the
# insertion and skew figures.
set register_clocks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set register_clocks [get_full_name $pin] 1
}
proc branch_span {cell} {
  set latest -1e9
  set earliest 1e9
  set pending [list $cell]
  while {[llength $pending] > 0} {
    set driver [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [loads_of $driver] {
      set load [get_cells -of_objects $pin]
      if {[is_tree_cell $load]} {
        lappend pending $load
        continue
      }
      if {![dict exists $::register_clocks [get_full_name $pin]]} {
        continue
      }
      set arrival [rise_arrival $pin]
      set latest [expr {max($latest, $arrival)}]
      set earliest [expr {min($earliest, $arrival)}]
    }
  }
  list $latest $earliest
}

proc mark_clock_nets {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set ::clock_nets [$net getName] 1
    }
  }
}

# Buffers far from their loads
# In routed run 21 two buffers of the loop's S0 gated tree sat 71 um east
# of the leaf buffers that they drive (the latest 14 leaves of the tree).
# Their nets, 25 fF over 70 um, took 42 ps with 128 ps of slew at the
# leaves where the placement estimate read 21 ps and 69 ps, and those
# leaves' registers were the latest of core_clk (up to 655 ps). A buffer
# of a branch whose latest register is over CLOCK_LATEST, and which stands
# more than CLOCK_MOVE um from the centre of its loads, moves to that centre,
# drawn CLOCK_MOVE_PULL of the way back toward its driver. Its input and
# output nets are routed again. Trunk and delay cells stay. The moved nets
# are estimated from placement with the platform's clock wire values (51
# ohm/um, about 2.6 times M5's). On run 21 at the slow corner they put the
# 70 um net above at 44.5 and 49.8 ps to two of its leaves, against 41.6
# and 43.2 ps extracted, where M5's values read 20.9 and 23.1 ps. On the
# trunk's straight nets they read 34 ps against 20 ps extracted.
set moved {}
set moved_nets {}
set above_moved {}
set move_distance [setting CLOCK_MOVE 40]
set move_pull [setting CLOCK_MOVE_PULL 0.25]
proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# The loads on a buffer's output net farther than distance um from it
# (every load for a negative distance), and their centre in database units
proc loads_beyond {inst distance} {
  set output [[$inst findITerm Y] getNet]
  lassign [inst_centre $inst] bx by
  set loads {}
  set sx 0.0
  set sy 0.0
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    lassign [inst_centre [$iterm getInst]] x y
    if {(abs($x - $bx) + abs($y - $by)) / $::units > $distance} {
      lappend loads $iterm
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
  }
  set count [expr {max(1, [llength $loads])}]
  list $loads [expr {$sx / $count}] [expr {$sy / $count}]
}
if {$move_distance > 0} {
  foreach cell [get_cells -quiet clkbuf_*] {
    if {![regexp {^BUF} [get_property $cell ref_name]]} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set output [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL"} {
      continue
    }
    lassign [loads_beyond $inst -1] loads cx cy
    set count [llength $loads]
    set driver ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$count == 0 || $driver eq ""} {
      continue
    }
    lassign [inst_centre $inst] x y
    set distance [expr {(abs($cx - $x) + abs($cy - $y)) / $units}]
    if {$distance <= $move_distance} {
      continue
    }
    lassign [branch_span $cell] latest earliest
    if {$latest <= $clock_latest} {
      continue
    }
    lassign [inst_centre $driver] dx dy
    set tx [expr {$cx + $move_pull * ($dx - $cx)}]
    set ty [expr {$cy + $move_pull * ($dy - $cy)}]
    set box [$inst getBBox]
    $inst setLocation [expr {round($tx - [$box getDX] / 2.0)}] [expr {round($ty - [$box getDY] / 2.0)}]
    $inst setPlacementStatus PLACED
    dict set moved [$inst getName] 1
    dict set moved_nets [$input getName] 1
    dict set moved_nets [$output getName] 1
    set up $cell
    while {[set up [driver_of $up]] ne "" && [is_tree_cell $up]} {
      dict set above_moved [get_full_name $up] 1
    }
    utl::info FLW 130 [format "%s: %.1f um from its %d loads, latest register %.1f ps, moved to (%.1f, %.1f)." \
      [$inst getName] $distance $count $latest [expr {$tx / $units}] [expr {$ty / $units}]]
  }
}
utl::info FLW 131 "[dict size $moved] clock buffers moved toward their loads."

# Delay cells in front of each gate or root, nearest first
set chains {}
set heads {}
foreach cell [get_cells -quiet clock_delay_*] {
  set head $cell
  while {[string match clock_delay_* [get_full_name $head]]} {
    set loads [loads_of $head]
    if {[llength $loads] != 1} {
      break
    }
    set head [get_cells -of_objects [lindex $loads 0]]
  }
  if {[string match clock_delay_* [get_full_name $head]]} {
    continue
  }
  dict set heads [get_full_name $head] $head
}
foreach head [dict keys $heads] {
  set ordered {}
  set cell [dict get $heads $head]
  while {1} {
    set driver [driver_of $cell]
    if {$driver eq "" || ![string match clock_delay_* [get_full_name $driver]]} {
      break
    }
    lappend ordered $driver
    set cell $driver
  }
  dict set chains $head $ordered
}

# A buffer of the tree leaves it, and its loads join its input net
proc remove_clock_buffer {cell} {
  set inst [sta::sta_to_db_inst $cell]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  dict set ::clock_nets [$input getName] 1
}

proc upsize_clock_buffer {cell} {
  if {![regexp {^BUFx(8|12)_} [get_property $cell ref_name]]} {
    return 0
  }
  replace_cell $cell $::clock_strong
  mark_clock_nets [sta::sta_to_db_inst $cell]
  return 1
}

set removed 0
set upsized 0
dict for {head ordered} $chains {
  # A branch with a moved buffer is left to that move
  if {[dict exists $above_moved $head]} {
    utl::info FLW 132 "$head: a buffer below it was moved, its delay cells stay."
    continue
  }
  set head_cell [dict get $heads $head]
  lassign [branch_span $head_cell] latest earliest
  set excess [expr {$latest - $clock_latest}]
  if {$excess <= 0} {
    continue
  }
  set taken 0
  foreach cell $ordered {
    set delay [expr {[rise_arrival [output_pin $cell]] - [rise_arrival [input_pin $cell]]}]
    if {$taken >= $excess || $earliest - $taken - $delay < $clock_earliest} {
      break
    }
    remove_clock_buffer $cell
    set taken [expr {$taken + $delay}]
    incr removed
  }
  set count 0
  if {$taken < $excess} {
    set cell [expr {[llength $ordered] > 0 ? [lindex $ordered end] : $head_cell}]
    while {[set cell [driver_of $cell]] ne "" && [is_tree_cell $cell]} {
      incr count [upsize_clock_buffer $cell]
    }
    set pending [list $head_cell]
    while {[llength $pending] > 0} {
      set driver [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set below {}
      foreach pin [loads_of $driver] {
        set load [get_cells -of_objects $pin]
        if {[is_tree_cell $load]} {
          lappend below $load
        }
      }
      if {[llength $below] > 0 && $driver ne $head_cell} {
        incr count [upsize_clock_buffer $driver]
      }
      lappend pending {*}$below
    }
    incr upsized $count
  }
  utl::info FLW 120 [format "%s: latest %.1f ps, earliest %.1f ps, %.1f ps of delay cells removed, %d buffers upsized." \
    $head $latest $earliest $taken $count]
}
utl::info FLW 123 "$removed delay cells removed and $upsized clock buffers upsized."
refresh_parasitics $moved_nets
dict for {head cell} $heads {
  lassign [branch_span $cell] latest earliest
  utl::info FLW 124 [format "%s after: latest %.1f ps, earliest %.1f ps." $head $latest $earliest]
}
foreach pin [get_pins -quiet */core_clk] {
  utl::info FLW 125 [format "%s at %.1f ps." [get_full_name $pin] [rise_arrival $pin]]
}

# Lane clock pins
# The tree stage balanced the top's registers to each lane's core_clk pin
# arrival plus the lane's own insertion from its run alone, which counted
# the lane's port driving cell and the late derate: flat over both levels,
# the final top database had the lanes' registers at 421.7 to 485.9 ps at
# the slow corner, without derates, and the top's up to 592.1 ps, so
# core_clk had 170.3 ps of skew (scripts/measure/clocks_flat.tcl). It is
# also why flat timing found hold misses from lane outputs into the top and
# setup misses from the top into lane inputs that the lane's views hide.
# LANE_CLOCK_DELAY gives each lane the delay to add at its pin, in ps at the
# slow corner ("u_lane0 82 u_lane1 81 ..."): a chain of LANE_DELAY_CELL
# cells, LANE_DELAY_STEP ps each, goes in front of the pin, beside it. The
# chain's nets and the net that fed the pin are estimated from placement
# and routed again as clock nets.
set lane_delay_cell [setting LANE_DELAY_CELL BUFx2_ASAP7_75t_L]
set lane_delay_step [setting LANE_DELAY_STEP 19]
# The cell next to a lane pin drives the lane's clock input, 14.5 fF in its
# view: in ECO 28 a BUFx2 there gave the pin 96 ps of slew at the slow
# corner in sign-off. LANE_DELAY_LAST names a stronger cell for that place.
set lane_delay_last [setting LANE_DELAY_LAST ""]
set lane_delay_cells 0
if {[setting LANE_CLOCK_DELAY {}] ne "" || [setting CLOCK_PIN_DELAY {}] ne "" || [setting CLOCK_SPLIT {}] ne ""
    || [setting CLOCK_PIN_EARLY {}] ne ""} {
  # the estimates stand in while cells go in (see the load step below)
  estimate_parasitics -placement
}
# A chain of delay cells in front of clock pins of one net, beside their
# centre; the chain's nets and the net that fed the pins are estimated from
# placement and routed again as clock nets
proc delay_chain {label pins delay {last_cell ""}} {
  global lane_delay_cell lane_delay_step moved_nets units
  set first [lindex $pins 0]
  set net [get_full_name [get_nets -of_objects $first]]
  foreach pin $pins {
    if {[get_full_name [get_nets -of_objects $pin]] ne $net} {
      utl::error FLW 143 "$label: [get_full_name $pin] is not on $net."
    }
  }
  set before [rise_arrival $first]
  set count [expr {max(0, round(double($delay) / $lane_delay_step))}]
  set sx 0.0
  set sy 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set location [list [expr {$sx / [llength $pins] / $units}] [expr {$sy / [llength $pins] / $units}]]
  for {set index 1} {$index <= $count} {incr index} {
    set net [get_nets -of_objects $first]
    dict set moved_nets [get_full_name $net] 1
    set name clock_delay_${label}_$index
    set cell [expr {$index == $count && $last_cell ne "" ? $last_cell : $lane_delay_cell}]
    insert_buffer -net $net -load_pins $pins -buffer_cell [lindex [get_lib_cells */$cell] 0] \
      -location $location -buffer_name $name -net_name $name
    # the net that now reaches the pins, whatever name insert_buffer gave it
    set new_net [[sta::sta_to_db_pin $first] getNet]
    $new_net setSigType CLOCK
    dict set moved_nets [$new_net getName] 1
  }
  utl::info FLW 141 [format "%s: %d cells (%s, the last %s) in front of %d clock pins for %.1f ps, at %.1f ps before." \
    $label $count $lane_delay_cell [expr {$last_cell ne "" ? $last_cell : $lane_delay_cell}] [llength $pins] $delay $before]
  return $count
}
foreach {lane delay} [setting LANE_CLOCK_DELAY {}] {
  set pin [get_pins -quiet $lane/core_clk]
  if {$pin eq ""} {
    utl::error FLW 140 "LANE_CLOCK_DELAY names $lane, which has no core_clk pin."
  }
  incr lane_delay_cells [delay_chain [string map {/ _} $lane] [list $pin] $delay $lane_delay_last]
}

# Register clock pins
# CLOCK_PIN_DELAY gives pin patterns and the delay to add in front of the
# pins that each matches, in ps at the slow corner ("{u_deskew.frm_hop_pos*/CLK} 50"):
# the matched pins of each clock net get a chain of their own, as above.
# It moves a few registers later, where a path into them from a lane misses
# setup once the lanes' pins are delayed.
set pin_groups 0
foreach {pattern delay} [setting CLOCK_PIN_DELAY {}] {
  set by_net {}
  foreach pin [get_pins -quiet $pattern] {
    dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
  }
  if {[dict size $by_net] == 0} {
    utl::error FLW 144 "CLOCK_PIN_DELAY: $pattern matches no pin."
  }
  dict for {net pins} $by_net {
    incr pin_groups
    incr lane_delay_cells [delay_chain pins$pin_groups $pins $delay]
  }
}

# Clock pins a leaf earlier
# CLOCK_PIN_EARLY gives pin patterns: each matched register clock pin moves
# from its leaf buffer's net to the net that feeds that buffer, and so takes
# its clock one buffer earlier. It is for the launching registers of paths
# that miss setup where their own data pins have slack to spare: on top run
# 24 the FFT twiddle's z and im registers (722 to 757 ps and 573 ps of
# setup at their own data pins) launched the multiplier paths that missed
# by up to 52 ps after the first threshold-voltage step, while a delay at
# the capturing registers would have taken core_clk's insertion further
# over 600 ps. Both nets are estimated from placement and routed again as
# clock nets.
set early_pins 0
foreach pattern [setting CLOCK_PIN_EARLY {}] {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} {
    utl::error FLW 171 "CLOCK_PIN_EARLY: $pattern matches no pin."
  }
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set leaf_net [$iterm getNet]
    set leaf ""
    foreach candidate [$leaf_net getITerms] {
      if {[$candidate isOutputSignal]} {
        set leaf [$candidate getInst]
      }
    }
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
      utl::error FLW 172 "CLOCK_PIN_EARLY: [get_full_name $pin] is not driven by a clock buffer."
    }
    set feed [[$leaf findITerm A] getNet]
    set before [rise_arrival $pin]
    $iterm disconnect
    $iterm connect $feed
    $feed setSigType CLOCK
    dict set moved_nets [$leaf_net getName] 1
    dict set moved_nets [$feed getName] 1
    incr early_pins
    utl::info FLW 173 [format "%s: from %s to %s, at %.1f ps before." [get_full_name $pin] [$leaf_net getName] \
      [$feed getName] $before]
  }
}

# Far loads of a clock leaf
# CLOCK_SPLIT lists leaf buffers, each with a distance in um: the clock pins
# of its net farther than that from the buffer move to a new buffer of the
# same master, fed from the leaf's input net and placed at their centre. On
# the final top database the loop's S0 leaf 77 drove six registers 42 to 49
# um west of it and ten 15 to 27 um east; the western six had 86 to 88 ps of
# clock slew at TT, over sign-off's 60 ps.
# With CLOCK_SPLIT_CLUSTER set (um), the far loads fall into clusters, a
# load joining the first cluster whose first load is within that distance,
# and each cluster gets a buffer of its own at its centre. On top run 24's
# final database the loop's S0 leaf 78 at x = 380 um drove four registers
# 64 um west of it and nine 63 to 79 um east (89 to 93 ps of clock slew at
# TT); one buffer at the centre of both groups would sit between them.
set split_cluster [setting CLOCK_SPLIT_CLUSTER {}]
proc split_clusters {loads} {
  global split_cluster units
  if {$split_cluster eq ""} {
    return [list $loads]
  }
  set clusters {}
  foreach iterm $loads {
    lassign [inst_centre [$iterm getInst]] x y
    set placed 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      lassign [inst_centre [[lindex $clusters $index 0] getInst]] cx cy
      if {(abs($x - $cx) + abs($y - $cy)) / $units <= $split_cluster} {
        lset clusters $index [concat [lindex $clusters $index] [list $iterm]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend clusters [list $iterm]
    }
  }
  return $clusters
}
set splits 0
foreach {leaf distance} [setting CLOCK_SPLIT {}] {
  set inst [$block findInst $leaf]
  if {$inst eq "NULL"} {
    # the database escapes the brackets of flattened names
    set leaf [string map {[ \\[ ] \\]} $leaf]
    set inst [$block findInst $leaf]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 145 "CLOCK_SPLIT names $leaf, which is no instance."
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  lassign [loads_beyond $inst $distance] far
  if {[llength $far] == 0} {
    utl::error FLW 146 "$leaf: no load farther than $distance um."
  }
  set master [$inst getMaster]
  set serial 0
  foreach cluster [split_clusters $far] {
    set cx 0.0
    set cy 0.0
    foreach iterm $cluster {
      lassign [inst_centre [$iterm getInst]] x y
      set cx [expr {$cx + $x}]
      set cy [expr {$cy + $y}]
    }
    set cx [expr {$cx / [llength $cluster]}]
    set cy [expr {$cy / [llength $cluster]}]
    # the first cluster keeps the name that an unclustered split gives
    set name [expr {$serial == 0 ? "${leaf}_far" : "${leaf}_far$serial"}]
    incr serial
    set new [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$new findITerm A] connect $input
    [$new findITerm Y] connect $net
    foreach iterm $cluster {
      $iterm disconnect
      $iterm connect $net
    }
    $new setLocation [expr {round($cx - [$master getWidth] / 2.0)}] [expr {round($cy - [$master getHeight] / 2.0)}]
    $new setPlacementStatus PLACED
    foreach changed [list $input $output $net] {
      dict set moved_nets [$changed getName] 1
    }
    incr splits
    utl::info FLW 147 [format "%s: %d of its loads farther than %.1f um moved to %s at (%.1f, %.1f)." \
      $leaf [llength $cluster] $distance $name [expr {$cx / $units}] [expr {$cy / $units}]]
  }
}

# Clock buffers named in CLOCK_UPSIZE become CLOCK_STRONG. A resized buffer
# keeps its wires, and its nets their extracted values. On the final top
# database the port register u_track.part_value[233] was 45.6 ps from the
# port registers' mean at SS (sign-off's bound 44.4 ps), behind the S0
# tree's BUFx8 clkbuf_2_1_0 and BUFx12 leaf 10.
foreach name [setting CLOCK_UPSIZE {}] {
  set cell [get_cells -quiet $name]
  if {$cell eq "" || ![upsize_clock_buffer $cell]} {
    utl::error FLW 148 "CLOCK_UPSIZE: $name is no BUFx8 or BUFx12 clock buffer."
  }
  utl::info FLW 149 "$name is now $clock_strong."
}

if {$lane_delay_cells > 0 || $splits > 0 || $early_pins > 0} {
  place_changed
  refresh_parasitics $moved_nets
  foreach pin [get_pins -quiet */core_clk] {
    utl::info FLW 142 [format "%s at %.1f ps after the clock pin steps." [get_full_name $pin] [rise_arrival $pin]]
  }
}

# Setup is not repaired by repair_timing here. On run 21 it stopped with RSZ-0074
# (a net whose global route reaches one of its two pins) with buffering off
# too, and it stopped again on the same net once that net and its cells were
# dont_touch. With the incremental global route opened after it instead,
# its first threshold-voltage swap crashed in the router's callback
# (GlobalRouter::addDirtyNet). The last step below resizes cells on the
# paths that still miss.

# repair_design can stop on such a net as well. That net and its cells are
# then set dont_touch and the repair goes on from where it stopped, up to
# RESIZE_RETRIES times. A repair that stops twice on one net is left, and
# the misses that remain are reported.
proc resize_with_retries {command} {
  set held {}
  for {set try 0} {$try <= [setting RESIZE_RETRIES 8]} {incr try} {
    if {![catch {uplevel #0 $command} message]} {
      return
    }
    # The error names only its code, and the net is in the log's message
    set name ""
    if {$message eq "RSZ-0074" && [info exists ::env(ECO_LOG)]} {
      set file [open $::env(ECO_LOG)]
      set text [read $file]
      close $file
      foreach {- net} [regexp -all -inline {RSZ-0074\] [^\n]* net '([^']+)'} $text] {
        set name $net
      }
    }
    if {$name eq "" || [dict exists $held $name]} {
      utl::warn FLW 127 "[lindex $command 0] stopped ($message) and was left."
      return
    }
    utl::warn FLW 128 "[lindex $command 0] stopped on $name (RSZ-0074), which is set dont_touch with its cells."
    set_dont_touch [get_nets $name]
    set_dont_touch [get_cells -of_objects [get_nets $name]]
    dict set held $name 1
  }
  utl::warn FLW 129 "[lindex $command 0] stopped [setting RESIZE_RETRIES 8] times and was left."
}

# Setup of the failing endpoints, which the later steps may not make worse
set setup_before [endpoints_under max slow 50]

# Slew and load
# repair_design repairs to a small margin under the limits, and the
# placement estimates after legalisation judge the result.
# The clock tree's cells keep their masters here: in the ECO on run 21 one
# buffer that the clock step had upsized was back to BUFx8 afterwards.
set tree_cells [get_cells -quiet {clkbuf_* clock_*}]
set_dont_touch $tree_cells
resize_with_retries [list repair_design -slew_margin [setting SLEW_MARGIN 5] -cap_margin [setting CAP_MARGIN 5]]
unset_dont_touch $tree_cells
place_changed
set estimated [changed_nets]
refresh_parasitics $estimated
report_state "After slew repair"

# The hold steps keep the extracted values of the nets that they change.
# A resized hold buffer stays within a site or two of its place, and a net
# whose load moves to a new cell beside it keeps most of its wire. With
# those nets estimated from placement, run 18 needed 799 hold cells in
# three rounds for 577 endpoints, and 224 with their extracted values.
# Neither step checks the slew and load limits of the cells it places.

# Hold endpoints under the margin at either corner, ports aside, with the
# picoseconds that each corner needs
proc hold_needs {margin skipped} {
  set need {}
  foreach corner {slow fast} {
    dict for {name slack} [endpoints_under min $corner $margin] {
      if {[get_ports -quiet $name] ne "" || [dict exists $skipped $name]} {
        continue
      }
      dict set need $name $corner [expr {$margin - $slack}]
    }
  }
  return $need
}

proc hold_met {pin margin} {
  expr {[pin_slack $pin min slow] >= $margin && [pin_slack $pin min fast] >= $margin}
}

set hold_margin [setting HOLD_MARGIN 5]
set guard [setting SETUP_GUARD 10]
set setup_loss [setting SETUP_LOSS 3]

# Hold by resizing
# Most short paths already pass a hold buffer of the flow's (named hold*,
# HOLD_RESIZE_NAMES). Such a buffer
# on the shortest path is swapped for a slower delay cell, the smallest that
# brings the endpoint to the margin, as long as every path through it keeps
# its setup slack. HB2xp67 has BUFx2's footprint.
set hold_resize [setting HOLD_RESIZE {BUFx2_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
set resized_for_hold 0
dict for {name corners} [hold_needs $hold_margin {}] {
  set pin [get_pins $name]
  if {[hold_met $pin $hold_margin]} {
    continue
  }
  set corner [expr {[dict exists $corners fast] && (![dict exists $corners slow] ||
    [dict get $corners fast] > [dict get $corners slow]) ? "fast" : "slow"}]
  set path [lindex [find_timing_paths -to $pin -path_delay min -scenes $corner -sort_by_slack] 0]
  foreach point [lreverse [get_property $path points]] {
    set driver [get_property $point pin]
    if {[get_property $driver direction] ne "output" || [get_ports -quiet [get_full_name $driver]] ne ""} {
      continue
    }
    set inst [get_cells -of_objects $driver]
    if {![string match [setting HOLD_RESIZE_NAMES hold*] [get_full_name $inst]]} {
      continue
    }
    set cell [get_property $inst ref_name]
    set index [lsearch -exact $hold_resize $cell]
    if {$index < 0 || $index == [llength $hold_resize] - 1} {
      continue
    }
    set setup [through_slack $driver max slow]
    set kept $cell
    foreach candidate [lrange $hold_resize [expr {$index + 1}] end] {
      replace_cell [get_full_name $inst] $candidate
      set after [through_slack $driver max slow]
      if {$after < $guard && $after < $setup - $setup_loss} {
        replace_cell [get_full_name $inst] $kept
        break
      }
      set kept $candidate
      if {[hold_met $pin $hold_margin]} {
        break
      }
    }
    if {$kept ne $cell} {
      incr resized_for_hold
    }
    if {[hold_met $pin $hold_margin]} {
      break
    }
  }
}
utl::info FLW 97 "$resized_for_hold buffers resized for hold."
place_changed
refresh_parasitics $estimated
report_state "After hold resizing"

# Hold by new cells
# A delay cell goes in front of each endpoint pin still under the margin,
# or of the first pin back along its shortest path whose setup slack can
# take the cell. Pins of one net within GROUP_DISTANCE of each other share
# a cell. HOLD_CELLS lists each cell with its delay at the slow and fast
# corner in front of a flop's D pin, smallest first.
set hold_cells [setting HOLD_CELLS {BUFx2_ASAP7_75t_R 37 16 HB2xp67_ASAP7_75t_R 60 27 HB3xp67_ASAP7_75t_R 80 37
  HB4xp67_ASAP7_75t_R 100 47}]
set distance [expr {[setting GROUP_DISTANCE 10] * $units}]
set skipped {}
set serial 0
for {set round 1} {$round <= [setting HOLD_ROUNDS 3]} {incr round} {
  set need [hold_needs $hold_margin $skipped]
  utl::info FLW 92 "Hold round $round: [dict size $need] endpoints under $hold_margin ps."
  if {[dict size $need] == 0} {
    break
  }

  # Cell and pin for each endpoint
  set groups {}
  dict for {name corners} $need {
    set slow_need [expr {[dict exists $corners slow] ? [dict get $corners slow] : 0}]
    set fast_need [expr {[dict exists $corners fast] ? [dict get $corners fast] : 0}]
    set cell ""
    foreach {candidate slow_delay fast_delay} $hold_cells {
      set cell $candidate
      set delay $slow_delay
      if {$slow_delay >= $slow_need && $fast_delay >= $fast_need} {
        break
      }
    }
    set pin [get_pins $name]
    set corner [expr {$fast_need > $slow_need ? "fast" : "slow"}]
    set points [lreverse [get_property [lindex [find_timing_paths -to $pin -path_delay min -scenes $corner -sort_by_slack] 0] points]]
    set target ""
    foreach point $points {
      set candidate [get_property $point pin]
      if {[get_property $candidate direction] ne "input" || [get_ports -quiet [get_full_name $candidate]] ne ""} {
        continue
      }
      if {[through_slack $candidate max slow] >= $delay + $guard} {
        set target $candidate
        break
      }
    }
    if {$target eq ""} {
      utl::warn FLW 93 "$name: no pin on its shortest path has setup slack for $cell."
      dict set skipped $name 1
      continue
    }
    set net [get_full_name [get_nets -of_objects $target]]
    lassign [[sta::sta_to_db_pin $target] getAvgXY] ok x y
    dict lappend groups $net [list $target $cell $delay $x $y]
  }

  # Pins of a net in clusters, the largest cell of each
  dict for {net pins} $groups {
    set pins [lsort -integer -index 3 $pins]
    set clusters {}
    foreach entry $pins {
      lassign $entry target cell delay x y
      set placed 0
      for {set index 0} {$index < [llength $clusters]} {incr index} {
        lassign [lindex $clusters $index 0] - - - cx cy
        if {abs($x - $cx) + abs($y - $cy) <= $distance} {
          lset clusters $index [concat [lindex $clusters $index] [list $entry]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend clusters [list $entry]
      }
    }
    foreach cluster $clusters {
      set loads {}
      set sx 0
      set sy 0
      set cell ""
      set delay -1
      foreach entry $cluster {
        lassign $entry target candidate candidate_delay x y
        lappend loads $target
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        if {$candidate_delay > $delay} {
          set cell $candidate
          set delay $candidate_delay
        }
      }
      # One cell must not cost any of its pins their setup
      set worst [tcl::mathfunc::min {*}[lmap target $loads { through_slack $target max slow }]]
      if {$worst < $delay + $guard} {
        set loads [list [lindex $loads 0]]
      }
      incr serial
      insert_buffer -net [get_nets $net] -load_pins $loads -buffer_cell [lindex [get_lib_cells $cell] 0] \
        -location [list [expr {double($sx) / [llength $cluster] / $units}] [expr {double($sy) / [llength $cluster] / $units}]] \
        -buffer_name eco_hold_${round}_$serial -net_name eco_hold_${round}_$serial
    }
  }
  place_changed
  refresh_parasitics $estimated
  report_state "After hold round $round"
}

# Larger sizes of a logic cell, of its own function and threshold voltage,
# smallest first. Flops, clock gates, ties and fillers have none.
proc larger_sizes {cell} {
  if {![regexp {^([A-Z0-9]+)x[0-9]+f?_ASAP7_75t_([RLS]+)$} $cell -> base flavour]} {
    return {}
  }
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TIE|FILL|DECAP|TAP)} $base]} {
    return {}
  }
  set width [[[ord::get_db] findMaster $cell] getWidth]
  set sizes {}
  foreach name [lsort -unique [lmap lib_cell [get_lib_cells -quiet ${base}x*_ASAP7_75t_$flavour] {get_name $lib_cell}]] {
    if {![regexp "^${base}x\[0-9\]+f?_ASAP7_75t_${flavour}\$" $name]} {
      continue
    }
    set master [[ord::get_db] findMaster $name]
    if {$master ne "NULL" && [$master getWidth] > $width} {
      lappend sizes [list $name [$master getWidth]]
    }
  }
  lmap entry [lsort -integer -index 1 $sizes] {lindex $entry 0}
}
proc input_drivers {inst} {
  set drivers {}
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      lappend drivers $driver
    }
  }
  return $drivers
}
# Setup slack that each cell driving one of the inputs must keep: its own,
# or SETUP_TARGET if that is less
proc upstream_guards {inst} {
  set guards {}
  foreach upstream [input_drivers $inst] {
    lappend guards $upstream [expr {min([through_slack $upstream max slow], $::setup_target)}]
  }
  return $guards
}
# A new size keeps hold through the cell and the upstream guards
proc size_kept {driver guards} {
  if {[through_slack $driver min slow] < $::hold_margin || [through_slack $driver min fast] < $::hold_margin} {
    return 0
  }
  foreach {upstream guard} $guards {
    if {[through_slack $upstream max slow] < $guard} {
      return 0
    }
  }
  return 1
}
# Slew by resizing
# A net that still breaks the slew limit after the steps above, and whose
# driver is a logic cell, gets the smallest larger size of that driver that
# brings every pin of the net to SLEW_LIMIT less SLEW_MARGIN percent at both
# corners; hold through the driver must keep HOLD_MARGIN and every cell that
# drives one of its inputs its setup slack or SETUP_TARGET. On the database
# of top ECO 22, repair_design found six of the eleven misses and buffered
# two nets; the rest, such as an AO21x1 driving 356 ps of slew into a hold
# buffer, were left. Long wires gain little from this: a BUFx16f became a
# BUFx24 there for 1 ps.
# SLEW_SIZING=0 turns the step off, LOAD_SIZING=0 the load sizing and
# SETUP_ROUNDS=0 the setup sizing below: the top's final database takes its
# first top ECOs without the steps that were written after them.
set setup_target [setting SETUP_TARGET 5]
set slew_target [expr {[setting SLEW_LIMIT 320] * (1 - [setting SLEW_MARGIN 5] / 100.0)}]
# A buffer of the driver's flavour (LOAD_BUFFER) beside a driver takes
# every load of its net, where the setup slack through the driver can pay
# for it. Returns 1 when it went in.
set load_buffers 0
proc buffer_loads {driver reason} {
  global units setup_target estimated load_buffers
  set name [get_full_name $driver]
  set inst [get_cells -of_objects $driver]
  set cell [get_property $inst ref_name]
  if {![regexp {_ASAP7_75t_([RLS]+)$} $cell -> flavour]} {
    return 0
  }
  set buffer [string map [list FLAVOUR $flavour] [setting LOAD_BUFFER BUFx4f_ASAP7_75t_FLAVOUR]]
  set net [get_nets -of_objects $driver]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set slack [through_slack $driver max slow]
  if {$slack < $setup_target + [setting LOAD_BUFFER_DELAY 25]} {
    utl::warn FLW 136 [format "%s: no larger size, and %.1f ps of setup through it is too little for a buffer." $name $slack]
    return 0
  }
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] ok x y
  incr load_buffers
  # insert_buffer stops (EST-0104) on parasitics that were read before the
  # last legalisation; the estimates stand in until the refresh below
  estimate_parasitics -placement
  dict set estimated [get_full_name $net] 1
  insert_buffer -net $net -load_pins $loads -buffer_cell [lindex [get_lib_cells */$buffer] 0] \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name eco_${reason}_$load_buffers -net_name eco_${reason}_$load_buffers
  utl::info FLW 137 [format "%s: no larger size; %s eco_%s_%d beside it takes its %d loads (%.1f ps of setup through it before)." \
    $name $buffer $reason $load_buffers [llength $loads] $slack]
  return 1
}
proc slew_pins {corner} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes $corner -max_count 1000000
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}
proc net_slew {net} {
  tcl::mathfunc::max 0 {*}[lmap pin [get_pins -of_objects $net] {get_property $pin slew_max}]
}
set resized_for_slew 0
set drivers_done {}
set slew_sizing_pins [expr {[setting SLEW_SIZING 1] ? [lsort -unique [concat [slew_pins slow] [slew_pins fast]]] : {}}]
foreach name $slew_sizing_pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || [dict exists $drivers_done [get_full_name $driver]]} {
    continue
  }
  dict set drivers_done [get_full_name $driver] 1
  set inst [get_cells -of_objects $driver]
  set cell [get_property $inst ref_name]
  set sizes [larger_sizes $cell]
  if {[string match {clkbuf_*} [get_full_name $inst]] || [string match {clock_*} [get_full_name $inst]]} {
    utl::warn FLW 133 [format "%s: %s (%s) is a clock tree cell, %.1f ps of slew left." \
      [get_full_name $net] [get_full_name $inst] $cell [net_slew $net]]
    continue
  }
  if {[llength $sizes] == 0} {
    # A hold buffer (HB2xp67 and the like) has no larger size: a buffer
    # beside it takes its loads and drives the wire (top run 23's final
    # database kept hold32506/Y at 517.8 ps of slew, against 320 ps)
    if {[setting SLEW_BUFFER 1] && [buffer_loads $driver slew]} {
      incr resized_for_slew
      continue
    }
    utl::warn FLW 133 [format "%s: %s (%s) has no larger size here, %.1f ps of slew left." \
      [get_full_name $net] [get_full_name $inst] $cell [net_slew $net]]
    continue
  }
  set guards [upstream_guards $inst]
  set before [net_slew $net]
  set best $cell
  set best_slew $before
  foreach candidate $sizes {
    if {[catch {replace_cell [get_full_name $inst] $candidate}]} {
      continue
    }
    set slew [net_slew $net]
    if {$slew < $best_slew && [size_kept $driver $guards]} {
      set best $candidate
      set best_slew $slew
      if {$slew <= $slew_target} {
        break
      }
    }
  }
  replace_cell [get_full_name $inst] $best
  if {$best ne $cell} {
    incr resized_for_slew
  }
  utl::info FLW 134 [format "%s: %s %s to %s, slew %.1f to %.1f ps." [get_full_name $net] [get_full_name $inst] \
    $cell $best $before $best_slew]
}
utl::info FLW 135 "$resized_for_slew drivers resized or buffered for slew."
place_changed
if {$load_buffers > 0} {
  # as after the load step below
  refresh_parasitics $estimated
}
report_state "After slew resizing"

# Load by resizing
# A logic cell's output that is still over its load limit at either corner
# takes the smallest larger size of its own function and flavour that has
# it under the limit at both, with the guards of the slew step, or else a
# buffer beside it for all its loads (LOAD_BUFFER, of the driver's flavour). On the
# databases of top ECOs 22 and 24 one AOI21x1 drove a 60 um wire into a
# buffer, 23.3 fF against 23.04 fF, and no step had seen it (see
# violating_pins above).
proc load_pins {} {
  lsort -unique [concat [lindex [violating_pins max_capacitance slow] 0] [lindex [violating_pins max_capacitance fast] 0]]
}
set resized_for_load 0
foreach name [expr {[setting LOAD_SIZING 1] ? [load_pins] : {}}] {
  set driver [get_pins -quiet $name]
  if {$driver eq "" || [get_property $driver direction] ne "output"} {
    continue
  }
  set inst [get_cells -of_objects $driver]
  set cell [get_property $inst ref_name]
  if {[string match {clkbuf_*} [get_full_name $inst]] || [string match {clock_*} [get_full_name $inst]]} {
    utl::warn FLW 136 "$name is a clock tree cell's; its load stays over the limit."
    continue
  }
  set guards [upstream_guards $inst]
  set best $cell
  foreach candidate [larger_sizes $cell] {
    if {[catch {replace_cell [get_full_name $inst] $candidate}]} {
      continue
    }
    if {[lsearch -exact [load_pins] $name] < 0 && [size_kept $driver $guards]} {
      set best $candidate
      break
    }
  }
  replace_cell [get_full_name $inst] $best
  if {$best ne $cell} {
    incr resized_for_load
    utl::info FLW 137 "$name: $cell to $best, under the limit at both corners."
    continue
  }
  # No size of its own does it (an AOI21x1 has none larger in the kit): a
  # buffer beside the driver takes every load
  if {[buffer_loads $driver load]} {
    incr resized_for_load
  }
}
utl::info FLW 138 "$resized_for_load drivers resized or buffered for load."
place_changed
if {$resized_for_load > 0} {
  # A buffered net's wire now belongs to the new net, which has none yet,
  # so the driver's net is estimated too. The other nets keep their values
  # as in the hold steps (ECO 28 estimated every changed net here, and 31
  # endpoints that the hold steps had left met at the fast corner read
  # under zero).
  refresh_parasitics $estimated
}
report_state "After load resizing"

# Setup by resizing
# repair_timing cannot run here (above), so the misses that are left after
# the clock and hold steps get the sizing move alone: each logic cell on
# the worst path to an endpoint under SETUP_TARGET tries the larger sizes of
# its own function and threshold voltage, smallest first, and keeps the one
# that gives the endpoint the most slack. A size stays only if it gains
# SETUP_GAIN ps or more, every cell that drives one of its inputs keeps its
# setup slack or SETUP_TARGET, and hold through the cell keeps HOLD_MARGIN
# at both corners. A resized cell keeps its place within a site or two and
# its nets keep their extracted values while this step judges them; their
# wires are routed again with the other changed nets. Flops, clock gates,
# macros and the tree's cells keep their masters.
set setup_gain [setting SETUP_GAIN 0.5]
set resized_for_setup 0
for {set round 1} {$round <= [setting SETUP_ROUNDS 2]} {incr round} {
  set ends [endpoints_under max slow $setup_target]
  utl::info FLW 98 "Setup round $round: [dict size $ends] endpoints under $setup_target ps."
  set count 0
  foreach entry [lsort -real -index 1 [lmap {name slack} $ends {list $name $slack}]] {
    set pin [get_pins -quiet [lindex $entry 0]]
    if {$pin eq ""} {
      continue
    }
    # The path's points are read before any cell changes, which leaves them stale
    set path [lindex [find_timing_paths -to $pin -path_delay max -scenes slow -sort_by_slack] 0]
    set drivers {}
    foreach point [get_property $path points] {
      set driver [get_property $point pin]
      if {[get_property $driver direction] eq "output" && [get_ports -quiet [get_full_name $driver]] eq ""} {
        lappend drivers [get_full_name $driver]
      }
    }
    foreach name $drivers {
      set driver [get_pins $name]
      set inst [get_cells -of_objects $driver]
      if {[string match {clkbuf_*} [get_full_name $inst]] || [string match {clock_*} [get_full_name $inst]]} {
        continue
      }
      set cell [get_property $inst ref_name]
      set sizes [larger_sizes $cell]
      if {[llength $sizes] == 0} {
        continue
      }
      set before [pin_slack $pin max slow]
      set guards [upstream_guards $inst]
      set best $cell
      set best_slack [expr {$before + $setup_gain}]
      foreach candidate $sizes {
        if {[catch {replace_cell [get_full_name $inst] $candidate}]} {
          continue
        }
        set slack [pin_slack $pin max slow]
        if {$slack >= $best_slack && [size_kept $driver $guards]} {
          set best $candidate
          set best_slack $slack
        }
      }
      replace_cell [get_full_name $inst] $best
      if {$best ne $cell} {
        incr count
      }
    }
  }
  utl::info FLW 99 "Setup round $round: $count cells resized."
  incr resized_for_setup $count
  if {$count == 0} {
    break
  }
}
place_changed
report_state "After setup resizing"

# Setup of each endpoint against its start
set setup_after [endpoints_under max slow 50]
set worse 0
dict for {name slack} $setup_after {
  set before [expr {[dict exists $setup_before $name] ? [dict get $setup_before $name] : 50}]
  if {$slack < $before - $setup_loss} {
    utl::warn FLW 94 [format "%s: setup %.1f ps, from %.1f ps." $name $slack $before]
    incr worse
  }
}
utl::info FLW 95 "$worse endpoints lost more than $setup_loss ps of setup."

set changed [changed_nets]
set inserted 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr inserted
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
utl::info FLW 96 "$inserted cells inserted, $resized resized, [dict size $changed] nets changed, [dict size $skipped] endpoints left."
report_state After

# Changed nets lose their wires and get new guides
foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion

set file [open $::env(NETS) w]
puts $file [join [dict keys $changed] "\n"]
close $file
set file [open $work/eco_fillers.txt w]
puts $file [dict keys $fillers]
close $file
write_db $::env(OUTPUT)
