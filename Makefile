# Catalina-RAL implementation

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
SIGNOFF ?= signoff
OPENROAD ?= openroad

export TMPDIR = /tmp

# Generated files, one folder a level
BUILD ?= build

# Sources keep the date of their content (scripts/content_dates.py), so that
# a checkout laid anew over a kept build folder redoes only the steps whose
# inputs changed in content. The outermost make does it once.
ifeq ($(MAKELEVEL),0)
ifeq ($(filter clean,$(MAKECMDGOALS)),)
CONTENT_DATES := $(shell python3 scripts/content_dates.py $(BUILD)/content_dates.json)
ifneq ($(.SHELLSTATUS),0)
$(error scripts/content_dates.py failed: $(CONTENT_DATES))
endif
endif
endif

LEVELS = ral_lane ral_top

# Yosys maps plain flops to DFFHQx4, which has no scan twin. The platform
# overwrites DONT_USE_CELLS, so the full list goes on the command line.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Synthesis reads the RTL of design.json with the clock gate's cell view in
# place of its latch model, and leaves the SRAM models to their Liberty.
synth_files = $(shell python3 -c 'import json, sys; \
  files = json.load(open("designs/$(1).json"))["files"]; \
  files = ["flow/synth/ral_clock_gate.sv" if f == "rtl/ral_clock_gate.sv" else f for f in files]; \
  print(" ".join("$(CURDIR)/" + f for f in files if not f.startswith("rtl/macros/")))')

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/$(BUILD)/$(1) \
  RESULTS_DIR=$(CURDIR)/$(BUILD)/$(1)/results \
  LOG_DIR=$(CURDIR)/$(BUILD)/$(1)/logs \
  REPORTS_DIR=$(CURDIR)/$(BUILD)/$(1)/reports \
  OBJECTS_DIR=$(CURDIR)/$(BUILD)/$(1)/objects \
  LANE_VIEWS=$(CURDIR)/$(LANE_ABSTRACT) \
  VERILOG_FILES='$(call synth_files,$(1))' \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE)'

.PHONY: all ral_top-final-eco ral_top-final-slew synth floorplan place ci-place signoff-early check-floorplan check-floorplan-top pictures picture-top \
  check-floorplan-bad check-flow-stops-bad clean rebuild lane-abstract lane-views handoff signoff \
  scan-shift-ral_lane scan-shift-ral_top scan-shift-bad \
  $(foreach level,$(LEVELS),$(level)-synth $(level)-floorplan $(level)-place) \
  ral_lane-cts ral_lane-route ral_lane-finish ral_lane-eco ral_lane-eco-finish ral_top-cts ral_top-grt ral_top-route ral_top-finish \
  ral_top-eco ral_top-eco-route ral_top-eco-release ral_top-eco-finish ral_top-vt ral_top-final ral_top-final-eco2 ral_top-final-eco3

all: place

synth: $(foreach level,$(LEVELS),$(level)-synth)
floorplan: $(foreach level,$(LEVELS),$(level)-floorplan)
place: $(foreach level,$(LEVELS),$(level)-place)

# Per level
ral_lane-synth:
	$(call orfs,ral_lane) synth
ral_lane-floorplan:
	$(call orfs,ral_lane) floorplan
ral_lane-place:
	$(call orfs,ral_lane) place
ral_lane-cts:
	$(call orfs,ral_lane) cts
ral_lane-route:
	$(call orfs,ral_lane) route
ral_lane-finish:
	$(call orfs,ral_lane) finish

# Slew ECO on the routed lane. The result is a variant's 6_1_fill.odb, which
# the flow's final report and GDS steps finish into 6_final in LANE_ECO.
# It reads 6_1_fill.odb, 6_final.spef, 6_final.sdc, 1_2_yosys.v and
# scan_chains.txt from $(BUILD)/ral_lane/results and writes nothing there, so
# a routed run kept elsewhere can be linked in file by file:
#   make ral_lane-eco NUM_CORES=4
#   signoff run signoff/ral_lane.toml -D results=$(LANE_ECO)/ral_lane/results -j 4 --out build/signoff/ral_lane_eco
LANE_ECO ?= $(BUILD)/lane_eco

# The lane's final database is the ECO's. Its views, sign-off, scan shift,
# measurements and hand-off read it from here.
LANE_FINAL = $(LANE_ECO)/ral_lane/results
$(LANE_FINAL)/6_final.odb: $(BUILD)/ral_lane/results/6_final.odb
	$(MAKE) ral_lane-eco
ral_lane-eco:
	mkdir -p $(LANE_ECO)/ral_lane/results $(LANE_ECO)/ral_lane/logs $(LANE_ECO)/ral_lane/objects $(LANE_ECO)/ral_lane/reports
	DATABASE=$(BUILD)/ral_lane/results/6_1_fill.odb SPEF=$(BUILD)/ral_lane/results/6_final.spef \
	  SDC=$(BUILD)/ral_lane/results/6_final.sdc OUTPUT=$(LANE_ECO)/ral_lane/results/6_1_fill.odb \
	  ECO_WORK=$(LANE_ECO)/ral_lane/objects REPORTS=$(LANE_ECO)/ral_lane/reports THREADS=$(NUM_CORES) \
	  $(OPENROAD) -no_init -exit flow/scripts/eco_slew.tcl > $(LANE_ECO)/ral_lane/logs/eco_slew.log 2>&1
	cp $(BUILD)/ral_lane/results/6_final.sdc $(LANE_ECO)/ral_lane/results/6_1_fill.sdc
	cp $(BUILD)/ral_lane/results/1_2_yosys.v $(BUILD)/ral_lane/results/scan_chains.txt $(LANE_ECO)/ral_lane/results/
	$(MAKE) BUILD=$(LANE_ECO) ral_lane-eco-finish

ral_lane-eco-finish:
	cp $(BUILD)/ral_lane/results/6_1_fill.sdc $(BUILD)/ral_lane/results/6_final.sdc
	$(call orfs,ral_lane) do-6_report do-gds
	cp $(BUILD)/ral_lane/results/6_1_merged.gds $(BUILD)/ral_lane/results/6_final.gds

# The top's final database: the routed top, its threshold-voltage ECO
# (cells on failing setup paths to SL, on failing hold paths slower), a top
# ECO on that result with its clock step off (slew, load and hold, then
# slew and setup by resizing) and a threshold-voltage pass on the ECO's
# routes that may swap flops as well, the lane's slew ECO, a second top
# ECO judged on the slew step's extraction, a threshold-voltage pass and
# the ECO's hold steps on that result. Its sign-off, scan shift,
# measurements and hand-off read it from TOP_FINAL.
TOP_FINAL_WORK = $(BUILD)/top_final
TOP_FINAL = $(TOP_FINAL_WORK)/eco3/ral_top/results

# The top reads the lane as a macro through views written from the lane's
# most advanced database: the final lane after its ECO, or the flow's own
# stages until that exists.
LANE_ABSTRACT = $(BUILD)/ral_lane/abstract
LANE_STAGES = 6_final 5_route 4_cts 3_place 3_3_place_gp
LANE_DATABASE = $(firstword $(wildcard $(LANE_FINAL)/6_final.odb \
  $(foreach stage,$(LANE_STAGES),$(BUILD)/ral_lane/results/$(stage).odb)) \
  $(BUILD)/ral_lane/results/3_place.odb)
$(BUILD)/ral_lane/results/3_place.odb:
	$(call orfs,ral_lane) place

lane-abstract: $(LANE_ABSTRACT)/ral_lane.lef
$(LANE_ABSTRACT)/ral_lane.lef: $(LANE_DATABASE) flow/scripts/write_abstract.tcl flow/sdc/ral_lane.func.sdc
	mkdir -p $(BUILD)/ral_lane/logs
	for corner in slow fast; do \
	  DATABASE=$(LANE_DATABASE) OUTPUT=$(LANE_ABSTRACT) CORNER=$$corner RAL_SCAN_FREE=1 \
	    $(if $(findstring 6_final,$(LANE_DATABASE)),SPEF=$(dir $(LANE_DATABASE))6_final.spef) \
	    $(OPENROAD) -no_init -threads $(NUM_CORES) -exit flow/scripts/write_abstract.tcl \
	    > $(BUILD)/ral_lane/logs/abstract_$$corner.log 2>&1 || exit 1; \
	done

# Views of the routed lane for the top's sign-off: LEF, GDS and a Liberty
# view for each corner, from the extracted parasitics
LANE_ROUTED_VIEWS = $(BUILD)/ral_lane/views
lane-views: $(LANE_ROUTED_VIEWS)/ral_lane.lef
$(LANE_ROUTED_VIEWS)/ral_lane.lef: $(LANE_FINAL)/6_final.odb flow/scripts/write_abstract.tcl flow/sdc/ral_lane.func.sdc
	mkdir -p $(BUILD)/ral_lane/logs
	for corner in slow typical fast; do \
	  DATABASE=$(LANE_FINAL)/6_final.odb SPEF=$(LANE_FINAL)/6_final.spef \
	    OUTPUT=$(LANE_ROUTED_VIEWS) CORNER=$$corner RAL_SCAN_FREE=1 \
	    $(OPENROAD) -no_init -threads $(NUM_CORES) -exit flow/scripts/write_abstract.tcl \
	    > $(BUILD)/ral_lane/logs/views_$$corner.log 2>&1 || exit 1; \
	done
	cp $(LANE_FINAL)/6_final.gds $(LANE_ROUTED_VIEWS)/ral_lane.gds

# Hand-off views of both levels from their routed databases: GDS, LEF,
# Liberty for each corner, netlist, SPEF and the SDC of each mode
HANDOFF = $(BUILD)/handoff
handoff: lane-views $(TOP_FINAL)/6_final.odb
	mkdir -p $(HANDOFF)/ral_lane $(HANDOFF)/ral_top $(BUILD)/ral_top/logs
	cp $(LANE_ROUTED_VIEWS)/ral_lane.lef $(LANE_ROUTED_VIEWS)/ral_lane.gds $(LANE_ROUTED_VIEWS)/ral_lane_*.lib $(HANDOFF)/ral_lane/
	for corner in slow typical fast; do \
	  LEVEL=ral_top DATABASE=$(TOP_FINAL)/6_final.odb SPEF=$(TOP_FINAL)/6_final.spef \
	    MACRO_VIEWS=$(LANE_ROUTED_VIEWS) OUTPUT=$(HANDOFF)/ral_top CORNER=$$corner \
	    $(OPENROAD) -no_init -threads $(NUM_CORES) -exit flow/scripts/write_abstract.tcl \
	    > $(BUILD)/ral_top/logs/handoff_$$corner.log 2>&1 || exit 1; \
	done
	cp $(LANE_FINAL)/6_final.v $(HANDOFF)/ral_lane/ral_lane.v
	cp $(LANE_FINAL)/6_final.spef $(HANDOFF)/ral_lane/ral_lane.spef
	cp $(TOP_FINAL)/6_final.v $(HANDOFF)/ral_top/ral_top.v
	cp $(TOP_FINAL)/6_final.spef $(HANDOFF)/ral_top/ral_top.spef
	for level in ral_lane ral_top; do \
	  cp flow/sdc/$$level.func.sdc flow/sdc/$$level.shift.sdc $(HANDOFF)/$$level/ || exit 1; \
	done
	cp $(BUILD)/ral_top/results/6_final.gds $(HANDOFF)/ral_top/ral_top.gds
	rm -f $(HANDOFF)/*/*_slow.sdc $(HANDOFF)/*/*_typical.sdc $(HANDOFF)/*/*_fast.sdc

ral_top-synth:
	$(call orfs,ral_top) $(CURDIR)/$(BUILD)/ral_top/results/1_2_yosys.v
ral_top-floorplan: lane-abstract
	$(call orfs,ral_top) floorplan
ral_top-place: lane-abstract
	$(call orfs,ral_top) place
ral_top-cts: lane-abstract
	$(call orfs,ral_top) cts
ral_top-grt: lane-abstract
	$(call orfs,ral_top) $(CURDIR)/$(BUILD)/ral_top/results/5_1_grt.odb
ral_top-route: lane-abstract
	$(call orfs,ral_top) route
ral_top-finish: lane-abstract
	$(call orfs,ral_top) finish

# Clock branch, slew, load and hold ECO on the routed top. It reads 6_final.odb (whose
# names match 6_final.spef, since the final report renames nets), the
# SPEF, 1_2_yosys.v and scan_chains.txt from $(BUILD)/ral_top/results and
# the routed lane views, writes a variant's 6_1_fill.odb in TOP_ECO and
# finishes it there with the flow's final report and GDS steps. Settings of
# eco_top.tcl go in TOP_ECO_SETTINGS (SLEW_MARGIN=5 HOLD_MARGIN=5 ...).
# TOP_ECO_DATABASE takes another database with the same nets, such as the
# threshold-voltage ECO's 6_1_fill.odb, whose wires and SPEF are the routed top's.
#   make ral_top-eco NUM_CORES=4
#   signoff run signoff/ral_top.toml -D results=$(TOP_ECO)/ral_top/results -j 4 --out build/signoff/ral_top_eco
TOP_ECO ?= $(BUILD)/top_eco
TOP_ECO_DATABASE ?= $(BUILD)/ral_top/results/6_final.odb
TOP_ECO_SPEF ?= $(BUILD)/ral_top/results/6_final.spef
TOP_ECO_SPEF_FAST ?= $(TOP_ECO_SPEF)
TOP_ECO_SETTINGS ?=
TOP_SRAM_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
ral_top-eco:
	mkdir -p $(TOP_ECO)/ral_top/results $(TOP_ECO)/ral_top/logs $(TOP_ECO)/ral_top/objects $(TOP_ECO)/ral_top/reports
	DATABASE=$(TOP_ECO_DATABASE) SPEF=$(TOP_ECO_SPEF) SPEF_FAST=$(TOP_ECO_SPEF_FAST) \
	  SDC=flow/sdc/ral_top.func.sdc RAL_SCAN_FREE=1 \
	  MACRO_LIBS_SLOW="$(TOP_SRAM_LIBS) $(LANE_ROUTED_VIEWS)/ral_lane_slow.lib" \
	  MACRO_LIBS_FAST="$(TOP_SRAM_LIBS) $(LANE_ROUTED_VIEWS)/ral_lane_fast.lib" \
	  OUTPUT=$(TOP_ECO)/ral_top/objects/eco_placed.odb NETS=$(TOP_ECO)/ral_top/objects/eco_nets.txt \
	  ECO_WORK=$(TOP_ECO)/ral_top/objects ECO_LOG=$(TOP_ECO)/ral_top/logs/eco_top.log THREADS=$(NUM_CORES) $(TOP_ECO_SETTINGS) \
	  $(OPENROAD) -no_init -exit flow/scripts/eco_top.tcl > $(TOP_ECO)/ral_top/logs/eco_top.log 2>&1
	$(MAKE) ral_top-eco-route

# Threshold-voltage ECO on a routed top (flow/scripts/eco_vt.tcl): cells on
# failing setup paths to SL and on failing hold paths to a slower flavour,
# with no wire moved, judged on the routed database's own extraction. It
# reads 6_final.odb and the SPEF of each corner from $(BUILD)/ral_top/results
# (or TOP_VT_SPEF and TOP_VT_SPEF_FAST), writes a variant's 6_1_fill.odb in
# TOP_VT and finishes it there with the flow's final report and GDS steps.
#   make ral_top-vt BUILD=build/top_eco TOP_VT=build/top_vt NUM_CORES=4
TOP_VT ?= $(BUILD)/top_vt
TOP_VT_SPEF ?= $(BUILD)/ral_top/results/6_final.spef
TOP_VT_SPEF_FAST ?= $(TOP_VT_SPEF)
TOP_VT_SETTINGS ?=
ral_top-vt:
	mkdir -p $(TOP_VT)/ral_top/results $(TOP_VT)/ral_top/logs $(TOP_VT)/ral_top/objects $(TOP_VT)/ral_top/reports
	DATABASE=$(BUILD)/ral_top/results/6_final.odb SPEF=$(TOP_VT_SPEF) SPEF_FAST=$(TOP_VT_SPEF_FAST) \
	  SDC=flow/sdc/ral_top.func.sdc RAL_SCAN_FREE=1 \
	  MACRO_LIBS_SLOW="$(TOP_SRAM_LIBS) $(LANE_ROUTED_VIEWS)/ral_lane_slow.lib" \
	  MACRO_LIBS_FAST="$(TOP_SRAM_LIBS) $(LANE_ROUTED_VIEWS)/ral_lane_fast.lib" \
	  OUTPUT=$(TOP_VT)/ral_top/results/6_1_fill.odb SWAPS=$(TOP_VT)/ral_top/reports/vt_swaps.txt \
	  THREADS=$(NUM_CORES) $(TOP_VT_SETTINGS) \
	  $(OPENROAD) -no_init -exit flow/scripts/eco_vt.tcl > $(TOP_VT)/ral_top/logs/eco_vt.log 2>&1
	cp $(BUILD)/ral_top/results/6_final.sdc $(TOP_VT)/ral_top/results/6_1_fill.sdc
	cp $(BUILD)/ral_top/results/1_2_yosys.v $(BUILD)/ral_top/results/scan_chains.txt $(TOP_VT)/ral_top/results/
	$(MAKE) BUILD=$(TOP_VT) LANE_ABSTRACT=$(LANE_ABSTRACT) ral_top-eco-finish

# Route, fill and finish of the placed ECO, alone when a route is repeated.
# A route that stops on a pin without an access point (DRT-1231) is
# started again once that pin's net has lost its wire; the stopped route's
# log is kept as eco_route_N.log. Each stop names one pin, and run 22's ECO
# stopped on three different scan pins in three tries, so it gets eight.
ral_top-eco-route:
	for try in 1 2 3 4 5 6 7 8; do \
	  if DATABASE=$(TOP_ECO)/ral_top/objects/eco_placed.odb NETS=$(TOP_ECO)/ral_top/objects/eco_nets.txt \
	    FILLERS="$$(cat $(TOP_ECO)/ral_top/objects/eco_fillers.txt)" OUTPUT=$(TOP_ECO)/ral_top/results/6_1_fill.odb \
	    DRC_REPORT=$(TOP_ECO)/ral_top/reports/eco_route_drc.rpt THREADS=$(NUM_CORES) \
	    $(OPENROAD) -no_init -exit flow/scripts/eco_top_route.tcl > $(TOP_ECO)/ral_top/logs/eco_route.log 2>&1; then \
	    break; \
	  fi; \
	  cp $(TOP_ECO)/ral_top/logs/eco_route.log $(TOP_ECO)/ral_top/logs/eco_route_$$try.log; \
	  if [ $$try -eq 8 ] || ! grep -q "DRT-1231" $(TOP_ECO)/ral_top/logs/eco_route.log; then \
	    echo "ECO route failed: $(TOP_ECO)/ral_top/logs/eco_route_$$try.log"; exit 1; \
	  fi; \
	  $(MAKE) TOP_ECO=$(TOP_ECO) ral_top-eco-release || exit 1; \
	done
	cp $(BUILD)/ral_top/results/6_final.sdc $(TOP_ECO)/ral_top/results/6_1_fill.sdc
	cp $(BUILD)/ral_top/results/1_2_yosys.v $(BUILD)/ral_top/results/scan_chains.txt $(TOP_ECO)/ral_top/results/
	$(MAKE) BUILD=$(TOP_ECO) LANE_ABSTRACT=$(LANE_ABSTRACT) TOP_ECO_SETTINGS= ral_top-eco-finish

# The nets of the pins that the last ECO route found without an access
# point lose their wires (ral_top-eco-route calls it)
ral_top-eco-release:
	DATABASE=$(TOP_ECO)/ral_top/objects/eco_placed.odb NETS=$(TOP_ECO)/ral_top/objects/eco_nets.txt \
	  PINS="$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(TOP_ECO)/ral_top/logs/eco_route.log)" \
	  $(OPENROAD) -no_init -exit flow/scripts/eco_release.tcl > $(TOP_ECO)/ral_top/logs/eco_release.log 2>&1

ral_top-eco-finish:
	cp $(BUILD)/ral_top/results/6_1_fill.sdc $(BUILD)/ral_top/results/6_final.sdc
	$(call orfs,ral_top) do-6_report do-gds
	cp $(BUILD)/ral_top/results/6_1_merged.gds $(BUILD)/ral_top/results/6_final.gds

# The top's final database (ral_top-final below)
$(TOP_FINAL)/6_final.odb: $(BUILD)/ral_top/results/6_final.odb
	$(MAKE) ral_top-final
# The ECO aims 10 ps over hold: in run 23's, routing its changed nets took
# the fast corner's worst hold from the -1.0 ps that it read to -5.8 ps.
# The clock settings name top run 24's cells (runs/top_route24_n16.rst),
# read on its first threshold-voltage step: leaves of the combiner's
# r_buffer trees with loads 55 to 95 um away (113.4 ps of clock slew at TT
# in sign-off) and the loop's s0 leaf 5, whose far port register
# part_value[69] came 60.4 ps after the port registers' mean (44.4 ps
# allowed), give their far loads to a buffer of their own; the FFT
# twiddle's z and im_re registers, which launch the multiplier paths that
# missed setup by up to 52 ps, take their clock one buffer earlier; and
# the capturing registers still short get one or two delay cells.
TW = u_datapath.u_fft.u_pipeline.g_pair?0?.g_twiddle.u_twiddle
RB = clkbuf_leaf_NUM_u_datapath.u_combiner.g_r_buffer[INDEX].line_clk
TOP_FINAL_ECO_SETTINGS ?= CLOCK_MOVE=0 CLOCK_LATEST=100000 HOLD_MARGIN=10 \
  CLOCK_SPLIT='$(subst NUM,4,$(subst INDEX,0,$(RB))) 40 $(subst NUM,6,$(subst INDEX,1,$(RB))) 40 \
    $(subst NUM,4,$(subst INDEX,2,$(RB))) 50 $(subst NUM,20,$(subst INDEX,1,$(RB))) 40 \
    $(subst NUM,32,$(subst INDEX,1,$(RB))) 45 $(subst NUM,17,$(subst INDEX,1,$(RB))) 45 \
    clkbuf_leaf_5_u_track.s0_clk 30' \
  CLOCK_PIN_EARLY='$(TW).z_*/CLK $(TW).im_re*/CLK' \
  CLOCK_PIN_DELAY='$(TW).multiple_im?98?*/CLK 38 $(TW).multiple_im?97?*/CLK 38 $(TW).multiple_im?96?*/CLK 38 \
    $(TW).multiple_im?95?*/CLK 19 $(TW).multiple_re?97?*/CLK 19 $(TW).multiple_re?98?*/CLK 19 \
    u_accum.c_value_n?124?*/CLK 19 u_accum.c_value_n?125?*/CLK 19 u_accum.c_value_n?62?*/CLK 19 \
    u_accum.c_negative?1?*/CLK 19 u_accum.c_negative?3?*/CLK 19 u_accum.c_over?1?*/CLK 19 u_accum.c_over?3?*/CLK 19'
ral_top-final:
	$(MAKE) ral_top-vt TOP_VT=$(TOP_FINAL_WORK)/vt1
	$(MAKE) ral_top-final-eco
# The final database's ECO and second threshold-voltage step, on the first step's result
ral_top-final-eco:
	$(MAKE) ral_top-eco TOP_ECO_DATABASE=$(TOP_FINAL_WORK)/vt1/ral_top/results/6_1_fill.odb TOP_ECO=$(TOP_FINAL_WORK)/eco \
	  TOP_ECO_SETTINGS="$(TOP_FINAL_ECO_SETTINGS)"
	$(MAKE) ral_top-vt BUILD=$(TOP_FINAL_WORK)/eco TOP_VT=$(TOP_FINAL_WORK)/vt2 TOP_VT_SETTINGS="VT_FLOPS=1" \
	  LANE_ROUTED_VIEWS=$(LANE_ROUTED_VIEWS) LANE_ABSTRACT=$(LANE_ABSTRACT)
	$(MAKE) ral_top-final-slew

# Last step: the lane's slew ECO (loads of a net over the slew target split
# among buffers at the loads) on the second threshold-voltage step's
# result. On top run 24 the ECO above left the 111 loads of a
# residual-output select net on one BUFx24, at 421.6 ps of slew.
TOP_FINAL_VT2 = $(TOP_FINAL_WORK)/vt2/ral_top/results
ral_top-final-slew:
	mkdir -p $(TOP_FINAL_WORK)/slew/ral_top/results $(TOP_FINAL_WORK)/slew/ral_top/logs $(TOP_FINAL_WORK)/slew/ral_top/objects $(TOP_FINAL_WORK)/slew/ral_top/reports
	DATABASE=$(TOP_FINAL_VT2)/6_1_fill.odb SPEF=$(TOP_FINAL_VT2)/6_final.spef SDC=$(TOP_FINAL_VT2)/6_final.sdc \
	  OUTPUT=$(TOP_FINAL_WORK)/slew/ral_top/results/6_1_fill.odb SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 \
	  MACRO_LIBS_SLOW="$(TOP_SRAM_LIBS) $(LANE_ROUTED_VIEWS)/ral_lane_slow.lib" \
	  MACRO_LIBS_FAST="$(TOP_SRAM_LIBS) $(LANE_ROUTED_VIEWS)/ral_lane_fast.lib" \
	  ECO_WORK=$(TOP_FINAL_WORK)/slew/ral_top/objects REPORTS=$(TOP_FINAL_WORK)/slew/ral_top/reports THREADS=$(NUM_CORES) \
	  $(OPENROAD) -no_init -exit flow/scripts/eco_slew.tcl > $(TOP_FINAL_WORK)/slew/ral_top/logs/eco_slew.log 2>&1
	cp $(TOP_FINAL_VT2)/6_final.sdc $(TOP_FINAL_WORK)/slew/ral_top/results/6_1_fill.sdc
	cp $(TOP_FINAL_VT2)/1_2_yosys.v $(TOP_FINAL_VT2)/scan_chains.txt $(TOP_FINAL_WORK)/slew/ral_top/results/
	$(MAKE) BUILD=$(TOP_FINAL_WORK)/slew LANE_ABSTRACT=$(LANE_ABSTRACT) ral_top-eco-finish
	$(MAKE) ral_top-final-eco2

# Second top ECO on the slew step's routed result, where every clock net
# that the first ECO moved has its extracted values, then a third
# threshold-voltage step. The settings name top run 24's cells, read on the
# slew step's database (runs/top_route24_n16.rst): the hold misses of the
# combiner's r_buffer lines (-26.3 ps at FF, 585 ps or more of setup at the
# same pins) need only the hold step; the S0 leaf 78, the held leaves 2
# and 35 and two long-wire buffers of the r_buffer trees drive clock pins
# 50 to 96 um away at 62 to 103 ps of clock slew at TT, and those loads
# get buffers of their own, one a cluster; the FFT twiddle's acc_im[33]
# and acc_im[34] (-22.2 and -20.1 ps of setup from five launching
# registers, 309 and 265 ps of setup downstream) and acc_re[31] (-2.2 ps,
# 172 ps downstream) take their clock one or two delay cells later.
TOP_FINAL_SLEW = $(TOP_FINAL_WORK)/slew/ral_top/results
TOP_FINAL_ECO2_SETTINGS ?= CLOCK_MOVE=0 CLOCK_LATEST=100000 HOLD_MARGIN=12 CLOCK_SPLIT_CLUSTER=40 \
  CLOCK_SPLIT='clkbuf_leaf_78_u_track.s0_clk 55 clkbuf_leaf_2_u_track.held_clk 45 clkbuf_leaf_35_u_track.held_clk 40 \
    wire31548 40 wire31549 40' \
  CLOCK_PIN_DELAY='$(TW).acc_im?33?*/CLK 38 $(TW).acc_im?34?*/CLK 38 $(TW).acc_re?31?*/CLK 19'
ral_top-final-eco2:
	$(MAKE) ral_top-eco TOP_ECO_DATABASE=$(TOP_FINAL_SLEW)/6_final.odb TOP_ECO_SPEF=$(TOP_FINAL_SLEW)/6_final.spef \
	  TOP_ECO=$(TOP_FINAL_WORK)/eco2 TOP_ECO_SETTINGS="$(TOP_FINAL_ECO2_SETTINGS)"
	$(MAKE) ral_top-vt BUILD=$(TOP_FINAL_WORK)/eco2 TOP_VT=$(TOP_FINAL_WORK)/vt3 TOP_VT_SETTINGS="VT_FLOPS=1" \
	  LANE_ROUTED_VIEWS=$(LANE_ROUTED_VIEWS) LANE_ABSTRACT=$(LANE_ABSTRACT)
	$(MAKE) ral_top-final-eco3

# Last step: the top ECO's hold steps alone on the third threshold-voltage
# step's routed result. On top run 24 the second ECO had moved two
# r_buffer[0] registers to the new buffer beside them (wire31548_far),
# read their hold on placement estimates and met it, and the routed
# result missed it by 20.2 ps at FF with 689 ps of setup at the same pins.
TOP_FINAL_VT3 = $(TOP_FINAL_WORK)/vt3/ral_top/results
TOP_FINAL_ECO3_SETTINGS ?= CLOCK_MOVE=0 CLOCK_LATEST=100000 HOLD_MARGIN=10
ral_top-final-eco3:
	$(MAKE) ral_top-eco TOP_ECO_DATABASE=$(TOP_FINAL_VT3)/6_final.odb TOP_ECO_SPEF=$(TOP_FINAL_VT3)/6_final.spef \
	  TOP_ECO=$(TOP_FINAL_WORK)/eco3 TOP_ECO_SETTINGS="$(TOP_FINAL_ECO3_SETTINGS)"

# Lane through global placement, as in CI
ci-place:
	$(call orfs,ral_lane) 3_3_place_gp

# Constraints and taps before routing: the lane on its placed database and
# the top on its netlist
signoff-early:
	$(SIGNOFF) run signoff/ral_lane.toml --early $(BUILD)/ral_lane/results/3_3_place_gp.odb --out $(BUILD)/signoff/early_lane
	$(SIGNOFF) run signoff/ral_top.toml --early $(BUILD)/ral_top/results/1_2_yosys.v --out $(BUILD)/signoff/early_top

# Floorplan and scan plan of the placed lane
check-floorplan:
	LEVEL=ral_lane DATABASE=$(BUILD)/ral_lane/results/3_3_place_gp.odb CONFIG=flow/ral_lane/config.mk \
	  $(OPENROAD) -no_init -exit -threads 1 scripts/check_floorplan.tcl

check-floorplan-top:
	LEVEL=ral_top DATABASE=$(BUILD)/ral_top/results/3_place.odb CONFIG=flow/ral_top/config.mk \
	  $(OPENROAD) -no_init -exit -threads 1 scripts/check_floorplan.tcl

# The same check must reject a lane whose pins were moved off their edges,
# and one with a broken scan chain
check-floorplan-bad:
	mkdir -p $(BUILD)/flow_scratch
	DATABASE=$(BUILD)/ral_lane/results/3_3_place_gp.odb OUTPUT=$(BUILD)/flow_scratch/ral_lane_bad_pins.odb \
	  $(OPENROAD) -no_init -exit -threads 1 tests/cases/floorplan/move_pins.tcl
	! LEVEL=ral_lane DATABASE=$(BUILD)/flow_scratch/ral_lane_bad_pins.odb CONFIG=flow/ral_lane/config.mk \
	  $(OPENROAD) -no_init -exit -threads 1 scripts/check_floorplan.tcl
	DATABASE=$(BUILD)/ral_lane/results/3_3_place_gp.odb OUTPUT=$(BUILD)/flow_scratch/ral_lane_broken_chain_gp.odb \
	  $(OPENROAD) -no_init -exit -threads 1 tests/cases/scan/break_link.tcl
	! LEVEL=ral_lane DATABASE=$(BUILD)/flow_scratch/ral_lane_broken_chain_gp.odb CONFIG=flow/ral_lane/config.mk \
	  $(OPENROAD) -no_init -exit -threads 1 scripts/check_floorplan.tcl

# Scan shift through every chain of the final lane netlist (SCAN_STAGE=3_place
# for the placed one), about four minutes
SCAN_STAGE ?= 6_final
LANE_SCAN_RESULTS = $(if $(filter 6_final,$(SCAN_STAGE)),$(LANE_FINAL),$(BUILD)/ral_lane/results)
TOP_SCAN_RESULTS = $(if $(filter 6_final,$(SCAN_STAGE)),$(TOP_FINAL),$(BUILD)/ral_top/results)
scan-shift-ral_lane:
	LEVEL=ral_lane DATABASE=$(LANE_SCAN_RESULTS)/$(SCAN_STAGE).odb PLAN=$(LANE_SCAN_RESULTS)/scan_chains.txt \
	  OUT=$(BUILD)/scan_shift/ral_lane scripts/scan_shift.sh

# The top's own chains and every lane's through the lane netlists, about 75
# minutes and 6 GB in Icarus
scan-shift-ral_top:
	LEVEL=ral_top DATABASE=$(TOP_SCAN_RESULTS)/$(SCAN_STAGE).odb PLAN=$(TOP_SCAN_RESULTS)/scan_chains.txt \
	  LANE_DATABASE=$(LANE_SCAN_RESULTS)/$(SCAN_STAGE).odb LANE_PLAN=$(LANE_SCAN_RESULTS)/scan_chains.txt \
	  OUT=$(BUILD)/scan_shift/ral_top scripts/scan_shift.sh

# The shift must fail on chain 3 once one of its links is broken
scan-shift-bad:
	mkdir -p $(BUILD)/flow_scratch
	DATABASE=$(BUILD)/ral_lane/results/3_place.odb OUTPUT=$(BUILD)/flow_scratch/ral_lane_broken_chain.odb \
	  $(OPENROAD) -no_init -exit -threads 1 tests/cases/scan/break_link.tcl
	! LEVEL=ral_lane DATABASE=$(BUILD)/flow_scratch/ral_lane_broken_chain.odb PLAN=$(BUILD)/ral_lane/results/scan_chains.txt \
	  OUT=$(BUILD)/scan_shift/ral_lane_broken scripts/scan_shift.sh
	grep -q "^chain 3 (core_clk): .*, [1-9][0-9]* mismatches$$" $(BUILD)/scan_shift/ral_lane_broken/scan_shift.log

# The stops at global placement must reject each planted fault
check-flow-stops-bad:
	mkdir -p $(BUILD)/flow_scratch
	for fault in unmatched unconstrained supply; do \
	  if FAULT=$$fault DATABASE=$(BUILD)/ral_lane/results/3_3_place_gp.odb SCRATCH=$(BUILD)/flow_scratch \
	    $(OPENROAD) -no_init -exit -threads 1 tests/cases/flow/stop_cases.tcl \
	    > $(BUILD)/flow_scratch/stop_$$fault.log 2>&1; then \
	    echo "stop missed fault $$fault"; exit 1; \
	  fi; \
	  grep -h "FAILED" $(BUILD)/flow_scratch/stop_$$fault.log | head -3; \
	done

# Both levels from a clean build folder to GDS, then sign-off of each level
# and the project's own measurements and scan shifts. Every step after the
# builds runs before the target fails; the sign-off reports stand in
# build/signoff/ral_lane and build/signoff/ral_top.
signoff:
	$(MAKE) ral_lane-finish
	$(MAKE) ral_lane-eco
	$(MAKE) lane-views
	$(MAKE) ral_top-finish
	$(MAKE) ral_top-final
	failed=; \
	$(SIGNOFF) run signoff/ral_lane.toml -D results=$(LANE_FINAL) -j $(NUM_CORES) --out $(BUILD)/signoff/ral_lane || failed="$$failed ral_lane"; \
	$(SIGNOFF) run signoff/ral_top.toml -D results=$(TOP_FINAL) -j $(NUM_CORES) --out $(BUILD)/signoff/ral_top || failed="$$failed ral_top"; \
	$(MAKE) measure || failed="$$failed measure"; \
	$(MAKE) measure-bad || failed="$$failed measure-bad"; \
	$(MAKE) scan-shift-ral_lane || failed="$$failed scan-shift-ral_lane"; \
	$(MAKE) scan-shift-ral_top || failed="$$failed scan-shift-ral_top"; \
	$(MAKE) scan-shift-bad || failed="$$failed scan-shift-bad"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(BUILD)/flow_scratch

rebuild: clean
	$(MAKE) place

# Layout pictures for the documents, from the newest placed databases
pictures:
	mkdir -p doc/images
	DATABASE=$(BUILD)/ral_lane/results/3_3_place_gp.odb IMAGE=doc/images/ral_lane_placed.png PIXELS=500 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit scripts/layout_picture.tcl
	DATABASE=$(BUILD)/ral_top/results/3_5_place_dp.odb IMAGE=doc/images/ral_top_placed.png PIXELS=900 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit scripts/layout_picture.tcl

# The top from its most advanced database after placement, named by stage
TOP_PICTURE_STAGE = $(firstword $(foreach stage,6_final 5_1_grt 4_cts, \
  $(if $(wildcard $(BUILD)/ral_top/results/$(stage).odb),$(stage))))
picture-top:
	mkdir -p doc/images
	DATABASE=$(BUILD)/ral_top/results/$(TOP_PICTURE_STAGE).odb IMAGE=doc/images/ral_top_$(TOP_PICTURE_STAGE).png \
	  PIXELS=900 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit scripts/layout_picture.tcl

# Measurements that sign-off does not make
LANE_RESULTS = $(LANE_FINAL)
TOP_RESULTS = $(TOP_FINAL)
include scripts/measure.mk
