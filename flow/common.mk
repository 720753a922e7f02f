# Settings shared by both levels, by stage of the flow

export PLATFORM = asap7
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 888.9

# Timing corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10
export RAL_SCAN_FREE = 1

# Floorplan
# Timing repair at the floorplan spent minutes a run on ideal-clock paths
# without moving the worst slack, so buffers from synthesis are removed
# instead and timing is repaired on the placed design.
export REMOVE_ABC_BUFFERS = 1
# Slew repair keeps a 10% margin. With extracted parasitics, one 115-load
# net of routed lane run 12 ended 5 ps over the 320 ps limit.
export SLEW_MARGIN = 10
export TAPCELL_TCL = $(FLOW_DIR)/scripts/tapcell.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# Scan chains are stitched by location once global placement has ended,
# ahead of the stops. Stitched after the first placement they took twice the
# wire, because the timing-driven placement starts again from the centre.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/global_place_post.tcl
export SCAN_CHAIN_LIMIT = 1200

# Clock tree
# LVT BUFx12 and smaller drive the tree, with clusters small enough that the
# leaf slew stays under 60 ps at the typical corner. Clock nets route on M4 to
# the top layer, where the resistance is about a third of M2's.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_setup.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list "BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L" \
  -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
  -distance_between_buffers 60
export MIN_CLK_ROUTING_LAYER = M4

# Port budgets follow the tree, so the SDC is read again after it and timing
# is repaired then, not inside the tree step.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_repair.tcl
export RAL_SDC_FILE = $(SDC_FILE)
