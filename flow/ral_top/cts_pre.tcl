# Clock tree setup at the top

source [file dirname [info script]]/../scripts/cts_setup.tcl
source [file dirname [info script]]/repair.tcl
source [file dirname [info script]]/clock_trunk.tcl
