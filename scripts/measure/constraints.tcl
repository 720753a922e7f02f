# The SDC of a measurement and its clocks, shared by timing_setup.tcl and
# flat_setup.tcl; sourced at the top level with measure, sdc and clocks set.
# The flow's RAL_SCAN_FREE is cleared, so that scan_en and test_mode are
# held as in sign-off.
unset -nocomplain ::env(RAL_SCAN_FREE)
set ::clock_tree_built [expr {$clocks eq "propagated"}]

# Port budgets of the flat design
# The SDC counts its port delays from the register nearest the mean clock
# arrival (at_mean_arrival of sign-off's sdc.tcl). Sign-off reads the top
# with its lanes as macros, so that mean is over the top's own registers;
# flat, the lanes' 39,888 registers would join it. On the final top
# database they sat about 100 ps before the top's, and the dfe_in ports'
# minimum input delays then counted from a register 60 ps earlier than in
# sign-off (flat shift hold -43.3 ps from dfe_in[234], where sign-off
# passed). With flat_instances set (flat_setup.tcl), the registers inside
# those instances are left out of the mean, in a copy of the SDC whose
# only change is that, after its line that sources sdc.tcl.
if {[info exists flat_instances] && [llength $flat_instances] > 0} {
  set file [open $sdc]
  set text [read $file]
  close $file
  set override [string map [list @INSTANCES@ [list $flat_instances]] {
rename ::clock_arrival::latencies ::clock_arrival::latencies_flat
proc ::clock_arrival::latencies {{skip {}}} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies_flat $skip] {
    dict for {pin corners} $pins {
      set name [sta::get_full_name $pin]
      set inside 0
      foreach instance @INSTANCES@ {
        if {[string first $instance/ $name] == 0} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        dict set found $clock $pin $corners
      }
    }
  }
  return $found
}
}]
  if {[regsub -line {^\s*source\s+\S*/sdc\.tcl\s*$} $text "&\n$override" text] != 1} {
    measure_fail "$sdc has no single line that sources sdc.tcl"
  }
  set file [file tempfile sdc_flat /tmp/[file tail [file rootname $sdc]].flat.sdc]
  puts $file $text
  close $file
  puts "NOTE $measure: port budgets count from the mean clock arrival of the registers outside [llength $flat_instances] instances ($sdc_flat)"
  set sdc $sdc_flat
}
read_sdc $sdc
if {[info exists sdc_flat]} {
  file delete $sdc_flat
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
} else {
  puts "NOTE $measure: ideal clocks, for development before the clock tree"
}
