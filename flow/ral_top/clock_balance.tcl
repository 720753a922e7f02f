# SRAM clocks and band delays, after the tree is built

# Instance that drives a net, or "" for a port or an open net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Register clock pins of the band by the branch that clocks them: a
# quarter's register branch, or the clock gate whose tree they hang on.
# Each pin's driver chain is followed up through the tree's buffers.
set group_of_net [dict create]
set sinks [dict create]
set leaves [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set net [$iterm getNet]
  if {![dict exists $group_of_net $net]} {
    set group ""
    set up $net
    for {set depth 0} {$up ne "NULL" && $depth < 32} {incr depth} {
      set driver [net_driver $up]
      if {$driver eq ""} {
        break
      }
      set name [$driver getName]
      if {[regexp {^clock_band_root\d$} $name]} {
        set group $name
        break
      }
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set group $name
        break
      }
      if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        break
      }
      set up [[$driver findITerm A] getNet]
    }
    dict set group_of_net $net $group
  }
  set group [dict get $group_of_net $net]
  if {$group eq ""} {
    continue
  }
  dict lappend sinks $group $pin
  if {[string match clock_band_root* $group]} {
    dict set leaves [net_driver $net] $net
  }
}
set registers [lsort [lsearch -all -inline [dict keys $sinks] clock_band_root*]]
if {[llength $registers] != 4} {
  utl::error FLW 43 "Registers found under [llength $registers] of the four band roots; the trunk script has not run."
}

# Each SRAM gets a copy of the nearest register leaf buffer, fed from the
# same net and placed at the SRAM's clock pin. On the leaf itself, the
# SRAM's pin and wire made that leaf the latest of the band.
set block [ord::get_db_block]
set core [$block getCoreArea]
set index 0
foreach iterm $::ral_sram_clock_pins {
  lassign [$iterm getAvgXY] ok x y
  set best ""
  set best_distance 0
  dict for {inst net} $leaves {
    lassign [$inst getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set name clock_sram[incr index]
  set copy [odb::dbInst_create $block [$best getMaster] $name]
  $copy setLocation [expr {max([$core xMin], min($x, [$core xMax] - [[$best getMaster] getWidth]))}] [[$best getBBox] yMin]
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$copy findITerm Y] connect $net
  $iterm connect $net
  utl::info FLW 44 "[[$iterm getInst] getName] clock gets $name beside [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um away."
}
global_connect

# Mean rising arrival in ps at the slow corner, the corner that sets the
# lanes' insertion
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Every branch is delayed to the lanes' registers, which see the trunk's
# arrival at the lane pin plus the lane's own insertion
set lane_pins [get_pins -of_objects [get_cells -filter "ref_name == ral_lane"] -filter "lib_pin_name == core_clk"]
estimate_parasitics -placement
set lane_clock $::env(LANE_VIEWS)/ral_lane_clock.txt
if {![file exists $lane_clock]} {
  utl::error FLW 151 "$lane_clock is missing; the top's tree needs views of a lane with its clock tree."
}
set file [open $lane_clock]
set lane_insertion ""
regexp -line {^core_clk_mean_insertion_ps\s+([0-9.]+)$} [read $file] -> lane_insertion
close $file
if {$lane_insertion eq ""} {
  utl::error FLW 152 "No core_clk_mean_insertion_ps in $lane_clock."
}
set target [expr {[mean_arrival $lane_pins] + $lane_insertion}]
utl::info FLW 153 [format "Lane insertion %.1f ps from its views, target %.1f ps." $lane_insertion $target]

# Delay buffers go in front of a branch's input pin, one chain a branch:
# each register branch's root, each gate branch's root for the delay that
# every gate of its half needs, and each gate's clock pin for the rest.
set inputs [dict create]
set gate_roots {}
foreach root [lsort [get_cells clock_gate_root*]] {
  set name [get_full_name $root]
  lappend gate_roots $name
  dict set inputs $name [get_pins $name/A]
}
if {[llength $gate_roots] < 2} {
  utl::error FLW 48 "Found [llength $gate_roots] gate roots, fewer than the two shared ones; the trunk script has not run."
}
foreach group $registers {
  dict set inputs $group [get_pins $group/A]
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"] {
  dict set inputs [[[sta::sta_to_db_pin $pin] getInst] getName] $pin
}
set delay_cell BUFx2_ASAP7_75t_L
set added [dict create]

proc add_delays {branch pin count} {
  upvar 1 added added delay_cell delay_cell
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] ok x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  for {set i 0} {$i < $count} {incr i} {
    dict incr added $branch
    set index [dict get $added $branch]
    set name clock_delay_[regsub -all {[^A-Za-z0-9]+} $branch _]_$index
    insert_buffer -net [get_nets -of_objects $pin] -load_pins [list $pin] \
      -buffer_cell $delay_cell -buffer_name $name -net_name ${name}_net -location $location
  }
}

proc branch_gaps {sinks target} {
  set gaps [dict create]
  dict for {group pins} $sinks {
    dict set gaps $group [expr {$target - [mean_arrival $pins]}]
  }
  return $gaps
}

# One buffer first, to measure the delay of a step
set first [lindex $registers 0]
set before [mean_arrival [dict get $sinks $first]]
add_delays $first [dict get $inputs $first] 1
estimate_parasitics -placement
set step [expr {[mean_arrival [dict get $sinks $first]] - $before}]
if {$step < 2.0} {
  utl::error FLW 45 "A $delay_cell step delays the registers by [format %.1f $step] ps."
}
utl::info FLW 46 [format "Lane registers at %.1f ps, band registers of %s at %.1f ps before delays, %.1f ps a step." $target $first $before $step]

# The gate root of each gate, found up its clock net
proc gate_root_of {gate} {
  set net [[[[ord::get_db_block] findInst $gate] findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    if {[string match clock_gate_root* [$driver getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  utl::error FLW 49 "Clock gate $gate hangs on no gate root."
}

# Rounded down first, since a chain is not shortened again, then to the
# nearest step. The delay that every gate of a half needs goes ahead of its
# root, where the gates share it.
set gaps [branch_gaps $sinks $target]
set root_gaps [dict create]
dict for {group gap} $gaps {
  if {$group ni $registers} {
    dict lappend root_gaps [gate_root_of $group] $gap
  }
}
set common [dict create]
set common_total 0
foreach root $gate_roots {
  set count 0
  if {[dict exists $root_gaps $root]} {
    set count [expr {max(0, int(floor([tcl::mathfunc::min {*}[dict get $root_gaps $root]] / $step)))}]
  }
  dict set common $root $count
  incr common_total $count
  add_delays $root [dict get $inputs $root] $count
}
dict for {group gap} $gaps {
  if {$group ni $registers} {
    set gap [expr {$gap - [dict get $common [gate_root_of $group]] * $step}]
  }
  add_delays $group [dict get $inputs $group] [expr {max(0, int(floor($gap / $step)))}]
}
# Then one buffer at a time to each branch that is still more than half a
# step early. A buffer in front of a small gate delays it less than the
# measured step, and one rounding pass left 32-register gates of the loop
# 15 to 20 ps early.
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  set late 0
  dict for {group gap} [branch_gaps $sinks $target] {
    if {$gap > $step / 2} {
      add_delays $group [dict get $inputs $group] 1
      incr late
    }
  }
  if {$late == 0} {
    break
  }
}
estimate_parasitics -placement

# Result by branch
set total 0
set worst 0.0
dict for {group gap} [branch_gaps $sinks $target] {
  set count [expr {[dict exists $added $group] ? [dict get $added $group] : 0}]
  incr total $count
  set worst [expr {max($worst, abs($gap))}]
  puts [format "FLW band branch %-60s %5d sinks %3d delays, %+6.1f ps from the lanes" \
    $group [llength [dict get $sinks $group]] $count [expr {-$gap}]]
}
utl::info FLW 47 [format "Band balanced to %.1f ps with %d delay buffers (%d shared by the gates), worst branch %.1f ps off." \
  $target [expr {$total + $common_total}] $common_total $worst]
