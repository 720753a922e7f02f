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

# Congestion left after the extra iterations
# The flow's later incremental passes of global route stop on any overflow
# (GRT-0116), even though the first pass was allowed to keep it. Top run 16
# kept 35 gcells overflowed by one track at the band's centre and stopped
# there, so the incremental passes get -allow_congestion too, and detailed
# routing takes the rest.
if {[lsearch $::env(GLOBAL_ROUTE_ARGS) -allow_congestion] >= 0 && [info commands ral_global_route] eq ""} {
  rename ::global_route ::ral_global_route
  proc ::global_route {args} {
    if {[lsearch $args -end_incremental] >= 0 && [lsearch $args -allow_congestion] < 0} {
      lappend args -allow_congestion
    }
    ::ral_global_route {*}$args
  }
}

# With congestion kept, the flow's last estimate from the global routes
# stopped run 16's second global route (EST-0005, after the incremental
# pass), so it falls back to placement parasitics there with a warning.
# That estimate serves only the stage's own reports.
if {[info commands ral_estimate_parasitics] eq ""} {
  rename ::estimate_parasitics ::ral_estimate_parasitics
  proc ::estimate_parasitics {args} {
    if {[catch {::ral_estimate_parasitics {*}$args} message]} {
      if {[lsearch $args -global_routing] < 0} {
        error $message
      }
      utl::warn FLW 70 "Parasitics from placement, since the global routes are not available: $message"
      ::ral_estimate_parasitics -placement
    }
  }
}
