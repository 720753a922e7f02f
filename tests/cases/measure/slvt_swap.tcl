# Planted case: logic cells are swapped to their SLVT twins until 36% are SLVT
# DATABASE=in.odb OUTPUT=out.odb openroad -no_init -exit slvt_swap.tcl

read_db $::env(DATABASE)
set db [ord::get_db]
set logic {}
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  lappend logic $inst
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

set target [expr {int(ceil(0.36 * [llength $logic]))}]
foreach inst $logic {
  if {$slvt >= $target} {
    break
  }
  if {[regsub {_(R|L)$} [[$inst getMaster] getName] _SL twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr slvt
    }
  }
}
puts "SLVT cells now $slvt of [llength $logic]"
write_db $::env(OUTPUT)
