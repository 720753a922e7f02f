# Standard-cell utilization of the lane core
# DATABASE=ral_lane.odb openroad -no_init -exit scripts/measure/utilization.tcl

set database $::env(DATABASE)
if {![file exists $database]} {
  puts "MEASURE utilization FAIL: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Logic cells only: taps, fill and decap are left out, so the measure does
# not move when the flow fills the rows.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
      || [string match ENDCAP* [$master getType]]} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# The plan gives 58% to whole percent, so 57.5% to 58.5% meets it.
set utilization [expr {100.0 * $cell_area / $core_area}]
puts "FIGURE utilization design [$block getName]"
puts [format "FIGURE utilization cell_area_um2 %.1f" $cell_area]
puts [format "FIGURE utilization core_area_um2 %.1f" $core_area]
puts [format "FIGURE utilization utilization_pct %.2f" $utilization]
puts "FIGURE utilization lower_pct 57.5"
puts "FIGURE utilization upper_pct 58.5"
if {$utilization < 57.5 || $utilization >= 58.5} {
  puts "MISS utilization [format %.2f $utilization]% outside 57.5% to 58.5%"
  puts "MEASURE utilization FAIL: 1 bound missed"
  exit 1
}
puts "MEASURE utilization PASS"
