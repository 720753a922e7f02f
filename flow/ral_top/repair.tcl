# Timing repair at the top

# The top's setup misses are in its RTL, where repair only nibbles at them
# (three passes took 11 minutes for 74 ps after placement). Setup gets a
# few passes on the worst path, so that each stage ends in bounded time.
# Hold is repaired in full, also on endpoints that miss setup.
proc repair_timing_helper {args} {
  log_cmd repair_timing -setup -repair_tns 0 -max_passes $::env(RAL_SETUP_PASSES) \
    -skip_last_gasp -verbose
  log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -allow_setup_violations -verbose
}
