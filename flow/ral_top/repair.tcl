# Timing repair at the top

# Setup gets a bounded number of passes over every violating endpoint, then
# hold is repaired where setup allows. Top run 19 let hold repair break setup
# (-allow_setup_violations): it put chains of up to eight BUFx2 on the
# drivers of the loop's S0 sums, whose short bits missed hold into S1 while
# their carries were the stage's longest paths, and the stage ended at
# -185.4 ps instead of -91.3 ps. Three passes over every endpoint took 3.5
# minutes after the tree (top run 20b).
proc repair_timing_helper {args} {
  log_cmd repair_timing -setup -repair_tns 100 -max_passes $::env(RAL_SETUP_PASSES) \
    -skip_last_gasp -verbose
  log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
