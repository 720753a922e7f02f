# hrst_n to ahb_hreadyout and ahb_hresp in functional mode, at the slow
# corner, with the lane left a black box

# Slow corner, as the flow reads it
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}VT_SS_nldm_2*]] {
    read_liberty $lib
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x256.lib

read_verilog $::env(NETLIST)
link_design ral_top
read_sdc $::env(SDC)

# The release is hclk data: launched 800 ps after the edge and required at
# the port by the period less the 120 ps uncertainty and 2000 ps output
# delay, with ideal clocks before the tree.
set forced_ports {ahb_hreadyout ahb_hresp}
set release_input 800.0
set release_required 1880.0
set passed 0
set failed 0

proc verdict {problem text} {
  if {$problem eq ""} {
    puts "PASS $text"
    incr ::passed
  } else {
    puts "FAIL $text: $problem"
    incr ::failed
  }
}

# An empty result when the rise of hrst_n reaches the port with the intended
# required time
proc release_problem {port} {
  set ends [find_timing_paths -rise_from [get_ports hrst_n] -to [get_ports $port] \
    -path_delay max -unconstrained -group_path_count 1]
  if {![llength $ends]} {
    return "no timed path (false path, or no path in the netlist)"
  }
  set end [lindex $ends 0]
  if {[$end is_unconstrained]} {
    return "unconstrained"
  }
  if {[$end is_path_delay]} {
    return "bounded by a set_max_delay, not timed against hclk"
  }
  set clocks [list [get_property $end startpoint_clock] [get_property $end endpoint_clock]]
  foreach clock $clocks {
    if {$clock eq "" || [get_name $clock] ne "hclk"} {
      return "not launched and captured by hclk"
    }
  }
  set arrival [sta::time_sta_ui [$end data_arrival_time]]
  if {$arrival < $::release_input} {
    return [format "arrival %.1f ps leaves out the %.1f ps input budget" $arrival $::release_input]
  }
  set required [sta::time_sta_ui [$end data_required_time]]
  if {abs($required - $::release_required) > 0.5} {
    return [format "required time %.1f ps, not %.1f ps" $required $::release_required]
  }
  return ""
}

# An empty result when no check times the fall of hrst_n at the port
proc assertion_problem {port} {
  set ends [find_timing_paths -fall_from [get_ports hrst_n] -to [get_ports $port] \
    -path_delay min_max -unconstrained -group_path_count 4]
  set timed 0
  foreach end $ends {
    if {![$end is_unconstrained]} {
      incr timed
    }
  }
  if {$timed} {
    return "$timed timed paths"
  }
  return ""
}

# Release and assertion
report_checks -rise_from [get_ports hrst_n] -to [get_ports $forced_ports] \
  -path_delay max -group_path_count 2 -format full_clock_expanded
foreach port $forced_ports {
  verdict [release_problem $port] "rise of hrst_n to $port is hclk data required at $release_required ps"
  verdict [assertion_problem $port] "fall of hrst_n to $port is not timed"
}

# Bad case: the release under a false path on both edges must be caught
set_false_path -from [get_ports hrst_n] -to [get_ports $forced_ports]
foreach port $forced_ports {
  set problem [release_problem $port]
  verdict [expr {$problem eq "" ? "not caught" : ""}] "bad case, false path on both edges to $port is caught ($problem)"
}

puts "constraints: $passed passed, $failed failed"
exit [expr {$failed > 0}]
