# Delay and bit-to-bit skew of the lane's Gray pointer buses, slow corner
# LEVEL=ral_lane DATABASE=ral_lane.odb CORNER=slow SPEF=ral_lane.spef openroad -no_init -exit scripts/measure/gray.tcl

set measure gray
source [file dirname [info script]]/timing_setup.tcl

# Each bus ends on the first stages of one ral_sync, found by name
set buses {}
foreach cell [get_cells -hierarchical *gray_sync*stage1*] {
  set name [get_full_name $cell]
  if {![regexp {^(.*gray_sync)[./]stage1} $name -> bus]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      dict lappend buses $bus $pin
    }
  }
}
if {[dict size $buses] == 0} {
  measure_fail "no Gray pointer synchronizers found"
}

# Every flop here takes the rising edge of a clock whose edge is at 0, so
# the pin's latest rising arrival is its clock latency.
proc clock_arrival {pin} {
  if {$::clocks eq "ideal"} {
    return 0.0
  }
  return [get_property $pin arrival_max_rise]
}

# Path arrivals include the launch clock's latency. Delay is counted from
# the launch clock pin, as the SDC's set_max_delay -ignore_clock_latency
# bounds it, and is printed only, because sign-off's slack check already
# holds every crossing to that bound. Skew compares the bits as the
# synchronizer samples them, each arrival less its capture clock's latency.
set failures 0
dict for {bus pins} $buses {
  set delays {}
  set arrivals {}
  foreach pin $pins {
    set end [find_timing_paths -to $pin -path_delay max]
    if {[llength $end] != 1} {
      measure_fail "no path to [get_full_name $pin]"
    }
    set points [get_property $end points]
    set start [get_property [lindex $points 0] pin]
    set launch_clock [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"]
    set capture_clock [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
    set end_arrival [get_property [lindex $points end] arrival]
    set delay [expr {$end_arrival - [clock_arrival $launch_clock]}]
    set arrival [expr {$end_arrival - [clock_arrival $capture_clock]}]
    lappend delays $delay
    lappend arrivals $arrival
    puts [format "FIGURE gray bit %s from %s delay_ps %.1f sampled_ps %.1f" \
      [get_full_name $pin] [get_full_name $start] $delay $arrival]
  }
  set delay [tcl::mathfunc::max {*}$delays]
  set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  puts [format "FIGURE gray bus %s bits %d delay_ps %.1f skew_ps %.1f" $bus [llength $pins] $delay $skew]
  if {$skew > 200.0} {
    puts "MISS gray $bus skew [format %.1f $skew] ps over 200 ps"
    incr failures
  }
}

if {$failures} {
  measure_fail "$failures bounds missed"
}
puts "MEASURE gray PASS"
