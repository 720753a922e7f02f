# Top level, with eight lane instances, four SRAMs and the band logic

export DESIGN_NAME = ral_top
export DESIGN_NICKNAME = ral_top
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export SDC_FILE = $(FLOW_DIR)/sdc/ral_top.func.sdc

# ABC maps against 600 ps, not the 888.9 ps period. Given the bare period it
# leaves no room for the flops, derate, uncertainty and the band's long wires,
# and builds ripple adders that miss by 150 to 250 ps once placed. A trial
# synthesis at 600 ps took the netlist's worst slack from -158 to -59 ps for
# 1.1% more cells.
export ABC_CLOCK_PERIOD_IN_PS = 600

# Macros, the kit's SRAMs and the lane's abstract
PLATFORM_VIEWS = /opt/orfs/flow/platforms/asap7
LANE_VIEWS ?= $(FLOW_DIR)/../build/ral_lane/abstract
export SYNTH_BLACKBOXES = ral_lane
# Memories of the RTL become flops named by word and bit before synthesis
# (flow/synth/memories.tcl)
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth/memories.tcl
export ADDITIONAL_LEFS = $(PLATFORM_VIEWS)/lef/fakeram_256x64.lef \
  $(PLATFORM_VIEWS)/lef/fakeram7_64x256.lef \
  $(LANE_VIEWS)/ral_lane.lef
SRAM_LIBS = $(PLATFORM_VIEWS)/lib/NLDM/fakeram_256x64.lib \
  $(PLATFORM_VIEWS)/lib/NLDM/fakeram7_64x256.lib
# Synthesis leaves the lane a black box, so only the timing corners read
# its views and a new lane abstract does not start the top's synthesis again.
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_VIEWS)/ral_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_VIEWS)/ral_lane_fast.lib

# Outline from the lane's, with eight lanes abutted in a row above an 8.1 um
# south strip, an 83.7 um band above them, and 2.16 um insets, all on the
# row and M5 grids. The band is 310 rows, so that 35 um of rows stay free
# below the accumulator SRAMs and their 2 um halo. With 12 um, global route
# overflowed under the east accumulator SRAM, where the east lanes' buses
# and the DFE bus pass it on M2, M4 and M6. With 24 um (a 72.9 um band),
# the accumulator and loop rework of top run 16 overflowed by one track in
# a column at the band's centre, where only those rows carry M2 and M4 past
# the accumulator SRAMs.
LANE_OUTLINE := $(shell sed -n 's/^export DIE_AREA = //p' $(FLOW_DIR)/ral_lane/config.mk)
LANE_WIDTH := $(word 3,$(LANE_OUTLINE))
LANE_HEIGHT := $(word 4,$(LANE_OUTLINE))
DIE_WIDTH := $(shell python3 -c 'print(round(2 * 2.16 + 8 * $(LANE_WIDTH), 3))')
DIE_HEIGHT := $(shell python3 -c 'print(round(2 * 2.16 + 8.1 + $(LANE_HEIGHT) + 83.7, 3))')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 2.16 2.16 $(shell python3 -c 'print(round($(DIE_WIDTH) - 2.16, 3), round($(DIE_HEIGHT) - 2.16, 3))')
export RAL_SOUTH_STRIP = 8.1

# Floorplan
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/ral_top/macro_place.tcl
export PDN_TCL = $(FLOW_DIR)/ral_top/pdn.tcl

# Pins by edge, with the streams and the DFE bus on M4 and M6
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/ral_top/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5

# Electrical repair margins
# In top run 15 sign-off read 196 pins over the 320 ps slew limit at SS
# (436 ps worst, on long band wires and their placement buffers) after the
# flow's repair at a 10% margin, and the worst output load stood at 22.97 of
# 23.04 fF. The top repairs slew to 30% below the limit and load to 10%.
export SLEW_MARGIN = 30
export CAP_MARGIN = 10

# Placement
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/ral_top/global_place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/ral_top/global_place_post.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/ral_top/resize_pre.tcl

# The top's own scan ports are placed above their chains' ends once the
# chains are stitched (top run 17; in run 16 the pin placer had put them in
# the north corners, 700 um from most chains).
export RAL_SCAN_PINS_NORTH = 1

# Scan chain 0 on hclk and 1 to 14 on core_clk, as in the SDC. The RTL of
# the accumulator rework has 15,611 core_clk flops, 1,201 a chain on 13.
export SCAN_CHAINS = hclk 1 core_clk 14

# Clock tree
# Our own trunk to the lanes and two band branches, balanced to the lanes'
# registers after the tree. The band aims at the lanes' mean register
# arrival, which the lane's views state from its routed database
# (ral_lane_clock.txt, written with the slow view).
export PRE_CTS_TCL = $(FLOW_DIR)/ral_top/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/ral_top/cts_post.tcl
export LANE_VIEWS
export RAL_SETUP_PASSES = 3

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/ral_top/global_route_pre.tcl
# The overflow left over the east accumulator SRAM needs a floorplan change.
# Until then global route keeps its result after the stock 30 extra
# iterations, so that the rest of the flow runs, and the overflow is judged
# from its log before detailed routing.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
# No repair after global route. In top run 20 the global routes, with 20
# gcells left over by one track under the east accumulator SRAM, gave
# estimates far from the tree stage's: setup -300 ps against -48 ps, and
# hold -207 ps on scan links inside the loop's S0 gated tree, whose
# registers the tree had balanced. repair_design took 39 minutes, setup
# repair 16, and hold repair had done 160 of 2,340 endpoints in 12 minutes
# when it was stopped. Slew and load are repaired at placement (30% and 10%
# margins, with the lane pins' limits from the lane's views) and hold after
# the tree; what sign-off still finds is left to the ECO on the routed
# database.
export SKIP_INCREMENTAL_REPAIR = 1
# The kit has no antenna rules (the flow's check found 0 violations in run
# 16), and its repair pass after a congested global route left no routes for
# the estimate that follows.
export SKIP_ANTENNA_REPAIR = 1

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/ral_top/final_report_pre.tcl

# GDS
# The kit ships no layout for the fakeram SRAMs, so they stay empty cells.
# The lane's own layout is merged from its routed views (the final lane,
# after its ECO), and is otherwise an empty cell as well.
LANE_GDS = $(wildcard $(LANE_VIEWS)/../views/ral_lane.gds)
export ADDITIONAL_GDS = $(LANE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*$(if $(LANE_GDS),,|ral_lane)
