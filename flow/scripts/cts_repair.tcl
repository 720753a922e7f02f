# Timing repair after the clock tree

# Port budgets count from the mean clock arrival at the registers, which
# exists only now. The constraints are read again with the tree built.
set ::clock_tree_built 1
read_sdc $::env(RAL_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
