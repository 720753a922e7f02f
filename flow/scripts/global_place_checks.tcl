# Stops at global placement

set block [ord::get_db_block]
set failures {}

# Port buffers from this stage join the supply nets like every other cell
global_connect

# Names in the SDC that match nothing, as the floorplan read it
set log [open $::env(LOG_DIR)/2_1_floorplan.log]
foreach line [split [read $log] "\n"] {
  if {[regexp {^\[WARNING STA-\d+\] (port|pin|net|instance|cell|clock|lib cell|library) '.*' not found} $line]} {
    lappend failures "SDC: [string trim $line]"
  }
}
close $log

# Endpoints without a constraint
# OpenSTA counts an endpoint that only a path delay bound reaches (a lane's
# rrst_n, from its port under set_max_delay) as unconstrained. Such an
# endpoint has a finite slack, so it passes, and is counted in the log.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock
set report [utl::redirectStringEnd]
set kind ""
set bounded 0
set unconstrained 0
foreach line [split $report "\n"] {
  if {[regexp {^Warning: There (?:is|are) \d+ (unconstrained endpoint|unclocked register)} $line -> kind]} {
    continue
  }
  if {![regexp {^\s+(\S+)$} $line -> name] || $kind eq ""} {
    set kind ""
    continue
  }
  if {$kind eq "unconstrained endpoint"} {
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports -quiet $name]
    }
    if {$object ne "" && [string is double -strict [get_property $object slack_max]]} {
      incr bounded
      continue
    }
  }
  if {[incr unconstrained] <= 20} {
    lappend failures "timing: $kind $name"
  }
}
if {$unconstrained > 20} {
  lappend failures "timing: [expr {$unconstrained - 20}] more endpoints without a constraint"
}
utl::info FLW 12 "$bounded endpoints are bounded by a path delay alone."

# Macros inside the core, on the manufacturing grid and apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    lappend failures "macro $name is not fixed in place"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}

# Every supply pin on a supply net of its kind
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    lappend failures "grid [$net getName]: $message"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAILED $failure"
  }
  utl::error FLW 10 "[llength $failures] problems at global placement ($open_supplies supply pins open)."
}
utl::info FLW 11 "Constraints, macros and supplies are clean at global placement."
