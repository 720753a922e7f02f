# Detailed route of the top's ECO, fill and supply connections
# DATABASE=eco_placed.odb NETS=eco_nets.txt FILLERS="..." OUTPUT=6_1_fill.odb [DRC_REPORT=...] [ROUTE_ITERATIONS=64]
#   [THREADS=4] openroad -no_init -exit eco_top_route.tcl

read_db $::env(DATABASE)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set block [ord::get_db_block]

set file [open $::env(NETS)]
set nets [split [string trim [read $file]] "\n"]
close $file
utl::info FLW 100 "[llength $nets] changed nets without wires."

# The router keeps the wires that are there and routes the nets that have
# none. It works through the whole die in its first iteration, however few
# nets changed.

set route_options {}
if {[info exists ::env(DRC_REPORT)]} {
  lappend route_options -output_drc $::env(DRC_REPORT)
}
set start [clock seconds]
detailed_route -verbose 1 -droute_end_iter [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 64}] \
  {*}$route_options
utl::info FLW 101 "Detailed route took [expr {([clock seconds] - $start) / 60.0}] minutes."

set open 0
foreach name $nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    utl::warn FLW 102 "$name has no wire after the route."
    incr open
  }
}
if {$open > 0} {
  utl::error FLW 103 "$open changed nets are not routed."
}

filler_placement $::env(FILLERS)
global_connect
write_db $::env(OUTPUT)
