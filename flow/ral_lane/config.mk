# Lane partition, hardened once and placed eight times

export DESIGN_NAME = ral_lane
export DESIGN_NICKNAME = ral_lane
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export SDC_FILE = $(FLOW_DIR)/sdc/ral_lane.func.sdc

# Outline at 58% utilization of the lane at global placement, where the
# check holds it. At N = 16 the scan netlist has 6,141 um2 of cells, and
# port buffers and the placer's timing repair bring that to 6,615 um2,
# which needs 11,405 um2 of core. The die is on the site and M5 grids
# (0.432 um) and the row grid (0.27 um), with one row and four sites of
# inset. Its height gives the top an outline of 4:1 with eight lanes, the
# 8 um south strip, the 60 um band and 2 um insets (771.2 x 192.4 um).
export DIE_AREA = 0 0 95.904 120.42
export CORE_AREA = 0.216 0.27 95.688 120.15
export PDN_TCL = $(FLOW_DIR)/ral_lane/pdn.tcl

# Pins on M5, SerDes on the south edge and the rest on the north edge
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/ral_lane/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY = 0.66

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
