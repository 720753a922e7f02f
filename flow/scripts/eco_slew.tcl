# Slew ECO on a routed level: split the loads of nets over the slew target
# among buffers placed at the loads, then route only the changed nets
# DATABASE=6_1_fill.odb SPEF=6_final.spef SDC=6_final.sdc OUTPUT=6_1_fill.odb
#   [SPEF_FAST=...] [SLEW_TARGET=300] [GROUP_LOADS=40] [ECO_WORK=...] [REPORTS=...]
#   [MACRO_LIBS_SLOW="a.lib b.lib"] [MACRO_LIBS_FAST=...] [SIGNAL_LAYERS=M2-M6] [CLOCK_LAYERS=M4-M6]
#   [THREADS=4] openroad -no_init -exit eco_slew.tcl

foreach name {DATABASE SPEF SDC OUTPUT} {
  if {![info exists ::env($name)]} {
    utl::error FLW 50 "$name is not set."
  }
}
proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set_thread_count [setting THREADS 4]

# Both corners, with the Vt flavours that the flow uses
define_corners slow fast
set platform /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach {corner code} {slow SS fast FF} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    foreach flavour {RVT LVT SLVT} {
      foreach library [glob $platform/asap7sc7p5t_${family}_${flavour}_${code}_nldm_2\[12\]*.lib*] {
        read_liberty -corner $corner $library
      }
    }
  }
}
# Macros' views at a top: MACRO_LIBS_SLOW and MACRO_LIBS_FAST
foreach corner {slow fast} {
  foreach library [setting MACRO_LIBS_[string toupper $corner] {}] {
    read_liberty -corner $corner $library
  }
}
read_db $::env(DATABASE)
source /opt/orfs/flow/platforms/asap7/setRC.tcl

read_spef -corner slow $::env(SPEF)
read_spef -corner fast [setting SPEF_FAST $::env(SPEF)]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]

proc worst_load_slew {net corner} {
  set worst 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    sta::redirect_string_begin
    report_slews -scenes $corner -digits 2 $pin
    set line [sta::redirect_string_end]
    foreach {-> slew} [regexp -all -inline {:([0-9.]+)} $line] {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

# Nets over the target at either corner. Liberty allows 320 ps, and on
# run 12 the fast corner read higher than the slow one.
set target [setting SLEW_TARGET 300]
set_max_transition $target [current_design]
set nets {}
foreach corner {slow fast} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes $corner -max_count 100000
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
    if {$net ne ""} {
      dict set nets [get_full_name $net] 1
    }
  }
}
utl::info FLW 51 "[dict size $nets] nets over $target ps."
foreach name [dict keys $nets] {
  set net [get_nets $name]
  utl::info FLW 52 [format "%s: %d loads, worst load slew %.1f ps slow, %.1f ps fast" $name \
    [llength [get_pins -of_objects $net -filter "direction == input"]] \
    [worst_load_slew $net slow] [worst_load_slew $net fast]]
}
if {[dict size $nets] == 0} {
  write_db $::env(OUTPUT)
  exit
}

proc worst_slack {pins min_max corner} {
  set paths [find_timing_paths -through $pins -path_delay $min_max -scenes $corner]
  if {[llength $paths] == 0} {
    return inf
  }
  get_property [lindex $paths 0] slack
}

proc design_slack {min_max} {
  sta::redirect_string_begin
  report_worst_slack -$min_max -digits 2
  lindex [sta::redirect_string_end] end
}

proc report_timing {label pins} {
  utl::info FLW 53 [format "%s: setup slow %.1f ps (design %.1f), hold fast %.1f ps (design %.1f)" $label \
    [worst_slack $pins max slow] [design_slack max] [worst_slack $pins min fast] [design_slack min]]
}

set load_pins [get_pins -of_objects [get_nets [dict keys $nets]] -filter "direction == input"]
report_timing "Before" $load_pins

# Fillers out, old cells held, incremental routing open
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
set_routing_layers -signal [setting SIGNAL_LAYERS M2-M6] -clock [setting CLOCK_LAYERS M4-M6]
global_route -start_incremental

# Loads in groups by location, a buffer at each group but the driver's own.
# Starting centres are spread by taking the load farthest from those chosen.
set group_loads [setting GROUP_LOADS 40]
set units [$block getDbUnitsPerMicron]
set changed {}
set inserted {}
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    # the database escapes the brackets of flattened names
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    utl::warn FLW 65 "$name is not found in the database and is left."
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    utl::warn FLW 54 "$name is a clock net and is left to the tree."
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list $iterm $x $y]
    }
  }
  set count [expr {max(2, int(ceil(double([llength $loads]) / $group_loads)))}]
  if {$driver eq "" || [llength $loads] < 2 * $count} {
    utl::warn FLW 55 "$name has too few loads to split."
    continue
  }
  set master [[$driver getInst] getMaster]
  if {![string match BUF* [$master getName]]} {
    set master [$db findMaster BUFx10_ASAP7_75t_L]
  }

  set centres [list [lrange [lindex $loads 0] 1 2]]
  while {[llength $centres] < $count} {
    set far {}
    set far_distance -1
    foreach load $loads {
      lassign $load iterm x y
      set near inf
      foreach centre $centres {
        lassign $centre cx cy
        set near [expr {min($near, abs($x - $cx) + abs($y - $cy))}]
      }
      if {$near > $far_distance} {
        set far_distance $near
        set far [list $x $y]
      }
    }
    lappend centres $far
  }
  for {set round 0} {$round < 20} {incr round} {
    set groups [lrepeat $count {}]
    foreach load $loads {
      lassign $load iterm x y
      set best 0
      set best_distance inf
      for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $centres $index] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $load]]
    }
    set moved_centres {}
    foreach group $groups centre $centres {
      if {[llength $group] == 0} {
        lappend moved_centres $centre
        continue
      }
      set sx 0
      set sy 0
      foreach load $group {
        set sx [expr {$sx + [lindex $load 1]}]
        set sy [expr {$sy + [lindex $load 2]}]
      }
      lappend moved_centres [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
    if {$moved_centres eq $centres} {
      break
    }
    set centres $moved_centres
  }

  # The group nearest the driver stays on it
  lassign [$driver getAvgXY] ok dx dy
  set own 0
  set own_distance inf
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $centres $index] cx cy
    set distance [expr {abs($dx - $cx) + abs($dy - $cy)}]
    if {$distance < $own_distance} {
      set own $index
      set own_distance $distance
    }
  }

  set driver_name [[$driver getInst] getName]
  dict set changed $name 1
  for {set index 0} {$index < $count} {incr index} {
    set group [lindex $groups $index]
    if {$index == $own || [llength $group] == 0} {
      continue
    }
    set pins [lmap load $group { get_pins [[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName] }]
    lassign [lindex $centres $index] cx cy
    set buffer [insert_buffer -net [get_nets $name] -load_pins $pins -buffer_cell [lindex [get_lib_cells [$master getName]] 0] \
      -location [list [expr {double($cx) / $units}] [expr {double($cy) / $units}]] \
      -buffer_name eco_slew_${driver_name} -net_name eco_slew_${driver_name}_net]
    lappend inserted $buffer
    utl::info FLW 56 [format "%s: %d loads to %s at (%.1f, %.1f) um" $name [llength $group] [get_full_name $buffer] \
      [expr {double($cx) / $units}] [expr {double($cy) / $units}]]
  }
}
foreach buffer $inserted {
  dict set changed [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]] 1
}

# Old cells stay where they are
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]] && [$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}

# SPEF values for the nets that stayed, placement estimates for the changed
# ones. The estimates come in other units (ps, fF, kohm) and without a name map.
proc merge_spef {original estimated changed output} {
  set indices {}
  set in [open $original]
  set out [open $output w]
  set skip 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*(\d+) (\S+)$} $line -> index name] && [dict exists $changed $name]} {
      dict set indices *$index 1
    }
    if {[regexp {^\*D_NET (\S+)} $line -> name]} {
      set skip [expr {[dict exists $indices $name] || [dict exists $changed $name]}]
    }
    if {!$skip} {
      puts $out $line
    }
    if {$skip && [string match {\*END*} $line]} {
      set skip 0
    }
  }
  close $in

  set in [open $estimated]
  set copy 0
  set section ""
  while {[gets $in line] >= 0} {
    if {[regexp {^\*D_NET (\S+) (\S+)} $line -> name cap]} {
      set copy [dict exists $changed $name]
      set line "*D_NET $name [expr {$cap * 1e-3}]"
    } elseif {$copy && [regexp {^\*(CONN|CAP|RES)} $line -> section]} {
    } elseif {$copy && $section eq "CAP" && [regexp {^(\d+ .*\s)(\S+)$} $line -> head value]} {
      set line "$head[expr {$value * 1e-3}]"
    } elseif {$copy && $section eq "RES" && [regexp {^(\d+ .*\s)(\S+)$} $line -> head value]} {
      set line "$head[expr {$value * 1e3}]"
    } elseif {$copy && $section eq "CONN" && [regexp {^(.*\*L )(\S+)(.*)$} $line -> head load tail]} {
      set line "$head[expr {$load * 1e-3}]$tail"
    }
    if {$copy} {
      puts $out $line
    }
    if {[string match {\*END*} $line]} {
      set copy 0
      set section ""
    }
  }
  close $in
  close $out
}

set work [setting ECO_WORK [file dirname $::env(OUTPUT)]]
estimate_parasitics -placement -spef_file $work/eco_estimate.spef
merge_spef $::env(SPEF) $work/eco_estimate_slow.spef $changed $work/eco_slow.spef
merge_spef [setting SPEF_FAST $::env(SPEF)] $work/eco_estimate_fast.spef $changed $work/eco_fast.spef
read_spef -corner slow $work/eco_slow.spef
read_spef -corner fast $work/eco_fast.spef

set load_pins [get_pins -of_objects [get_nets [dict keys $changed]] -filter "direction == input"]
foreach name [dict keys $changed] {
  set net [get_nets $name]
  utl::info FLW 57 [format "%s: %d loads, worst load slew %.1f ps slow, %.1f ps fast" $name \
    [llength [get_pins -of_objects $net -filter "direction == input"]] \
    [worst_load_slew $net slow] [worst_load_slew $net fast]]
}
report_timing "After" $load_pins
if {[worst_slack $load_pins max slow] < 0 || [worst_slack $load_pins min fast] < 0} {
  utl::error FLW 58 "The split nets' paths lose their slack."
}

# Changed nets lose their wires and are routed alone
foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Routes and checks in sessions of their own
set scripts [file dirname [info script]]
set reports [setting REPORTS $work]
set threads [setting THREADS 4]
set database $work/eco_slew_placed.odb
write_db $database

# The router does not see every rule against held wires (corner spacing was
# missed on run 12), so the routed region, the pins' box and 2 um around it,
# is checked with all nets regular. Held nets that a marker names are routed
# again with the others.
proc check_nets {database route round} {
  set block [ord::get_db_block]
  set region ""
  dict for {name dummy} $route {
    set box [[$block findNet $name] getTermBBox]
    if {$region eq ""} {
      set region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $region x1 y1 x2 y2
      set region [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
        [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    }
  }
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  lassign $region x1 y1 x2 y2
  set report $::reports/eco_slew_check_$round.rpt
  set box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  exec env DATABASE=$database BOX=$box REPORT=$report openroad -no_init -no_splash -threads $::threads \
    -exit $::scripts/eco_check.tcl >@ stdout 2>@ stderr

  # The checker also marks its own tile edges, so only markers that name a
  # routed net count.
  set more {}
  set markers 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    set nets [lmap {-> name} [regexp -all -inline {net:(\S+)} $sources] { set name }]
    if {[llength [lmap name $nets { if {[dict exists $route $name]} { set name } else continue }]] == 0} {
      continue
    }
    incr markers
    foreach name $nets {
      if {![[$block findNet $name] isSpecial]} {
        dict set more $name 1
      }
    }
  }
  close $file
  utl::info FLW 62 "Check $round: $markers markers on routed nets."
  return $more
}

set route $changed
for {set round 1} {$round <= 4} {incr round} {
  set routed $work/eco_slew_route_$round.odb
  exec env DATABASE=$database OUTPUT=$routed NETS=[dict keys $route] DRC_REPORT=$reports/eco_slew_drc_$round.rpt \
    openroad -no_init -no_splash -threads $threads -exit $scripts/eco_route.tcl >@ stdout 2>@ stderr
  set database $routed
  set more [check_nets $database $route $round]
  if {[dict size $more] == 0} {
    break
  }
  set route [dict merge $route $more]
}
if {[dict size $more] > 0} {
  utl::error FLW 63 "Markers are left on the routed nets."
}
exec env DATABASE=$database OUTPUT=$::env(OUTPUT) FILLERS=[dict keys $fillers] \
  openroad -no_init -no_splash -threads $threads -exit $scripts/eco_route.tcl >@ stdout 2>@ stderr
