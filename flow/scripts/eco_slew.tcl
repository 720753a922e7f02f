# Slew ECO on a routed level: upsize the buffers that drive nets over the
# slew target at the slow corner, legalize, and reroute only the touched nets
# DATABASE=6_1_fill.odb SPEF=6_final.spef SDC=6_final.sdc OUTPUT=6_1_fill.odb
#   [SLEW_TARGET=300] [THREADS=4] openroad -no_init -exit eco_slew.tcl
#
# The kit's Liberty allows 320 ps. Sign-off extracts its own parasitics, and
# on routed lane run 12 it read one 115-load net 5 ps over, where the flow's
# estimate had passed it, so the ECO aims under 300 ps.

foreach name {DATABASE SPEF SDC OUTPUT} {
  if {![info exists ::env($name)]} {
    utl::error FLW 50 "$name is not set."
  }
}
set target [expr {[info exists ::env(SLEW_TARGET)] ? $::env(SLEW_TARGET) : 300}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Slow corner, the flow's releases of the Liberty
foreach library [glob /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2\[12\]*.lib*] {
  read_liberty $library
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source /opt/orfs/flow/platforms/asap7/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Drivers of the nets over the target
set_max_transition $target [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set drivers {}
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
}
utl::info FLW 51 "[dict size $drivers] drivers of nets over $target ps."
if {[dict size $drivers] == 0} {
  write_db $::env(OUTPUT)
  exit
}

# Two sizes up within the buffer family of the same threshold
set ladder {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f BUFx24}
set resized {}
foreach name [dict keys $drivers] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
    utl::error FLW 52 "$name ($master) drives a net over $target ps and is no buffer."
  }
  set index [lsearch -exact $ladder $size]
  set bigger [lindex $ladder [expr {min($index + 2, [llength $ladder] - 1)}]]
  set new_master [$db findMaster ${bigger}_ASAP7_75t_$flavour]
  if {$new_master eq "NULL"} {
    utl::error FLW 53 "No master ${bigger}_ASAP7_75t_$flavour."
  }
  utl::info FLW 54 "$name $master -> [$new_master getName]"
  lappend resized $inst $new_master
}

# Edit between the incremental global routes
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fillers [[$inst getMaster] getName] 1
  }
}
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -start_incremental
foreach {inst master} $resized {
  $inst swapMaster $master
}
detailed_placement

# Nets of the resized and the moved cells lose their wires
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set moved [expr {![dict exists $before $name] || [dict get $before $name] ne [$inst getLocation]}]
  if {!$moved && [lsearch -exact $resized $inst] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 55 "[dict size $touched] nets rerouted."
global_route -end_incremental
detailed_route -verbose 1 -droute_end_iter 64

filler_placement [dict keys $fillers]
global_connect
write_db $::env(OUTPUT)
