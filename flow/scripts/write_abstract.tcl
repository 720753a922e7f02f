# Views of a level: LEF and one Liberty view a corner
# DATABASE=level.odb [SPEF=level.spef] [LEVEL=ral_lane] [MACRO_VIEWS=folder] OUTPUT=folder CORNER=slow
#   openroad -exit write_abstract.tcl

# One corner a session, because with several corners loaded the fast view
# gets the slow corner's clock-to-output.
set database $::env(DATABASE)
set output $::env(OUTPUT)
set corner $::env(CORNER)
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "ral_lane"}]
set flavour [dict get {slow SS typical TT fast FF} $corner]

# The flow's releases of the kit's Liberty (a later SIMPLE_RVT_FF is left out)
set libraries [glob /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_${flavour}_nldm_2\[12\]*.lib*]
foreach library $libraries {
  read_liberty $library
}

# The top's SRAMs and lane views
if {$level eq "ral_top"} {
  read_liberty /opt/orfs/flow/platforms/asap7/lib/NLDM/fakeram_256x64.lib
  read_liberty /opt/orfs/flow/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
  read_liberty $::env(MACRO_VIEWS)/ral_lane_$corner.lib
}
read_db $database
source /opt/orfs/flow/platforms/asap7/setRC.tcl
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]

# Parasitics ahead of the SDC, whose port budgets count from the clock
# arrivals
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Constraints without driving cells
# write_timing_model adds the clock port's driver to every arc, so the SDC
# is read without set_driving_cell. The top's own drivers then count once.
set tree [regexp {/[456]_[^/]*\.odb$} $database]
file mkdir $output
set source [open [file dirname [info script]]/../sdc/$level.func.sdc]
set text [read $source]
close $source
regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
set sdc $output/${level}_$corner.sdc
set copy [open $sdc w]
puts $copy $text
close $copy
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {$tree} {
  set_propagated_clock [all_clocks]
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $output/$level.lef
}

# Lane clock insertion for the top's tree
# The top balances its own registers to the lanes' registers, so it needs
# the lane's core_clk insertion from its pin, with the SDC's derates as the
# top's tree stage reads its own arrivals. The arrival just inside the pin
# is taken off the mean register arrival.
if {$level eq "ral_lane" && $corner eq "slow"} {
  file delete $output/${level}_clock.txt
}
if {$level eq "ral_lane" && $corner eq "slow" && $tree} {
  set origin [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects [get_nets core_clk]] {
    get_property $pin arrival_max_rise
  }]]
  set arrivals [lmap pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    expr {[get_property $pin arrival_max_rise] - $origin}
  }]
  if {[llength $arrivals] == 0} {
    utl::error FLW 154 "No core_clk register in the lane."
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set file [open $output/${level}_clock.txt w]
  puts $file [format "core_clk_mean_insertion_ps %.1f" $mean]
  puts $file [format "core_clk_earliest_ps %.1f" [tcl::mathfunc::min {*}$arrivals]]
  puts $file [format "core_clk_latest_ps %.1f" [tcl::mathfunc::max {*}$arrivals]]
  close $file
  utl::info FLW 155 [format "Lane core_clk insertion from its pin %.1f ps on the mean of %d registers." $mean [llength $arrivals]]
}
write_timing_model -library_name ${level}_$corner $output/${level}_$corner.lib

# Tied outputs
# An output driven by a tie cell (the scan outputs until the chains are
# stitched) gets no arc from write_timing_model, so the top would see an
# output without a path. Its constant is written into the view instead.
set constants {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^TIE(LO|HI)} [[[$iterm getInst] getMaster] getName] -> tie]} {
      dict set constants [$bterm getName] [expr {$tie eq "HI" ? 1 : 0}]
    }
  }
}
set view $output/${level}_$corner.lib
set file [open $view]
set text [read $file]
close $file

# Transition limit of the cells behind the pins
# write_timing_model gives the pins no max_transition, so the slew that the
# parent drives into an input would be checked by nobody. Each pin takes the
# kit's tightest default limit of this corner (the typical SIMPLE files
# state 4000 ps where the others state 320 ps). OpenSTA does not apply a
# library's default_max_transition to a macro's pins, so the limit goes on
# each pin.
set kit_limit ""
foreach library $libraries {
  set file [open $library rb]
  if {[string match *.gz $library]} {
    zlib push gunzip $file
  }
  set header [read $file 20000]
  close $file
  if {[regexp {default_max_transition\s*:\s*([0-9.]+)} $header -> limit]
      && ($kit_limit eq "" || $limit < $kit_limit)} {
    set kit_limit $limit
  }
}
if {$kit_limit eq ""} {
  utl::error FLW 33 "No default_max_transition in the kit's $flavour Liberty."
}
set pins [regsub -all {direction : (input|output);} $text "&\n      max_transition : $kit_limit;" text]
if {$pins == 0} {
  utl::error FLW 34 "$view has no input or output pin."
}
dict for {pin value} $constants {
  set start [string first "pin(\"$pin\")" $text]
  set end [string first "direction : output;" $text $start]
  if {$start < 0 || $end < 0} {
    utl::error FLW 31 "Output $pin is missing from $view."
  }
  set end [expr {$end + [string length "direction : output;"] - 1}]
  set text [string replace $text $end $end ";\n      function : \"$value\";"]
}
set file [open $view w]
puts -nonewline $file $text
close $file
utl::info FLW 32 "[dict size $constants] tied outputs written as constants."
utl::info FLW 30 "$level $corner view from [file tail $database], clocks [expr {$tree ? {propagated} : {ideal}}],\
  parasitics [expr {$spef ne {} ? {extracted} : {estimated}}]."
