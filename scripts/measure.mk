# Measurements of the targets that sign-off does not make, and their planted failures

OPENROAD ?= openroad
STA ?= sta
YOSYS ?= yosys
IVERILOG ?= iverilog
VVP ?= vvp
MEASURE_THREADS ?= 2
BUILD ?= build

MEASURE_DIR ?= $(BUILD)/measure
LANE_RESULTS ?= $(BUILD)/ral_lane/results
TOP_RESULTS ?= $(BUILD)/ral_top/results
LANE_DB ?= $(LANE_RESULTS)/6_final.odb
TOP_DB ?= $(TOP_RESULTS)/6_final.odb
LANE_SPEF ?= $(LANE_RESULTS)/6_final.spef
TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
LANE_VIEWS ?= $(BUILD)/ral_lane/abstract

# Development runs before routing: MEASURE_PARASITICS=estimated, and
# MEASURE_CLOCKS=ideal before the clock tree
MEASURE_PARASITICS ?= spef
MEASURE_CLOCKS ?= propagated

MEASURE_CORNERS = slow fast
MEASURE_MODES = func shift

.PHONY: measure measure-bad measure-slvt measure-utilization measure-gray measure-clocks \
  measure-flat measure-xcheck measure-slvt-bad measure-utilization-bad measure-gray-bad \
  measure-clocks-bad measure-flat-bad measure-xcheck-bad measure-flat-views

measure: measure-slvt measure-utilization measure-gray measure-clocks measure-flat measure-xcheck
measure-bad: measure-slvt-bad measure-utilization-bad measure-gray-bad measure-clocks-bad \
  measure-flat-bad measure-xcheck-bad

# A run writes its log, prints the log's figures and passes only on its own
# PASS line. A planted case must fail, and its log must show the expected
# cause (a MISS line for a bound), so that a crash does not count.
measure_run = mkdir -p $(MEASURE_DIR) && { $(2) > $(MEASURE_DIR)/$(1).log 2>&1; status=$$?; \
  grep -E '^(FIGURE|NOTE|MISS|MEASURE|XCHECK|xcheck)' $(MEASURE_DIR)/$(1).log; \
  [ $$status -eq 0 ] && grep -qE '^(MEASURE \S+|XCHECK) PASS' $(MEASURE_DIR)/$(1).log; }
measure_planted = mkdir -p $(MEASURE_DIR) && { $(2) > $(MEASURE_DIR)/$(1).log 2>&1; status=$$?; \
  grep -E '^(FIGURE|NOTE|MISS|MEASURE|XCHECK|xcheck)' $(MEASURE_DIR)/$(1).log; \
  [ $$status -ne 0 ] && grep -qE '^(MEASURE \S+|XCHECK) FAIL' $(MEASURE_DIR)/$(1).log \
  && grep -qE '$(strip $(3))' $(MEASURE_DIR)/$(1).log && echo "planted case $(1) failed, as it must"; }
measure_openroad = $(OPENROAD) -no_init -exit -threads $(MEASURE_THREADS)
plant = mkdir -p $(MEASURE_DIR)/cases && $(3) OUTPUT=$(MEASURE_DIR)/cases/$(2).odb \
  $(measure_openroad) tests/cases/measure/$(1) > $(MEASURE_DIR)/cases/$(2).log 2>&1

# SLVT share at each level
measure-slvt:
	$(call measure_run,slvt_ral_lane,DATABASE=$(LANE_DB) $(measure_openroad) scripts/measure/slvt.tcl)
	$(call measure_run,slvt_ral_top,DATABASE=$(TOP_DB) $(measure_openroad) scripts/measure/slvt.tcl)

measure-slvt-bad:
	$(call plant,slvt_swap.tcl,slvt_swap,DATABASE=$(LANE_DB))
	$(call measure_planted,slvt_bad,DATABASE=$(MEASURE_DIR)/cases/slvt_swap.odb $(measure_openroad) scripts/measure/slvt.tcl,^MISS slvt)

# Lane utilization
measure-utilization:
	$(call measure_run,utilization,DATABASE=$(LANE_DB) $(measure_openroad) scripts/measure/utilization.tcl)

measure-utilization-bad:
	$(call plant,utilization_extra.tcl,utilization_extra,DATABASE=$(LANE_DB))
	$(call measure_planted,utilization_bad,DATABASE=$(MEASURE_DIR)/cases/utilization_extra.odb $(measure_openroad) scripts/measure/utilization.tcl,^MISS utilization)

# Gray pointer skew, slow corner
measure_timing = LEVEL=$(1) DATABASE=$(2) CORNER=$(3) SPEF=$(4) PARASITICS=$(MEASURE_PARASITICS) CLOCKS=$(MEASURE_CLOCKS) \
  LANE_VIEWS=$(LANE_VIEWS)

measure-gray:
	$(call measure_run,gray,$(call measure_timing,ral_lane,$(LANE_DB),slow,$(LANE_SPEF)) \
	  $(measure_openroad) scripts/measure/gray.tcl)

# One bit of the write pointer behind twelve buffers. The planted cells have
# no extracted parasitics, so this case estimates them from placement.
measure-gray-bad:
	$(call plant,buffer_chain.tcl,gray_slow_bit,DATABASE=$(LANE_DB) \
	  INSTANCE='u_elastic.u_write_gray_sync.stage1*0*' PIN=D BUFFERS=12)
	$(call measure_planted,gray_bad,$(call measure_timing,ral_lane,$(MEASURE_DIR)/cases/gray_slow_bit.odb,slow,) \
	  PARASITICS=estimated $(measure_openroad) scripts/measure/gray.tcl,^MISS gray .*write_gray_sync skew)

# Clock insertion and skew, the lane alone (scripts/measure/clocks.tcl) and
# the top with its eight lanes as one flat design
# (scripts/measure/clocks_flat.tcl), each corner. Every run goes ahead, and
# the target fails at the end if any missed.
measure-clocks:
	failed=; \
	$(foreach corner,$(MEASURE_CORNERS),\
	  $(call measure_run,clocks_ral_lane_$(corner),$(call measure_timing,ral_lane,$(LANE_DB),$(corner),$(LANE_SPEF)) \
	    $(measure_openroad) scripts/measure/clocks.tcl) || failed=1;) \
	$(foreach corner,$(MEASURE_CORNERS),\
	  $(call measure_run,clocks_ral_top_$(corner),CORNER=$(corner) TOP_NETLIST=$(TOP_NETLIST) LANE_NETLIST=$(LANE_NETLIST) \
	    TOP_SPEF=$(TOP_SPEF) LANE_SPEF=$(LANE_SPEF) PARASITICS=$(MEASURE_PARASITICS) CLOCKS=$(MEASURE_CLOCKS) \
	    $(STA) -no_init -no_splash -exit -threads $(MEASURE_THREADS) scripts/measure/clocks_flat.tcl) || failed=1;) \
	[ -z "$$failed" ]

# One core_clk flop behind fourteen buffers: the lane alone must miss, and
# so must the flat top with that lane's netlist in all eight places, its
# late flop the latest register
measure-clocks-bad:
	$(call plant,buffer_chain.tcl,clock_late_flop,DATABASE=$(LANE_DB) \
	  INSTANCE='u_framer.*sample*' PIN=CLK BUFFERS=14)
	$(call measure_planted,clocks_bad,$(call measure_timing,ral_lane,$(MEASURE_DIR)/cases/clock_late_flop.odb,slow,) \
	  PARASITICS=estimated CLOCKS=propagated $(measure_openroad) scripts/measure/clocks.tcl,^MISS clocks core_clk)
	DATABASE=$(MEASURE_DIR)/cases/clock_late_flop.odb NETLIST=$(MEASURE_DIR)/cases/clock_late_flop.v \
	  SPEF=$(MEASURE_DIR)/cases/clock_late_flop.spef $(measure_openroad) scripts/measure/lane_views.tcl \
	  > $(MEASURE_DIR)/cases/clock_late_flop_views.log 2>&1
	$(call measure_planted,clocks_flat_bad,CORNER=slow TOP_NETLIST=$(TOP_NETLIST) \
	  LANE_NETLIST=$(MEASURE_DIR)/cases/clock_late_flop.v LANE_SPEF=$(MEASURE_DIR)/cases/clock_late_flop.spef \
	  PARASITICS=estimated CLOCKS=propagated $(STA) -no_init -no_splash -exit -threads $(MEASURE_THREADS) \
	  scripts/measure/clocks_flat.tcl,^FIGURE clocks clock core_clk latest_sink u_lane[0-7]/u_framer.*sample.*/CLK)

# Flat timing, each mode and corner in a session of its own, all of them
# run before the target fails
measure_flat = MODE=$(1) CORNER=$(2) TOP_NETLIST=$(3) LANE_NETLIST=$(4) TOP_SPEF=$(5) LANE_SPEF=$(6) \
  PARASITICS=$(or $(7),$(MEASURE_PARASITICS)) CLOCKS=$(MEASURE_CLOCKS) $(STA) -no_init -no_splash -exit -threads $(MEASURE_THREADS) \
  scripts/measure/flat_timing.tcl

# Before routing, the lane's netlist and estimated parasitics come from its
# placed database: make measure-flat-views LANE_DB=...
FLAT_VIEWS = $(MEASURE_DIR)/flat_views
measure-flat-views:
	mkdir -p $(FLAT_VIEWS)
	DATABASE=$(LANE_DB) NETLIST=$(FLAT_VIEWS)/ral_lane.v SPEF=$(FLAT_VIEWS)/ral_lane_estimated.spef \
	  $(measure_openroad) scripts/measure/lane_views.tcl > $(FLAT_VIEWS)/lane_views.log 2>&1

measure-flat:
	failed=; \
	$(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_CORNERS),\
	  $(call measure_run,flat_$(mode)_$(corner),\
	    $(call measure_flat,$(mode),$(corner),$(TOP_NETLIST),$(LANE_NETLIST),$(TOP_SPEF),$(LANE_SPEF))) || failed=1;)) \
	[ -z "$$failed" ]

# A lane flop behind 120 buffers must become the worst setup endpoint and
# fail, a run without the lane's SPEF cannot time and so fails, and one that
# reads the lanes' SPEFs before the top's leaves the nets across the lane
# boundary partly annotated and fails.
measure-flat-bad:
	$(call plant,buffer_chain.tcl,flat_late_flop,DATABASE=$(LANE_DB) \
	  INSTANCE='u_framer.*sample*' PIN=D BUFFERS=120)
	DATABASE=$(MEASURE_DIR)/cases/flat_late_flop.odb NETLIST=$(MEASURE_DIR)/cases/flat_late_flop.v \
	  SPEF=$(MEASURE_DIR)/cases/flat_late_flop.spef $(measure_openroad) scripts/measure/lane_views.tcl \
	  > $(MEASURE_DIR)/cases/flat_late_flop_views.log 2>&1
	$(call measure_planted,flat_bad_slack,\
	  $(call measure_flat,func,slow,$(TOP_NETLIST),$(MEASURE_DIR)/cases/flat_late_flop.v,,$(MEASURE_DIR)/cases/flat_late_flop.spef,estimated),\
	  ^FIGURE flat setup_endpoint u_lane[0-7]/u_framer.*sample.*/D)
	$(call measure_planted,flat_bad_spef,\
	  $(call measure_flat,func,slow,$(TOP_NETLIST),$(LANE_NETLIST),$(TOP_SPEF),$(MEASURE_DIR)/cases/no_such.spef),\
	  FAIL: no file .*no_such.spef)
	$(call measure_planted,flat_bad_annotation,\
	  LANES_FIRST=1 $(call measure_flat,func,slow,$(TOP_NETLIST),$(LANE_NETLIST),$(TOP_SPEF),$(LANE_SPEF)),\
	  FAIL: [1-9][0-9]* drivers with partially annotated nets)

# Four-state reset check of the top's RTL. Icarus cannot read every form in
# the RTL, so Yosys elaborates it first, without optimization.
XCHECK_DIR = $(MEASURE_DIR)/xcheck
xcheck_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ral_top.json"))["files"]))')

$(XCHECK_DIR)/ral_top_rtl.v: designs/ral_top.json $(xcheck_files)
	mkdir -p $(XCHECK_DIR)
	$(YOSYS) -q -l $(XCHECK_DIR)/yosys.log -p "read_slang $(xcheck_files) --top ral_top; \
	  hierarchy -top ral_top; proc; bwmuxmap; write_verilog -noattr $@"

measure-xcheck: $(XCHECK_DIR)/ral_top_rtl.v
	$(IVERILOG) -g2012 -s xcheck_tb -o $(XCHECK_DIR)/xcheck.vvp rtl/ral_pkg.sv tb/xcheck_tb.sv $<
	$(call measure_run,xcheck,$(VVP) -n $(XCHECK_DIR)/xcheck.vvp)

measure-xcheck-bad: $(XCHECK_DIR)/ral_top_rtl.v
	$(IVERILOG) -g2012 -s xcheck_tb -o $(XCHECK_DIR)/xcheck_bad.vvp rtl/ral_pkg.sv tests/cases/xcheck/core_reset_x.sv tb/xcheck_tb.sv $<
	$(call measure_planted,xcheck_bad,$(VVP) -n $(XCHECK_DIR)/xcheck_bad.vvp,^XCHECK unknown)
