# Bad floorplan: the lane's rx_valid pin moved from the south edge to the north edge
# DATABASE=placed.odb OUTPUT=bad.odb openroad -exit move_pins.tcl

set input $::env(DATABASE)
set output $::env(OUTPUT)
read_db $input
set block [ord::get_db_block]
set die [$block getDieArea]
set pin [lindex [[$block findBTerm rx_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set left [$box xMin]
set right [$box xMax]
set height [$box getDY]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $left [expr {[$die yMax] - $height}] $right [$die yMax]
file mkdir [file dirname $output]
write_db $output
