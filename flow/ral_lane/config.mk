# Lane partition, hardened once and placed eight times

export DESIGN_NAME = ral_lane
export DESIGN_NICKNAME = ral_lane
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export SDC_FILE = $(FLOW_DIR)/sdc/ral_lane.func.sdc

# Outline at 58% utilization of the lane at global placement, where the
# check holds it. At N = 16, with the transform's pad cycles gone, global
# placement holds 6,113 um2 of cells, which needs 10,540 um2 of core. The die
# is on the site and M5 grids (0.432 um) and the row grid (0.27 um), with one
# row and four sites of inset: 91.584 x 115.02 um of core. With eight lanes,
# the 8 um south strip, the 60 um band and 2 um insets the top is about
# 740.4 x 188.2 um (3.9:1).
export DIE_AREA = 0 0 92.016 115.56
export CORE_AREA = 0.216 0.27 91.8 115.29
export PDN_TCL = $(FLOW_DIR)/ral_lane/pdn.tcl

# Pins on M5, SerDes on the south edge and the rest on the north edge
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/ral_lane/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY = 0.66

# Scan chains 0 to 2 on rclk and 3 to 7 on core_clk, as in the SDC
export SCAN_CHAINS = rclk 3 core_clk 5

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
