# Scan flop swap

# Each DFFHQN flop becomes the SDFH of the same drive and threshold, under
# the same name. odb's swapMaster refuses masters with more pins, so the
# flop is replaced and its nets joined to the new one. SE joins scan_en and
# SI stays on the flop's own D net until the chains are stitched after
# placement. Synchronizer stages keep their plain flops because no chain
# may end on one.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0

foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive threshold]} {
    continue
  }
  if {[regexp {_sync\.(stage1|q)(\\?\[|\$)} [$inst getName]]} {
    incr kept
    continue
  }

  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [$db findMaster "SDFHx${drive}_ASAP7_75t_$threshold"] $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets D]
  incr swapped
}

utl::info FLW 2 "Swapped $swapped flops to scan flops, kept $kept synchronizer flops."
