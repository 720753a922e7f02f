# Bad chain: one flop in the middle of lane chain 3 takes its SI from its own D net again
# DATABASE=placed.odb OUTPUT=bad.odb openroad -exit break_link.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Walk back from scan_out[3] through buffers and scan flops
proc driver_of {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match SDFH* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

set flop [driver_of [[$block findBTerm {scan_out[3]}] getNet]]
for {set step 0} {$step < 400} {incr step} {
  set flop [driver_of [[$flop findITerm SI] getNet]]
}

set scan_data [$flop findITerm SI]
$scan_data disconnect
$scan_data connect [[$flop findITerm D] getNet]
puts "broke the chain at [$flop getName]"
file mkdir [file dirname $::env(OUTPUT)]
write_db $::env(OUTPUT)
