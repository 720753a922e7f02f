# SLVT share of a level's standard cells
# DATABASE=level.odb openroad -no_init -exit scripts/measure/slvt.tcl

set database $::env(DATABASE)
if {![file exists $database]} {
  puts "MEASURE slvt FAIL: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# Taps, fill and decap carry no logic and stay out of the count. Macros
# (lanes, SRAMs) are counted at their own level or not at all.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
      || [string match ENDCAP* [$master getType]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

if {$cells == 0} {
  puts "MEASURE slvt FAIL: no standard cells in $database"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
puts "FIGURE slvt design [$block getName]"
puts "FIGURE slvt cells $cells"
puts "FIGURE slvt slvt_cells $slvt"
puts [format "FIGURE slvt share_pct %.2f" $share]
puts "FIGURE slvt limit_pct 35"
if {$share > 35.0} {
  puts "MISS slvt share [format %.2f $share]% over 35%"
  puts "MEASURE slvt FAIL: 1 bound missed"
  exit 1
}
puts "MEASURE slvt PASS"
