# Planted case: unconnected buffers add one point of the core to the cell area
# DATABASE=in.odb OUTPUT=out.odb openroad -no_init -exit utilization_extra.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight]}]
set count [expr {int(0.01 * [$core dx] * [$core dy] / $buffer_area)}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $buffer planted_buffer_$index
}
puts "added $count buffers"
write_db $::env(OUTPUT)
