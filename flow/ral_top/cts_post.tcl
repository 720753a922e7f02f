# After the tree: hclk leaves, SRAM clocks, band delays and chain order,
# then repair

# The delays are measured with the tree's propagated arrivals. The SDC is
# read again by the repair step, since its port budgets follow the delays.
set ::clock_tree_built 1
read_sdc $::env(RAL_SDC_FILE)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/clock_leaves.tcl
source [file dirname [info script]]/clock_balance.tcl
source [file dirname [info script]]/../scripts/scan_reorder.tcl

source [file dirname [info script]]/../scripts/cts_repair.tcl
