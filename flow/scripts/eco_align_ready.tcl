# Functional ECO on the routed top: the alignment buffer's start flags held
# low in the cycle in which a W0 capture or a new BULK_DELAY arrives
# (top_align_buf, "Registered window bounds"; the RTL change that the unit
# bench tests/unit/top/tb_align_bulk.sv called for). Two cells: an
# inverter and an AND2.
# DATABASE=6_final.odb OUTPUT=eco_placed.odb NETS=eco_nets.txt [ECO_WORK=...]
#   openroad -no_init -exit eco_align_ready.tcl
#
# In the top synthesized from the earlier RTL, each flag's next state is
# AND3(not reset, not bounds_stale, lead >= 0), and bounds_stale's is
# not reset and (capture_w0 or a changed BULK_DELAY). The new next state is
# the old one and not bounds_stale's next state: the reset term appears in
# both, so
#   ready_next = AND3(not reset, not bounds_stale AND NOT stale_next, lead >= 0)
# The AND3's input from bounds_stale's QN moves to a new net, an AND2 of
# that QN and an inverter on bounds_stale's D net. The lead input, which
# carries the flags' critical path (7.7 ps of setup at the slow corner for
# window_ready_lane on the final database), is left alone. The step stops
# unless it finds that structure, so it is not applied twice, nor to a top
# synthesized from the present RTL, which has the change already.

foreach name {DATABASE OUTPUT NETS} {
  if {![info exists ::env($name)]} {
    utl::error FLW 110 "$name is not set."
  }
}
read_db $::env(DATABASE)
set db [ord::get_db]
set block [ord::get_db_block]
set work [expr {[info exists ::env(ECO_WORK)] ? $::env(ECO_WORK) : [file dirname $::env(OUTPUT)]}]
set prefix u_datapath.u_align_buf

proc find_flop {name} {
  set inst [$::block findInst "$::prefix.${name}\$_SDFF_PP0_"]
  if {$inst eq "NULL"} {
    utl::error FLW 111 "Flop $::prefix.$name not found."
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 112 "[$inst getName]/$pin has no net."
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 113 "[$net getName] has no driver."
}

set stale [find_flop bounds_stale]
set stale_next [pin_net $stale D]
set stale_qn [pin_net $stale QN]

# The earlier structure, checked for each flag
set flags {}
foreach name {window_ready_lane window_ready_free} {
  set flop [find_flop $name]
  set next [pin_net $flop D]
  set gate [driver $next]
  set master [[$gate getMaster] getName]
  set inputs {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  if {![string match AND3x* $master] || [lsearch -exact $inputs [$stale_qn getName]] < 0
      || [lsearch -exact $inputs [$stale_next getName]] >= 0} {
    utl::error FLW 114 "$name: next state from [$gate getName] ($master, inputs $inputs) is not the earlier AND3 with bounds_stale's QN; nothing changed."
  }
  utl::info FLW 115 "$name: D from [$gate getName] ($master), inputs $inputs."
  lappend flags $name $flop $next
}

proc place_near {inst target} {
  set box [$target getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# Fillers out, so that the new cells find room beside the flags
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
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

set changed [dict create [$stale_next getName] 1 [$stale_qn getName] 1]
set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] eco_align_bounds_change_n]
set change_n [odb::dbNet_create $block eco_align_bounds_change_n_net]
[$inverter findITerm A] connect $stale_next
[$inverter findITerm Y] connect $change_n
place_near $inverter $stale
dict set changed [$change_n getName] 1

set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] eco_align_bounds_quiet]
set quiet [odb::dbNet_create $block eco_align_bounds_quiet_net]
[$gate findITerm A] connect $stale_qn
[$gate findITerm B] connect $change_n
[$gate findITerm Y] connect $quiet
place_near $gate $stale
dict set changed [$quiet getName] 1

foreach {name flop next} $flags {
  set and3 [driver $next]
  foreach iterm [$and3 getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq [$stale_qn getName]} {
      $iterm disconnect
      $iterm connect $quiet
      utl::info FLW 116 "$name: [$and3 getName]/[[$iterm getMTerm] getName] now from [$quiet getName] (bounds_stale's QN and not its next state)."
    }
  }
}
global_connect

# Old cells stay, the three new ones are legalised
foreach inst [$block getInsts] {
  if {![string match eco_align_* [$inst getName]] && [$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name placement} $status {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $placement
  }
}
foreach name {eco_align_bounds_change_n eco_align_bounds_quiet} {
  set inst [$block findInst $name]
  utl::info FLW 117 "$name at [expr {[lindex [$inst getLocation] 0] / 1000.0}] [expr {[lindex [$inst getLocation] 1] / 1000.0}] um."
}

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
