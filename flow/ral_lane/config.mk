# Lane partition, hardened once and placed eight times

export DESIGN_NAME = ral_lane
export DESIGN_NICKNAME = ral_lane
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export SDC_FILE = $(FLOW_DIR)/sdc/ral_lane.func.sdc

# Outline at 58% utilization of the routed lane. Global placement at N = 16
# holds about 6,130 um2 of cells. The clock tree, the hold buffers of the
# stitched scan chains (about 4,000) and repair took the lane to 6,705 um2
# at global route (run 10), which needs 11,561 um2 of core. The die is on the
# site and M5 grids (0.432 um) across and on the row grid (0.27 um) up, with
# one row and four sites of inset: 91.584 x 126.36 um of core (468 rows).
# With eight lanes, the 8.1 um south strip, the 60.21 um band and 2.16 um
# insets the top is about 740.4 x 199.5 um (3.7:1).
export DIE_AREA = 0 0 92.016 126.9
export CORE_AREA = 0.216 0.27 91.8 126.63

# The check at global placement holds the lane to the share of this core
# that its cells take there: 6,130 of 11,572 um2
export RAL_PLACED_UTILIZATION = 53.0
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
