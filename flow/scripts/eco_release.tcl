# Wires off the nets of pins that the ECO route could not reach (DRT-1231)
# DATABASE=eco_placed.odb PINS="inst/pin ..." NETS=eco_nets.txt openroad -no_init -exit eco_release.tcl
#
# The router stops on a pin without an access point even where the pin's
# net did not change. Such a net is routed again from its old guides once
# its wire is gone.

read_db $::env(DATABASE)
set block [ord::get_db_block]

set file [open $::env(NETS)]
set nets [split [string trim [read $file]] "\n"]
close $file

# Names keep the database's backslashes, so they are split, not read as a list
foreach name [split [string trim $::env(PINS)]] {
  if {$name eq ""} {
    continue
  }
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {\\ {}} $name]]
  }
  if {$iterm eq "NULL"} {
    utl::error FLW 110 "No pin $name."
  }
  set net [$iterm getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[lsearch -exact $nets [$net getName]] < 0} {
    lappend nets [$net getName]
  }
  utl::info FLW 111 "[$net getName] of $name released."
}

set file [open $::env(NETS) w]
puts $file [join $nets "\n"]
close $file
write_db $::env(DATABASE)
