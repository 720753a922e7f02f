# Global route setup at the top

source [file dirname [info script]]/repair.tcl

# The lane buses, the DFE bus and the accumulator traffic all cross the
# band's centre east to west, and with the platform's 0.25 on every layer
# global route still overflowed there after ten extra iterations. The
# horizontal layers above the pins keep more of their tracks. M2 keeps the
# platform's margin for pin access.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.25

# Clock nets without their non-default rule
# The tree builder gives the trees' upper nets double spacing. With
# overflow left, global route took the rule off one such net at a time and
# repeated all its extra iterations each time, twelve minutes a net. The
# rule is taken off every net here instead.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
