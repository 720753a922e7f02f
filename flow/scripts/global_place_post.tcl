# After global placement: scan chains, then the stops

source [file dirname [info script]]/scan_stitch.tcl
source [file dirname [info script]]/global_place_checks.tcl
