# Threshold-voltage ECO on a routed database
# Swaps logic cells between the kit's R, L and SL flavours, which share one
# layout but for the threshold implant, so no wire moves and the extracted
# parasitics stay exact: cells on paths that miss setup at the slow corner
# go to SL where their hold slack at the fast corner can spare it, and cells
# on paths that miss hold at the fast corner go to a slower flavour where
# their setup slack at the slow corner can spare it. Clock gates, clock
# tree cells and macros keep their masters, and so do flops unless
# VT_FLOPS=1: then a flop that launches a path missing setup goes to SL as
# well, where the hold slack through its output at the fast corner and the
# hold and setup slack at its own data pin can spare it (a flop's flavour
# also changes its setup and hold times and its clock pin's load).
#
# DATABASE=6_final.odb SPEF=slow.spef SPEF_FAST=fast.spef SDC=ral_top.func.sdc OUTPUT=6_1_fill.odb
#   [MACRO_LIBS_SLOW=...] [MACRO_LIBS_FAST=...] [SETUP_TARGET=5] [SETUP_PASSES=6] [HOLD_GUARD=15]
#   [HOLD_TARGET=5] [SETUP_GUARD=15] [VT_FLOPS=0] [SWAPS=swaps.txt] [THREADS=4] openroad -no_init -exit eco_vt.tcl
# Times are in ps.

source [file join [file dirname [info script]] eco_setup.tcl]

# The kit's Liberty and the SDC count time in ps.
set setup_target [setting SETUP_TARGET 5]
set hold_target [setting HOLD_TARGET 5]
set hold_guard [setting HOLD_GUARD 15]
set setup_guard [setting SETUP_GUARD 15]
set vt_flops [setting VT_FLOPS 0]
set block [ord::get_db_block]

# Flavour of a master, and its name in another flavour
proc flavour {master} {
  if {[regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $master -> base code]} {
    return [list $base $code]
  }
  return {}
}

# Logic cells, and flops with VT_FLOPS=1: no latch, clock gate, tie cell,
# macro or clock tree cell
proc is_flop {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}
proc swappable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  set name [$master getName]
  set flop [is_flop $inst]
  if {$flop && !$::vt_flops} {
    return 0
  }
  if {!$flop && [regexp {^(DFF|SDF|DHL|DLL|ICG|TIE|ASYNC|FILL|DECAP|TAP)} $name]} {
    return 0
  }
  if {[flavour $name] eq ""} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && !($flop && [[$iterm getMTerm] getSigType] eq "CLOCK")} {
      return 0
    }
  }
  if {[regexp {^(clk|clock_|cts_)} [$inst getName]]} {
    return 0
  }
  return 1
}

proc worst {min_max corner} {
  set paths [find_timing_paths -path_delay $min_max -scenes $corner -sort_by_slack]
  if {[llength $paths] == 0} {
    return 1e9
  }
  get_property [lindex $paths 0] slack
}

# Failing endpoints as a list of {slack cells}, where cells maps each logic
# instance on the worst path to its output pin. Path objects last
# only until the next timing query, so they are read out here.
proc ends_under {min_max corner limit} {
  set ends {}
  foreach path [find_timing_paths -path_delay $min_max -scenes $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $limit -sort_by_slack] {
    lappend ends [list [get_property $path slack] [path_cells $path]]
  }
  return $ends
}

proc state {label} {
  set setups [ends_under max slow 0]
  set holds [ends_under min fast 0]
  set tns 0
  foreach end $setups {
    set tns [expr {$tns + [lindex $end 0]}]
  }
  utl::info FLW 121 [format "%s: setup %.1f ps at slow (%d endpoints, TNS %.2f ns), hold %.1f ps at fast (%d endpoints),\
    hold %.1f ps at slow" $label [worst max slow] [llength $setups] [expr {$tns / 1000}] \
    [worst min fast] [llength $holds] [worst min slow]]
}

# Output pin of a logic instance on a path, and the instance
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[swappable $inst]} {
      dict set cells [$inst getName] $pin
    }
  }
  return $cells
}

set swaps {}
# The instance of an output pin to another flavour
proc swap {pin code} {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set master [[$inst getMaster] getName]
  lassign [flavour $master] base from
  set to ${base}$code
  if {[llength [get_lib_cells -quiet */$to]] == 0} {
    return 0
  }
  replace_cell [get_cells -of_objects $pin] $to
  lappend ::swaps [list [$inst getName] $master $to]
  return 1
}

state Before

# Each logic cell once, in the order of the failing paths, worst first, as
# a list of {master pin}
proc failing_cells {paths} {
  set cells {}
  foreach end $paths {
    dict for {name pin} [lindex $end 1] {
      if {![dict exists $cells $name]} {
        dict set cells $name [list [[[$::block findInst $name] getMaster] getName] $pin]
      }
    }
  }
  dict values $cells
}

# Setup: every logic cell on a failing path to SL where the hold slack
# through it at the fast corner is above the guard
for {set pass 1} {$pass <= [setting SETUP_PASSES 6]} {incr pass} {
  set paths [ends_under max slow $setup_target]
  set count 0
  foreach cell [failing_cells $paths] {
    lassign $cell master pin
    if {[lindex [flavour $master] 1] eq "SL" || [through_slack $pin min fast] < $hold_guard} {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![is_flop $inst]} {
      incr count [swap $pin SL]
      continue
    }
    # A flop's own data pin keeps HOLD_TARGET at the fast corner and its
    # setup slack, or SETUP_TARGET if that is less, at the slow corner
    set data [get_pins -quiet [$inst getName]/D]
    set setup_before [expr {$data eq "" ? 1e9 : min([pin_slack $data max slow], $setup_target)}]
    if {![swap $pin SL]} {
      continue
    }
    if {$data ne "" && ([pin_slack $data min fast] < $hold_target || [pin_slack $data max slow] < $setup_before)} {
      replace_cell [get_cells -of_objects $pin] $master
      set ::swaps [lrange $::swaps 0 end-1]
      continue
    }
    incr count
  }
  state "Setup pass $pass, $count cells to SL on [llength $paths] endpoints"
  if {$count == 0} {
    break
  }
}

# Hold: logic cells on failing paths one flavour slower, put back where the
# setup slack through them at the slow corner falls under the guard
for {set pass 1} {$pass <= [setting HOLD_PASSES 3]} {incr pass} {
  set paths [ends_under min fast $hold_target]
  set count 0
  foreach cell [failing_cells $paths] {
    lassign $cell master pin
    if {[is_flop [[sta::sta_to_db_pin $pin] getInst]]} {
      continue
    }
    set slower [dict get {SL L L R R {}} [lindex [flavour $master] 1]]
    if {$slower eq "" || ![swap $pin $slower]} {
      continue
    }
    if {[through_slack $pin max slow] < $setup_guard} {
      replace_cell [get_cells -of_objects $pin] $master
      set ::swaps [lrange $::swaps 0 end-1]
      continue
    }
    incr count
  }
  state "Hold pass $pass, $count cells slower on [llength $paths] endpoints"
  if {$count == 0} {
    break
  }
}

# Cells by flavour, fill and tap cells aside
set flavours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^(FILL|DECAP|TAP)} [$master getName]]} {
    continue
  }
  set f [flavour [$master getName]]
  if {$f ne ""} {
    dict incr flavours [lindex $f 1]
  }
}
utl::info FLW 122 "Logic and sequential cells by flavour after the swaps: $flavours; [llength $swaps] swaps"
if {[info exists ::env(SWAPS)]} {
  set out [open $::env(SWAPS) w]
  foreach swap $swaps {
    puts $out [join $swap " "]
  }
  close $out
}
write_db $::env(OUTPUT)
