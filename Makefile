include tools/tools.mk
include flow/ptk_lane/config.mk
-include flow/ptk_top/config.mk

.DELETE_ON_ERROR:
.PHONY: all ci placed-pictures check-tools mutants model-check schedule-check schedule grade synth-lane synth-top floorplan-lane place-lane place-top lane-views \
        bench early flow-checks flow-checks-test check-floorplan check-floorplan-test pictures signoff equiv-lane-synth equiv-lane-place \
        versions clean-lane check-settings-reset check-settings-reset-test check-reset-assertion \
        check-reset-assertion-test

# Each step runs at a thread count of its own, which the command line cannot change, because
# results repeat exactly only at a fixed count: 4 for synthesis, placement and the tree, 8
# for routing
override THREADS := 4
PYTHON := python3
PYTHON_EXE ?= /opt/eda/bin/python3

# KIT
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SLOW_CELL_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FAST_CELL_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
macro_lefs = $(foreach macro,$(1),$(KIT)/sg13g2_sram/lef/$(macro).lef)
macro_libs = $(foreach macro,$(1),$(KIT)/sg13g2_sram/lib/$(macro)_$(2).lib)

TOP_MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist
SLOW_MACRO_LIBS := $(call macro_libs,$(LANE_MACROS),slow_1p08V_125C)

# RTL
packages_first = $(sort $(filter %_pkg.sv,$(1))) $(sort $(filter-out %_pkg.sv,$(1)))
RTL_COMMON := rtl/common/ptk_pkg.sv $(filter-out rtl/common/ptk_pkg.sv,$(call packages_first,$(wildcard rtl/common/*.sv)))
RTL_LANE := $(call packages_first,$(wildcard rtl/lane/*.sv))
RTL_TOP := $(call packages_first,$(wildcard rtl/top/*.sv))

# A stand-in list may be given on the command line while the lane RTL is incomplete
LANE_LIST ?= build/synth/ptk_lane.f
TOP_LIST ?= build/synth/ptk_top.f
LANE_SOURCES = $(shell cat $(LANE_LIST) 2>/dev/null)
TOP_SOURCES = $(shell cat $(TOP_LIST) 2>/dev/null)

all: place-lane

schedule:
	$(PYTHON) scripts/schedule.py

versions:
	@$(SYNTH_VERSION); $(PNR_VERSION); $(SIM_VERSION); $(EQUIV_VERSION)

# GRADE
grade: build/grade/ptk_lane.sdc build/grade/ptk_top.sdc

build/grade/ptk_lane.sdc: scripts/grade_setup.py
	$(PYTHON) scripts/grade_setup.py --name ptk_lane $(foreach macro,$(LANE_MACROS),--macro $(macro))

build/grade/ptk_top.sdc: scripts/grade_setup.py
	$(PYTHON) scripts/grade_setup.py --name ptk_top $(foreach macro,$(TOP_MACROS),--macro $(macro))

# The set-up must refuse a kit without the slow Liberty, a data limit above the kit's and a
# late cell derate below 1, and write nothing
.PHONY: grade-test
GRADE_BAD := build/grade_bad
GRADE_SETUP = $(PYTHON) scripts/grade_setup.py $(foreach macro,$(LANE_MACROS),--macro $(macro)) --out $(GRADE_BAD)

grade-test:
	rm -rf $(GRADE_BAD) && mkdir -p $(GRADE_BAD)
	! $(GRADE_SETUP) --name no_slow --pdk-root tests/cases/grade_kit_no_slow > $(GRADE_BAD)/no_slow.txt 2>&1
	grep -q "no standard-cell Liberty for slow_1p08V_125C" $(GRADE_BAD)/no_slow.txt
	! $(GRADE_SETUP) --name relaxed --figures tests/cases/grade_relaxed_limit.figures > $(GRADE_BAD)/relaxed.txt 2>&1
	grep -q "DATA_TRANSITION of 2.600 ns would relax the kit's 2.507 ns" $(GRADE_BAD)/relaxed.txt
	! $(GRADE_SETUP) --name short_late --figures tests/cases/grade_short_late.figures > $(GRADE_BAD)/short_late.txt 2>&1
	grep -q "CELL_LATE of 0.97 would shorten late paths" $(GRADE_BAD)/short_late.txt
	! ls $(GRADE_BAD)/*.sdc 2> /dev/null
	@cat $(GRADE_BAD)/no_slow.txt $(GRADE_BAD)/relaxed.txt $(GRADE_BAD)/short_late.txt

# SYNTHESIS
SYNTH_ENV = SYNTH_THREADS=$(THREADS) SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  SYNTH_SDC_DIRS="$(SYNTH_SDC_DIRS)" SYNTH_CLOCK_GATE=sg13g2_slgcp_1 SYNTH_RESET_MUX=sg13g2_mux2_1

synth-lane: build/synth/ptk_lane/ptk_lane.v
synth-top: build/synth/ptk_top/ptk_top.v

build/synth/ptk_lane.f: $(RTL_COMMON) $(RTL_LANE)
	@mkdir -p $(@D)
	printf '%s\n' $^ > $@

build/synth/ptk_top.f: $(RTL_COMMON) $(RTL_LANE) $(RTL_TOP)
	@mkdir -p $(@D)
	printf '%s\n' $^ > $@

build/synth/ptk_lane/ptk_lane.v: $(LANE_LIST) $(LANE_SOURCES) $(SYNTH_SCRIPT) tools/tools.mk flow/ptk_lane/config.mk \
    $(LANE_SDC_ALL) build/grade/ptk_lane.sdc
	@mkdir -p $(@D)
	$(SYNTH_ENV) SYNTH_TOP=ptk_lane SYNTH_OUT=$(@D) SYNTH_FILES=$(LANE_LIST) SYNTH_BLACKBOX= \
	  SYNTH_LIBS="$(SLOW_CELL_LIB) $(SLOW_MACRO_LIBS)" SYNTH_RESETS="$(LANE_RESETS)" \
	  SYNTH_SDC=$(LANE_SDC) $(SYNTH) > $(@D).log 2>&1 || (tail -30 $(@D).log; exit 1)
	@grep -h "FLOW-040" $(@D).log

# The lane is a black box here until its timing views exist
build/synth/ptk_top/ptk_top.v: $(TOP_LIST) $(TOP_SOURCES) $(SYNTH_SCRIPT) tools/tools.mk \
    $(wildcard constraints/ptk_top.*) build/grade/ptk_top.sdc
	@mkdir -p $(@D)
	$(SYNTH_ENV) SYNTH_TOP=ptk_top SYNTH_OUT=$(@D) SYNTH_FILES=$(TOP_LIST) SYNTH_BLACKBOX=ptk_lane \
	  SYNTH_LIBS="$(SLOW_CELL_LIB) $(call macro_libs,$(TOP_MACROS),slow_1p08V_125C)" \
	  SYNTH_RESETS="core_rst_n smp_rst_n ring_rst_n" \
	  SYNTH_SDC=constraints/ptk_top.func.sdc $(SYNTH) > $(@D).log 2>&1 || (tail -30 $(@D).log; exit 1)
	@grep -h "FLOW-040" $(@D).log

# PLACEMENT
# Each stage reads the DEF of the one before, so make restarts from the stage whose inputs changed.
STAGES := 1_floorplan 2_pdn 3_scan 4_gpl 5_stitch 6_place
STAGE_SCRIPT_1_floorplan := flow/lib/floorplan.tcl flow/lib/tracks.tcl scripts/place_pins.tcl scripts/scan_map.tcl
STAGE_SCRIPT_2_pdn := flow/lib/pdn.tcl
STAGE_SCRIPT_3_scan := flow/lib/scan.tcl scripts/scan_swap.tcl scripts/scan_map.tcl
STAGE_SCRIPT_4_gpl := flow/lib/global_place.tcl
STAGE_SCRIPT_5_stitch := flow/lib/stitch.tcl scripts/scan_stitch.tcl flow/lib/supplies.tcl
STAGE_SCRIPT_6_place := flow/lib/place.tcl
FLOW_COMMON := flow/lib/load.tcl flow/lib/util.tcl flow/lib/rc.tcl tools/tools.mk

PNR_ENV = FLOW_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF)

# $(1) block, $(2) build folder, $(3) netlist, $(4) macros
define block_flow
$(2)/1_floorplan.def: STAGE_IN = $(3)
$(2)/2_pdn.def: STAGE_IN = $(2)/1_floorplan.def
$(2)/3_scan.def: STAGE_IN = $(2)/2_pdn.def
$(2)/4_gpl.def: STAGE_IN = $(2)/3_scan.def
$(2)/5_stitch.def: STAGE_IN = $(2)/4_gpl.def
$(2)/6_place.def: STAGE_IN = $(2)/5_stitch.def
$(2)/1_floorplan.def: $(3) flow/$(1)/floorplan.tcl $(STAGE_SCRIPT_1_floorplan)
$(2)/2_pdn.def: $(2)/1_floorplan.def $(STAGE_SCRIPT_2_pdn)
$(2)/3_scan.def: $(2)/2_pdn.def $(STAGE_SCRIPT_3_scan)
$(2)/4_gpl.def: $(2)/3_scan.def $(STAGE_SCRIPT_4_gpl)
$(2)/5_stitch.def: $(2)/4_gpl.def $(STAGE_SCRIPT_5_stitch)
$(2)/6_place.def: $(2)/5_stitch.def $(STAGE_SCRIPT_6_place)
$(foreach stage,$(STAGES),$(2)/$(stage).def) $(2)/reports/timing.rpt: $(FLOW_COMMON) flow/$(1)/setup.tcl \
  $(wildcard constraints/$(1).*) build/grade/$(1).sdc
$(foreach stage,$(STAGES),$(2)/$(stage).def) $(2)/reports/timing.rpt: BLOCK_ENV = FLOW_BLOCK=$(1) \
  MACRO_LEFS="$(call macro_lefs,$(4))" SLOW_LIBS="$(SLOW_CELL_LIB) $(call macro_libs,$(4),slow_1p08V_125C)" \
  FAST_LIBS="$(FAST_CELL_LIB) $(call macro_libs,$(4),fast_1p32V_m55C)"
$(2)/%.def:
	@mkdir -p $(2)
	$$(PNR_ENV) $$(BLOCK_ENV) FLOW_IN=$$(STAGE_IN) FLOW_OUT=$$@ \
	  $$(PNR) flow/lib/$$(STAGE_TCL_$$*).tcl > $(2)/$$*.log 2>&1 || (tail -30 $(2)/$$*.log; exit 1)
	@tail -3 $(2)/$$*.log

$(2)/reports/timing.rpt: $(2)/6_place.def flow/lib/report.tcl scripts/path_summary.py
	@mkdir -p $(2)/reports
	$$(PNR_ENV) $$(BLOCK_ENV) FLOW_IN=$$< FLOW_OUT= FLOW_REPORTS=$(2)/reports \
	  $$(PNR) flow/lib/report.tcl > $(2)/reports.log 2>&1 || (tail -30 $(2)/reports.log; exit 1)
	$(PYTHON) scripts/path_summary.py $(2)/reports/paths_slow.rpt > $(2)/reports/worst_paths.txt
	$(PYTHON) scripts/path_summary.py $(2)/reports/paths_internal_slow.rpt >> $(2)/reports/worst_paths.txt
	@cat $(2)/reports/summary.txt $(2)/reports/worst_paths.txt
endef

STAGE_TCL_1_floorplan := floorplan
STAGE_TCL_2_pdn := pdn
STAGE_TCL_3_scan := scan
STAGE_TCL_4_gpl := global_place
STAGE_TCL_5_stitch := stitch
STAGE_TCL_6_place := place

$(eval $(call block_flow,ptk_lane,build/lane,build/synth/ptk_lane/ptk_lane.v,$(LANE_MACROS)))

floorplan-lane: build/lane/1_floorplan.def build/lane/2_pdn.def
place-lane: build/lane/6_place.def build/lane/reports/timing.rpt

# CLOCK TREE AND GLOBAL ROUTE
# Two stages after placement, outside the CI steps until the routed lane is signed off
STAGE_TCL_7_cts := cts
STAGE_TCL_8_grt := global_route
STAGE_TCL_9_route := route
STAGE_TCL_10_eco := eco
STAGE_TCL_11_shift := eco_shift

# $(1) block, $(2) build folder, $(3) macros
define route_flow
$(2)/7_cts.def: STAGE_IN = $(2)/6_place.def
$(2)/8_grt.def: STAGE_IN = $(2)/7_cts.def
$(2)/9_route.def: STAGE_IN = $(2)/8_grt.def
$(2)/10_eco.def: STAGE_IN = $(2)/9_route.def
$(2)/11_shift.def: STAGE_IN = $(2)/10_eco.def
$(2)/7_cts.def: $(2)/6_place.def flow/lib/cts.tcl flow/lib/route_layers.tcl flow/$(1)/clock.tcl
$(2)/8_grt.def: $(2)/7_cts.def flow/lib/global_route.tcl flow/lib/route_layers.tcl
$(2)/9_route.def: $(2)/8_grt.def flow/lib/route.tcl flow/lib/route_layers.tcl flow/lib/route_report.tcl
$(2)/10_eco.def: $(2)/9_route.def flow/lib/eco.tcl flow/lib/repair_routed.tcl flow/lib/route_layers.tcl flow/$(1)/eco.tcl flow/lib/route_report.tcl
$(2)/11_shift.def: $(2)/10_eco.def flow/lib/eco_shift.tcl flow/lib/repair_routed.tcl flow/lib/route_layers.tcl flow/lib/route_report.tcl
$(2)/7_cts.def $(2)/8_grt.def $(2)/9_route.def $(2)/10_eco.def $(2)/11_shift.def: $(FLOW_COMMON) flow/lib/supplies.tcl flow/$(1)/setup.tcl \
  $(wildcard constraints/$(1).*) build/grade/$(1).sdc
$(2)/7_cts.def $(2)/8_grt.def: override THREADS := 4
$(2)/9_route.def $(2)/10_eco.def $(2)/11_shift.def: override THREADS := 8
$(2)/7_cts.def $(2)/8_grt.def $(2)/9_route.def $(2)/10_eco.def $(2)/11_shift.def: BLOCK_ENV = FLOW_BLOCK=$(1) \
  MACRO_LEFS="$(call macro_lefs,$(3))" SLOW_LIBS="$(SLOW_CELL_LIB) $(call macro_libs,$(3),slow_1p08V_125C)" \
  FAST_LIBS="$(FAST_CELL_LIB) $(call macro_libs,$(3),fast_1p32V_m55C)"
endef

$(eval $(call route_flow,ptk_lane,build/lane,$(LANE_MACROS)))

# The lane's routed and signed-off layout
LANE_FINAL := build/lane/11_shift

.PHONY: cts-lane grt-lane route-lane eco-lane gds-lane
cts-lane: build/lane/7_cts.def
grt-lane: build/lane/8_grt.def
route-lane: build/lane/9_route.def
eco-lane: $(LANE_FINAL).def
gds-lane: build/lane/ptk_lane.gds

# GDS
# Each cell's layout from the kit replaces its LEF view in the routed DEF
LAYER_MAP := $(PLATFORM_DIR)/sg13g2.map
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
macro_gds = $(foreach macro,$(1),$(KIT)/sg13g2_sram/gds/$(macro).gds)

build/lane/ptk_lane.gds: $(LANE_FINAL).def scripts/def2gds.py
	$(PYTHON_EXE) scripts/def2gds.py --def $< --top ptk_lane --out $@ --map $(LAYER_MAP) \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(call macro_lefs,$(LANE_MACROS)),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS) $(call macro_gds,$(LANE_MACROS)),--gds $(gds))

# TOP
# The top's own scripts in flow/ptk_top read the lane's timing views, each corner written
# in a session of its own from the lane's routed DEF.
TOP_BUILD := build/top/pnr
LANE_VIEWS := build/top/lane_views
HANDOFF := build/handoff
LANE_HANDOFF := $(HANDOFF)/ptk_lane
TOP_HANDOFF := $(HANDOFF)/ptk_top
TOP_ENV = THREADS=$(THREADS) TOP_BUILD=$(TOP_BUILD) LANE_VIEWS=$(LANE_VIEWS) TOP_NETLIST=build/synth/ptk_top/ptk_top.v \
  PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF)

# The shift views keep the lanes' test-mode arcs for the top's shift mode.
LANE_FUNC_VIEWS := $(foreach corner,slow typ fast,$(LANE_VIEWS)/ptk_lane_$(corner).lib)
LANE_SHIFT_VIEWS := $(foreach corner,slow typ fast,$(LANE_VIEWS)/ptk_lane_shift_$(corner).lib)
lane-views: $(LANE_FUNC_VIEWS) $(LANE_SHIFT_VIEWS)

# The top's own stages, from the floorplan to the shift stage, read views timed on the lane's
# nominal extraction, on which the top's placement and clock tree were closed. Timed on each
# corner's parasitics, they moved the top's placement, and the tree builder then built a tree
# 0.4 ns slower whose long nets the sign-off reads 0.11 ns later than these views (run record
# "Release 1.3"). The top's sign-off, the top's views and the hand-off read the views below.
LANE_FLOW_VIEWS := build/top/lane_flow_views
$(LANE_FLOW_VIEWS)/ptk_lane_%.lib: $(LANE_FINAL).def flow/ptk_top/lane_views.tcl $(wildcard constraints/ptk_lane.*)
	@mkdir -p $(LANE_FLOW_VIEWS)
	$(TOP_ENV) LANE_VIEW_CORNER=$* LANE_VIEW_DIR=$(LANE_FLOW_VIEWS) LANE_DEF=$< \
	  LANE_SDC=constraints/ptk_lane.func.sdc $(PNR) flow/ptk_top/lane_views.tcl > $(LANE_FLOW_VIEWS)/$*.log 2>&1 \
	  || (tail -30 $(LANE_FLOW_VIEWS)/$*.log; exit 1)

# Each corner's views are timed on that corner's parasitics, the same as the hand-off's
$(LANE_FUNC_VIEWS): $(LANE_VIEWS)/ptk_lane_%.lib: $(LANE_FINAL).def $(LANE_HANDOFF)/ptk_lane_%.spef flow/ptk_top/lane_views.tcl \
    $(wildcard constraints/ptk_lane.*)
	@mkdir -p $(LANE_VIEWS)
	$(TOP_ENV) LANE_VIEW_CORNER=$* LANE_VIEW_DIR=$(LANE_VIEWS) LANE_DEF=$< LANE_SPEF=$(LANE_HANDOFF)/ptk_lane_$*.spef \
	  LANE_SDC=constraints/ptk_lane.func.sdc $(PNR) flow/ptk_top/lane_views.tcl > $(LANE_VIEWS)/$*.log 2>&1 \
	  || (tail -30 $(LANE_VIEWS)/$*.log; exit 1)

$(LANE_SHIFT_VIEWS): $(LANE_VIEWS)/ptk_lane_shift_%.lib: $(LANE_FINAL).def $(LANE_HANDOFF)/ptk_lane_%.spef flow/ptk_top/lane_views.tcl \
    $(wildcard constraints/ptk_lane.*)
	@mkdir -p $(LANE_VIEWS)
	$(TOP_ENV) LANE_VIEW_CORNER=$* LANE_VIEW_MODE=shift LANE_VIEW_DIR=$(LANE_VIEWS) LANE_DEF=$< \
	  LANE_SPEF=$(LANE_HANDOFF)/ptk_lane_$*.spef \
	  LANE_SDC=constraints/ptk_lane.shift.sdc $(PNR) flow/ptk_top/lane_views.tcl > $(LANE_VIEWS)/shift_$*.log 2>&1 \
	  || (tail -30 $(LANE_VIEWS)/shift_$*.log; exit 1)

$(TOP_BUILD)/1_floorplan.odb: build/synth/ptk_top/ptk_top.v $(foreach corner,slow typ fast,$(LANE_FLOW_VIEWS)/ptk_lane_$(corner).lib) \
    flow/ptk_top/setup.tcl flow/ptk_top/session.tcl flow/ptk_top/floorplan.tcl flow/ptk_top/pdn.tcl flow/lib/util.tcl flow/lib/tracks.tcl flow/lib/rc.tcl \
    flow/lib/supplies.tcl scripts/place_pins.tcl scripts/scan_swap.tcl scripts/scan_map.tcl \
    $(wildcard constraints/ptk_top.*) build/grade/ptk_top.sdc
	@mkdir -p $(TOP_BUILD)
	$(TOP_ENV) LANE_VIEWS=$(LANE_FLOW_VIEWS) $(PNR) flow/ptk_top/floorplan.tcl > $(TOP_BUILD)/1_floorplan.log 2>&1 \
	  || (tail -30 $(TOP_BUILD)/1_floorplan.log; exit 1)

$(TOP_BUILD)/2_place.def: $(TOP_BUILD)/1_floorplan.odb flow/ptk_top/place.tcl flow/ptk_top/report.tcl scripts/scan_stitch.tcl
	$(TOP_ENV) LANE_VIEWS=$(LANE_FLOW_VIEWS) $(PNR) flow/ptk_top/place.tcl > $(TOP_BUILD)/2_place.log 2>&1 \
	  || (tail -30 $(TOP_BUILD)/2_place.log; exit 1)

place-top: $(TOP_BUILD)/2_place.def

# The clock tree and the routing stages are the lane's, on the top's DEF with the lane's views
TOP_BLOCK_ENV = FLOW_BLOCK=ptk_top MACRO_LEFS="$(call macro_lefs,$(TOP_MACROS)) $(LANE_FLOW_VIEWS)/ptk_lane.lef" \
  SLOW_LIBS="$(SLOW_CELL_LIB) $(call macro_libs,$(TOP_MACROS),slow_1p08V_125C) $(LANE_FLOW_VIEWS)/ptk_lane_slow.lib" \
  FAST_LIBS="$(FAST_CELL_LIB) $(call macro_libs,$(TOP_MACROS),fast_1p32V_m55C) $(LANE_FLOW_VIEWS)/ptk_lane_fast.lib" \
  LANE_LATENCY=$(LANE_LATENCY)
# The lane's clock latency behind its pin, which the top's delay line is set to
LANE_LATENCY := $(LANE_FINAL)_reports/clock_latency.txt
$(LANE_LATENCY): $(LANE_FINAL).def
TOP_STAGE_DEPS = $(FLOW_COMMON) flow/lib/supplies.tcl flow/ptk_top/setup.tcl $(wildcard constraints/ptk_top.*) build/grade/ptk_top.sdc

$(TOP_BUILD)/3_cts.def: $(TOP_BUILD)/2_place.def flow/lib/cts.tcl flow/lib/route_layers.tcl flow/ptk_top/clock.tcl flow/ptk_top/trunk.tcl $(LANE_LATENCY) \
  $(TOP_STAGE_DEPS)
$(TOP_BUILD)/4_grt.def: $(TOP_BUILD)/3_cts.def flow/lib/global_route.tcl flow/lib/route_layers.tcl $(TOP_STAGE_DEPS)
$(TOP_BUILD)/5_route.def: $(TOP_BUILD)/4_grt.def flow/lib/route.tcl flow/lib/route_layers.tcl flow/lib/route_report.tcl $(TOP_STAGE_DEPS)
$(TOP_BUILD)/6_clock.def: $(TOP_BUILD)/5_route.def flow/lib/clock_balance.tcl flow/lib/route_layers.tcl flow/ptk_top/clock.tcl flow/ptk_top/trunk.tcl \
  $(LANE_LATENCY) flow/lib/route_report.tcl flow/lib/rcx_extract.tcl $(TOP_STAGE_DEPS)
$(TOP_BUILD)/7_eco.def: $(TOP_BUILD)/6_clock.def flow/lib/eco.tcl flow/lib/repair_routed.tcl flow/lib/route_layers.tcl flow/ptk_top/eco.tcl flow/lib/route_report.tcl $(TOP_STAGE_DEPS)
$(TOP_BUILD)/8_shift.def: $(TOP_BUILD)/7_eco.def flow/lib/eco_shift.tcl flow/lib/repair_routed.tcl flow/lib/route_layers.tcl flow/lib/route_report.tcl $(TOP_STAGE_DEPS)
$(TOP_BUILD)/3_cts.def: STAGE = cts
$(TOP_BUILD)/4_grt.def: STAGE = global_route
$(TOP_BUILD)/5_route.def: STAGE = route
$(TOP_BUILD)/6_clock.def: STAGE = clock_balance
$(TOP_BUILD)/7_eco.def: STAGE = eco
$(TOP_BUILD)/8_shift.def: STAGE = eco_shift
$(TOP_BUILD)/3_cts.def $(TOP_BUILD)/4_grt.def: override THREADS := 4
$(TOP_BUILD)/5_route.def $(TOP_BUILD)/6_clock.def $(TOP_BUILD)/7_eco.def $(TOP_BUILD)/8_shift.def: override THREADS := 8
$(TOP_BUILD)/3_cts.def $(TOP_BUILD)/4_grt.def $(TOP_BUILD)/5_route.def $(TOP_BUILD)/7_eco.def $(TOP_BUILD)/8_shift.def:
	$(PNR_ENV) $(TOP_BLOCK_ENV) FLOW_IN=$< FLOW_OUT=$@ \
	  $(PNR) flow/lib/$(STAGE).tcl > $(basename $@).log 2>&1 || (tail -30 $(basename $@).log; exit 1)
	@tail -3 $(basename $@).log

# The routed balance runs in rounds, each a session of its own on the DEF that the round before
# wrote. A round that finds the top's flops in the window, or is given up, writes nothing, and
# the next round starts from the last DEF written. Of the rounds that wrote a DEF, the one
# whose top flops reach least far from the lanes' flops is the stage's, since a round's route
# can also move them further.
BALANCE_ROUNDS := 1 2 3
$(TOP_BUILD)/6_clock.def:
	rm -rf $(basename $@)_round* $(basename $@)_reports
	input=$<; best=; for round in $(BALANCE_ROUNDS); do \
	  output=$(basename $@)_round$$round.def; \
	  $(PNR_ENV) $(TOP_BLOCK_ENV) FLOW_IN=$$input FLOW_OUT=$$output BALANCE_ROUND=$$round \
	    $(PNR) flow/lib/$(STAGE).tcl > $(basename $@)_round$$round.log 2>&1 \
	    || { tail -30 $(basename $@)_round$$round.log; exit 1; }; \
	  cat $(basename $@)_round$$round\_reports/clock_balance.txt >> $(basename $@)_balance.txt; \
	  [ -f $$output ] || continue; \
	  reach=$$(cat $(basename $@)_round$$round\_reports/reach.txt); \
	  if [ -z "$$best" ] || awk "BEGIN { exit !($$reach < $$best_reach) }"; then best=$$output; best_reach=$$reach; fi; \
	  input=$$output; \
	done; \
	[ -n "$$best" ] || { echo "6_clock: no round wrote a DEF"; exit 1; }; \
	echo "kept: $$(basename $$best), top flops up to $$best_reach ns from the lanes' flops" >> $(basename $@)_balance.txt; \
	cp -r $${best%.def}_reports $(basename $@)_reports && mv $(basename $@)_balance.txt $(basename $@)_reports/clock_balance.txt \
	  && cp $${best%.def}.v $(basename $@).v && cp $$best $@
	@cat $(basename $@)_reports/clock_balance.txt

# The top's routed and signed-off layout
TOP_FINAL := $(TOP_BUILD)/8_shift

build/top/ptk_top.gds: $(TOP_FINAL).def build/lane/ptk_lane.gds scripts/def2gds.py
	$(PYTHON_EXE) scripts/def2gds.py --def $< --top ptk_top --out $@ --map $(LAYER_MAP) \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(call macro_lefs,$(TOP_MACROS)) $(LANE_FLOW_VIEWS)/ptk_lane.lef,--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS) $(call macro_gds,$(TOP_MACROS)) build/lane/ptk_lane.gds,--gds $(gds))

.PHONY: cts-top grt-top route-top clock-top eco-top gds-top
cts-top: $(TOP_BUILD)/3_cts.def
grt-top: $(TOP_BUILD)/4_grt.def
route-top: $(TOP_BUILD)/5_route.def
clock-top: $(TOP_BUILD)/6_clock.def
eco-top: $(TOP_FINAL).def
gds-top: build/top/ptk_top.gds

clean-lane:
	rm -rf build/lane

# HAND-OFF VIEWS
# Both levels' views go to build/handoff/NAME from their routed DEFs. Each Liberty comes from
# a session with one mode and one corner loaded, and the lane's functional ones are copies of
# those that the top's flow reads.
TOP_FINAL_DEF := $(TOP_FINAL).def
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
cell_lib = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(if $(filter slow,$(1)),slow_1p08V_125C,$(if $(filter typ,$(1)),typ_1p20V_25C,fast_1p32V_m40C)).lib
memory_libs = $(call macro_libs,$(1),$(if $(filter slow,$(2)),slow_1p08V_125C,$(if $(filter typ,$(2)),typ_1p20V_25C,fast_1p32V_m55C)))
lane_view = $(LANE_VIEWS)/ptk_lane_$(if $(filter shift,$(1)),shift_)$(2).lib
# $(1) mode, $(2) corner
lane_view_libs = $(call cell_lib,$(2)) $(call memory_libs,$(LANE_MACROS),$(2))
top_view_libs = $(call cell_lib,$(2)) $(call memory_libs,$(TOP_MACROS),$(2)) $(call lane_view,$(1),$(2))

LANE_HANDOFF_FILES := $(LANE_HANDOFF)/ptk_lane.gds $(LANE_HANDOFF)/ptk_lane.lef $(LANE_HANDOFF)/ptk_lane.v \
  $(foreach corner,$(VIEW_CORNERS),$(LANE_HANDOFF)/ptk_lane_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(LANE_HANDOFF)/ptk_lane_$(mode).sdc $(foreach corner,$(VIEW_CORNERS),$(LANE_HANDOFF)/ptk_lane_$(mode)_$(corner).lib))
TOP_HANDOFF_FILES := $(TOP_HANDOFF)/ptk_top.gds $(TOP_HANDOFF)/ptk_top.lef $(TOP_HANDOFF)/ptk_top.v \
  $(foreach corner,$(VIEW_CORNERS),$(TOP_HANDOFF)/ptk_top_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(TOP_HANDOFF)/ptk_top_$(mode).sdc $(foreach corner,$(VIEW_CORNERS),$(TOP_HANDOFF)/ptk_top_$(mode)_$(corner).lib))
SDC_CHECKS := $(foreach level,$(LANE_HANDOFF) $(TOP_HANDOFF),$(foreach mode,$(VIEW_MODES),$(level)/sdc_$(mode).check))

.PHONY: top-views handoff handoff-sdc-test
top-views: $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(TOP_HANDOFF)/ptk_top_$(mode)_$(corner).lib))

handoff: $(LANE_HANDOFF_FILES) $(TOP_HANDOFF_FILES) $(SDC_CHECKS)
	@cat $(SDC_CHECKS)
	@ls -l $(LANE_HANDOFF_FILES) $(TOP_HANDOFF_FILES)

# Copies of what the flow builds
$(LANE_HANDOFF)/ptk_lane.gds: build/lane/ptk_lane.gds
$(TOP_HANDOFF)/ptk_top.gds: build/top/ptk_top.gds
$(LANE_HANDOFF)/ptk_lane.gds $(TOP_HANDOFF)/ptk_top.gds:
	@mkdir -p $(@D)
	cp $< $@
$(LANE_HANDOFF)/ptk_lane_func_%.lib: $(LANE_VIEWS)/ptk_lane_%.lib
	@mkdir -p $(@D)
	cp $< $@
$(LANE_HANDOFF)/ptk_lane_shift_%.lib: $(LANE_VIEWS)/ptk_lane_shift_%.lib
	@mkdir -p $(@D)
	cp $< $@

# The slow functional session writes the LEF abstract of each level
$(LANE_HANDOFF)/ptk_lane.lef: $(LANE_VIEWS)/ptk_lane_slow.lib
	@mkdir -p $(@D)
	cp $(LANE_VIEWS)/ptk_lane.lef $@
$(TOP_HANDOFF)/ptk_top.lef: $(TOP_HANDOFF)/ptk_top_func_slow.lib

# NETLISTS AND PARASITICS
LANE_VIEW_LEFS = $(TECH_LEF) $(CELL_LEF) $(call macro_lefs,$(LANE_MACROS))
TOP_VIEW_LEFS = $(TECH_LEF) $(CELL_LEF) $(call macro_lefs,$(TOP_MACROS)) $(LANE_VIEWS)/ptk_lane.lef
VIEW_ENV = THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR)

$(LANE_HANDOFF)/ptk_lane.v $(foreach corner,$(VIEW_CORNERS),$(LANE_HANDOFF)/ptk_lane_$(corner).spef) &: \
    $(LANE_FINAL).def flow/lib/views.tcl
	@mkdir -p $(LANE_HANDOFF)
	$(VIEW_ENV) VIEW_STEP=parasitics VIEW_LEVEL=ptk_lane VIEW_DIR=$(LANE_HANDOFF) VIEW_DEF=$< \
	  VIEW_LEFS="$(LANE_VIEW_LEFS)" $(PNR) flow/lib/views.tcl > $(LANE_HANDOFF)/parasitics.log 2>&1 \
	  || (tail -30 $(LANE_HANDOFF)/parasitics.log; exit 1)

$(TOP_HANDOFF)/ptk_top.v $(foreach corner,$(VIEW_CORNERS),$(TOP_HANDOFF)/ptk_top_$(corner).spef) &: \
    $(TOP_FINAL_DEF) $(LANE_VIEWS)/ptk_lane_slow.lib flow/lib/views.tcl
	@mkdir -p $(TOP_HANDOFF)
	$(VIEW_ENV) VIEW_STEP=parasitics VIEW_LEVEL=ptk_top VIEW_DIR=$(TOP_HANDOFF) VIEW_DEF=$< \
	  VIEW_LEFS="$(TOP_VIEW_LEFS)" $(PNR) flow/lib/views.tcl > $(TOP_HANDOFF)/parasitics.log 2>&1 \
	  || (tail -30 $(TOP_HANDOFF)/parasitics.log; exit 1)

# TOP LIBERTY
# $(1) mode, $(2) corner
define top_view
$(TOP_HANDOFF)/ptk_top_$(1)_$(2).lib: $(TOP_FINAL_DEF) $(TOP_HANDOFF)/ptk_top_$(2).spef $(call lane_view,$(1),$(2)) \
    flow/ptk_top/top_views.tcl $(wildcard constraints/ptk_top.*) build/grade/ptk_top.sdc
	$$(TOP_ENV) VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_DIR=$(TOP_HANDOFF) TOP_DEF=$(TOP_FINAL_DEF) \
	  $$(PNR) flow/ptk_top/top_views.tcl > $(TOP_HANDOFF)/$(1)_$(2).log 2>&1 || (tail -30 $(TOP_HANDOFF)/$(1)_$(2).log; exit 1)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call top_view,$(mode),$(corner)))))

# CONSTRAINTS
# Each mode's SDC is written flat from a session that read it with all three corners, then read
# back alone in a second session, which fails if any corner's worst setup or hold slack moves
# by more than 1 ps. $(1) level, $(2) hand-off folder, $(3) mode, $(4) DEF, $(5) LEFs,
# $(6) function that gives a corner's libraries
define sdc_view
SDC_ENV_$(1)_$(3) = VIEW_STEP=sdc VIEW_LEVEL=$(1) VIEW_DIR=$(2) VIEW_DEF=$(4) VIEW_LEFS="$(5)" \
  VIEW_LIBS_SLOW="$$(call $(6),$(3),slow)" VIEW_LIBS_TYP="$$(call $(6),$(3),typ)" VIEW_LIBS_FAST="$$(call $(6),$(3),fast)"

$(2)/$(1)_$(3).sdc $(2)/sdc_$(3).reference &: $(4) $(foreach corner,$(VIEW_CORNERS),$(2)/$(1)_$(corner).spef) \
    $(foreach corner,$(VIEW_CORNERS),$(call $(6),$(3),$(corner))) flow/lib/views.tcl $(wildcard constraints/$(1).*) build/grade/$(1).sdc
	$$(VIEW_ENV) $$(SDC_ENV_$(1)_$(3)) VIEW_SDC=constraints/$(1).$(3).sdc VIEW_SDC_OUT=$(2)/$(1)_$(3).sdc \
	  VIEW_RESULTS=$(2)/sdc_$(3).reference $$(PNR) flow/lib/views.tcl > $(2)/sdc_$(3).log 2>&1 \
	  || (tail -30 $(2)/sdc_$(3).log; exit 1)

$(2)/sdc_$(3).check: $(2)/$(1)_$(3).sdc $(2)/sdc_$(3).reference
	$$(VIEW_ENV) $$(SDC_ENV_$(1)_$(3)) VIEW_SDC=$(2)/$(1)_$(3).sdc VIEW_REFERENCE=$(2)/sdc_$(3).reference \
	  VIEW_RESULTS=$(2)/sdc_$(3).back $$(PNR) flow/lib/views.tcl > $(2)/sdc_$(3).back.log 2>&1 \
	  || (grep "FAIL" $(2)/sdc_$(3).back.log; exit 1)
	grep "sdc read back" $(2)/sdc_$(3).back.log > $$@
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call sdc_view,ptk_lane,$(LANE_HANDOFF),$(mode),$(LANE_FINAL).def,$(LANE_VIEW_LEFS),lane_view_libs)))
$(foreach mode,$(VIEW_MODES),$(eval $(call sdc_view,ptk_top,$(TOP_HANDOFF),$(mode),$(TOP_FINAL_DEF),$(TOP_VIEW_LEFS),top_view_libs)))

# The read-back check must fail on the top's functional SDC with the setup uncertainty of
# core_clk raised by 50 ps
SDC_BAD := $(TOP_HANDOFF)/sdc_bad
handoff-sdc-test: $(TOP_HANDOFF)/ptk_top_func.sdc $(TOP_HANDOFF)/sdc_func.reference
	@mkdir -p $(SDC_BAD)
	cat $(TOP_HANDOFF)/ptk_top_func.sdc tests/cases/handoff_sdc_uncertainty.sdc > $(SDC_BAD)/ptk_top_func.sdc
	! $(VIEW_ENV) $(SDC_ENV_ptk_top_func) VIEW_SDC=$(SDC_BAD)/ptk_top_func.sdc VIEW_REFERENCE=$(TOP_HANDOFF)/sdc_func.reference \
	  VIEW_RESULTS=$(SDC_BAD)/sdc_func.back $(PNR) flow/lib/views.tcl > $(SDC_BAD)/check.log 2>&1
	grep -q "FAIL sdc read back ptk_top slow setup" $(SDC_BAD)/check.log
	grep -q "FAIL sdc read back ptk_top: " $(SDC_BAD)/check.log
	@grep "sdc read back" $(SDC_BAD)/check.log

# INTEGRATION FIGURES
# The tables that the integration notes include, from the sign-off reports, the routed DEFs
# and the top's hand-off views. RUN names the run in the generated file.
RUN ?= the sign-off run of commit $(shell git rev-parse --short HEAD)
.PHONY: integration-figures
integration-figures: $(TOP_HANDOFF_FILES) $(SDC_CHECKS) $(LANE_FINAL).def
	$(PYTHON) scripts/integration_figures.py --top-def $(TOP_FINAL_DEF) --lane-def $(LANE_FINAL).def \
	  --top-report build/signoff/ptk_top/report.json --lane-report build/signoff/ptk_lane/report.json \
	  --views $(TOP_HANDOFF) --sdc-checks $(SDC_CHECKS) --top-chains $(TOP_BUILD)/2_place.chains --lane-chains build/lane/5_stitch.chains \
	  --run "$(RUN)" --out doc/integration_figures.rst

# EQUIVALENCE
LANE_EQUIV = build/lane/equiv

equiv-lane-synth: build/synth/ptk_lane/ptk_lane.v
	rm -rf $(LANE_EQUIV)/synth && mkdir -p $(LANE_EQUIV)/synth/in
	$(call equiv_reference,ptk_lane,$(LANE_LIST),,$(LANE_EQUIV)/synth)
	cp build/synth/ptk_lane/ptk_lane.v $(LANE_EQUIV)/synth/in/net.v
	cp -r build/synth/ptk_lane/stages $(LANE_EQUIV)/synth/in/stages
	sed -e 's|@LIBS@|$(SLOW_CELL_LIB)'"'"', '"'"'$(SLOW_MACRO_LIBS)|' $(EQUIV_TEMPLATE) > $(LANE_EQUIV)/synth/job.yaml
	$(call equiv_run,$(LANE_EQUIV)/synth)

equiv-lane-place: build/lane/6_place.v
	rm -rf $(LANE_EQUIV)/place && mkdir -p $(LANE_EQUIV)/place/in
	$(call equiv_reference,ptk_lane,$(LANE_LIST),scan_out,$(LANE_EQUIV)/place)
	$(PYTHON) scripts/netlist_drop_ports.py --ports scan_out build/lane/6_place.v > $(LANE_EQUIV)/place/in/net.v
	cp -r build/synth/ptk_lane/stages $(LANE_EQUIV)/place/in/stages
	sed -e 's|@LIBS@|$(SLOW_CELL_LIB)'"'"', '"'"'$(SLOW_MACRO_LIBS)|' $(EQUIV_TEMPLATE) > $(LANE_EQUIV)/place/job.yaml
	$(call equiv_run,$(LANE_EQUIV)/place)

build/lane/6_place.v: build/lane/reports/timing.rpt
$(LANE_FINAL).v: $(LANE_FINAL).def
$(TOP_FINAL).v: $(TOP_FINAL).def

# MODEL AND SCHEDULE
model-check:
	$(PYTHON) model/crosscheck.py
	$(PYTHON) model/check_tracking.py

# The committed schedule files must be what the script generates
schedule-check:
	@mkdir -p build/schedule
	$(PYTHON) scripts/schedule.py --rtl-dir build/schedule --report build/schedule/schedule_report.txt
	diff -u rtl/lane/ptk_schedule_pkg.sv build/schedule/ptk_schedule_pkg.sv
	diff -u rtl/lane/ptk_schedule_table.sv build/schedule/ptk_schedule_table.sv
	diff -u doc/schedule_report.txt build/schedule/schedule_report.txt

# CONTINUOUS INTEGRATION
# The steps run side by side on at most CI_CORES cores. Each is STEP:CORES or
# STEP:CORES:NEEDS, with the count that its tools are pinned to (8 for the equivalence job).
# ci-builds makes the lane's placement and the top's synthesis once, and the steps that read
# them wait for it. Steps start in the order given, and one that waits holds back those after
# it: equivalence starts as soon as ci-builds ends, on the cores that it and the short first
# steps leave beside the mutant runs.
CI_CORES := 14
CI_STEPS = check-tools:1 ci-builds:$(THREADS) mutants-top:$(MUTANTS_TOP_CORES) mutants-lane:$(MUTANTS_LANE_CORES) \
  model-check:4 grade-test:1 check-floorplan-test:1 check-settings-reset-test:1 check-reset-assertion-test:1 \
  equiv-lane-place:8:ci-builds \
  coverage-top:$(COVERAGE_CORES) coverage-lane:$(COVERAGE_CORES) bench-lane:$(BENCH_CORES) bench-top:$(BENCH_CORES) \
  schedule-check:1 early-lane:$(EARLY_CORES):ci-builds early-top:$(EARLY_CORES):ci-builds \
  flow-checks:$(THREADS):ci-builds flow-checks-test:$(THREADS):ci-builds check-floorplan:1:ci-builds \
  check-settings-reset:1:ci-builds check-reset-assertion:1:ci-builds

.PHONY: ci-builds
ci-builds: place-lane synth-top

ci:
	CI_CORES=$(CI_CORES) scripts/ci.sh $(CI_STEPS)

# Every command the build uses must be installed; a missing one fails at once
check-tools:
	@for tool in $(TOOL_COMMANDS) signoff verilator openroad python3; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "all tools found"

# FLOW CHECKS
# The lane through global placement and scan stitch: constraints that match nothing,
# unconstrained endpoints, illegal macros and unconnected supplies fail the build.
LANE_BLOCK_ENV = FLOW_BLOCK=ptk_lane MACRO_LEFS="$(call macro_lefs,$(LANE_MACROS))" \
  SLOW_LIBS="$(SLOW_CELL_LIB) $(call macro_libs,$(LANE_MACROS),slow_1p08V_125C)" \
  FAST_LIBS="$(FAST_CELL_LIB) $(call macro_libs,$(LANE_MACROS),fast_1p32V_m55C)"

flow-checks: build/lane/checks.log
	$(PYTHON) scripts/check_flow_log.py $<

build/lane/checks.log: build/lane/5_stitch.def flow/lib/checks.tcl $(FLOW_COMMON) flow/ptk_lane/setup.tcl \
    $(wildcard constraints/ptk_lane.*) build/grade/ptk_lane.sdc
	$(PNR_ENV) $(LANE_BLOCK_ENV) FLOW_IN=$< CHECK_EXTRA_SDC= $(PNR) flow/lib/checks.tcl > $@ 2>&1 || (tail -30 $@; exit 1)

# The check must fail on a constraint that matches nothing
flow-checks-test: build/lane/5_stitch.def
	$(PNR_ENV) $(LANE_BLOCK_ENV) FLOW_IN=$< CHECK_EXTRA_SDC=tests/cases/unmatched_constraint.sdc \
	  $(PNR) flow/lib/checks.tcl > build/lane/checks_bad.log 2>&1
	! $(PYTHON) scripts/check_flow_log.py build/lane/checks_bad.log > build/lane/checks_bad.txt
	grep -q "FAIL constraints match something" build/lane/checks_bad.txt
	@tail -1 build/lane/checks_bad.txt

# CHECKS
check-floorplan: build/lane/6_place.def
	$(PYTHON) scripts/check_floorplan.py --def build/lane/6_place.def --settings flow/ptk_lane/setup.tcl \
	  --limits signoff/ptk_lane.limits.toml
ifneq ($(wildcard $(TOP_BUILD)/2_place.def),)
	$(PYTHON) scripts/check_floorplan.py --def $(TOP_BUILD)/2_place.def --settings flow/ptk_top/setup.tcl \
	  --limits signoff/ptk_top.limits.toml --lef $(CELL_LEF) $(foreach lef,$(call macro_lefs,$(TOP_MACROS)),--lef $(lef)) \
	  --lef $(LANE_FLOW_VIEWS)/ptk_lane.lef
endif

# The check must fail on a floorplan with a turned macro and a pin on the east edge
check-floorplan-test:
	! $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad.def \
	  --settings flow/ptk_lane/setup.tcl --limits signoff/ptk_lane.limits.toml > build/check_floorplan_bad.txt
	grep -q "FAIL macro orientation u_cov1.u_macro" build/check_floorplan_bad.txt
	grep -q "FAIL pin side scan_out\[1\]" build/check_floorplan_bad.txt
	@tail -1 build/check_floorplan_bad.txt

# The registers on the settings macros' pins, and those feeding them, keep their clear and set tied off
SETTINGS_RESET_CHECK = $(PYTHON) scripts/check_settings_reset.py --liberty $(SLOW_CELL_LIB) \
  $(foreach lib,$(call macro_libs,$(TOP_MACROS),slow_1p08V_125C),--liberty $(lib)) $(foreach macro,$(TOP_MACROS),--macro $(macro))

check-settings-reset: build/synth/ptk_top/ptk_top.v
	$(SETTINGS_RESET_CHECK) --black-box ptk_lane --netlist $<

# The check must fail on an address register reset from a port, and pass once it is tied off
check-settings-reset-test:
	@mkdir -p build/s5
	! $(SETTINGS_RESET_CHECK) --netlist tests/cases/settings_reset_bad.v > build/s5/settings_reset_bad.txt
	grep -q "stage 1 u_settings.sram_address\[0\].* RESET_B on rst_n" build/s5/settings_reset_bad.txt
	grep -q "stage 2 u_dealer.request_seen.* RESET_B on rst_n" build/s5/settings_reset_bad.txt
	@tail -1 build/s5/settings_reset_bad.txt
	$(SETTINGS_RESET_CHECK) --netlist tests/cases/settings_reset_good.v > build/s5/settings_reset_good.txt
	@tail -1 build/s5/settings_reset_good.txt

# No register outside a reset takes, in its own clock, a net that the reset's assertion
# changes between that clock's edges
RESET_ASSERTION_CHECK = $(PYTHON) scripts/check_reset_assertion.py --liberty $(SLOW_CELL_LIB) \
  $(foreach lib,$(call macro_libs,$(TOP_MACROS),slow_1p08V_125C),--liberty $(lib))

check-reset-assertion: build/synth/ptk_top/ptk_top.v
	$(RESET_ASSERTION_CHECK) --black-box ptk_lane --reset core_rst_n --reset smp_rst_n --reset ring_rst_n \
	  --hold test_mode=0 --hold scan_en=0 --netlist $<

# The check must fail on a read pointer cleared straight from its reset synchronizer, and
# pass once that reset is retimed through two plain flops
check-reset-assertion-test:
	@mkdir -p build/reset_assertion
	! $(RESET_ASSERTION_CHECK) --reset rst_n --netlist tests/cases/reset_assertion_bad.v \
	  > build/reset_assertion/bad.txt
	grep -q "FAIL rst_n: 2 registers outside it" build/reset_assertion/bad.txt
	grep -q "u_dealer.fetch_valid .* pin D in core_clk: rst_n > u_reset.stage2 .* > u_fifo.rd_pointer" \
	  build/reset_assertion/bad.txt
	grep -q "u_dealer.u_fetch_gate.u_cell .* pin GATE in core_clk: rst_n" build/reset_assertion/bad.txt
	! grep -q "^    u_dealer.credit\|^    u_input.pointer_sync" build/reset_assertion/bad.txt
	@tail -1 build/reset_assertion/bad.txt
	$(RESET_ASSERTION_CHECK) --reset rst_n --netlist tests/cases/reset_assertion_good.v \
	  > build/reset_assertion/good.txt
	@tail -1 build/reset_assertion/good.txt

# GATE-LEVEL CHECKS
# The netlists run in the simulator with the kit's cell and memory models: a shift through all
# twelve scan chains, and every control output known once the resets have held for their
# minimum length from an unknown start. Both netlists are those of the ECO stage.
GATE_BUILD := build/gate
LANE_NETLIST_SIM ?= $(LANE_FINAL).v
TOP_NETLIST_SIM ?= $(TOP_FINAL).v
LANE_CHAINS ?= build/lane/5_stitch.chains
TOP_CHAINS ?= $(TOP_BUILD)/2_place.chains
GATE_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach macro,$(LANE_MACROS) $(TOP_MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v)
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --lane-chains $(LANE_CHAINS) --top-chains $(TOP_CHAINS) \
  $(foreach model,$(GATE_MODELS),--model $(model))
RESET_X = $(PYTHON) scripts/reset_x.py $(foreach model,$(GATE_MODELS),--model $(model))
SCAN_BAD := $(GATE_BUILD)/scan_bad
RESET_BAD := $(GATE_BUILD)/reset_bad

.PHONY: scan-shift scan-shift-test reset-x reset-x-test

scan-shift: $(LANE_NETLIST_SIM) $(TOP_NETLIST_SIM) $(LANE_CHAINS) $(TOP_CHAINS)
	$(SCAN_SHIFT) prepare --lane-netlist $(LANE_NETLIST_SIM) --top-netlist $(TOP_NETLIST_SIM) --out $(GATE_BUILD)/scan
	$(call gate_sim,$(GATE_BUILD)/scan/files.f,ptk_scan_tb,$(GATE_BUILD)/scan/sim.log)
	$(SCAN_SHIFT) check --out $(GATE_BUILD)/scan

# The check must fail on a lane chain with one flop taken out and a top chain with two flops swapped
scan-shift-test: $(LANE_NETLIST_SIM) $(TOP_NETLIST_SIM) $(LANE_CHAINS) $(TOP_CHAINS)
	$(SCAN_SHIFT) break --case tests/cases/scan_shift_bad.txt --lane-netlist $(LANE_NETLIST_SIM) \
	  --top-netlist $(TOP_NETLIST_SIM) --out $(SCAN_BAD)
	$(SCAN_SHIFT) prepare --lane-netlist $(SCAN_BAD)/ptk_lane.v --top-netlist $(SCAN_BAD)/ptk_top.v --out $(SCAN_BAD)
	$(call gate_sim,$(SCAN_BAD)/files.f,ptk_scan_tb,$(SCAN_BAD)/sim.log)
	! $(SCAN_SHIFT) check --out $(SCAN_BAD) > $(SCAN_BAD)/check.txt
	grep -q "^ *1  core_clk .*FAIL.*length differs" $(SCAN_BAD)/check.txt
	grep -q "top scan_in\[8\]: flop 10 is" $(SCAN_BAD)/check.txt
	@tail -8 $(SCAN_BAD)/check.txt

reset-x: $(LANE_NETLIST_SIM) $(TOP_NETLIST_SIM)
	$(RESET_X) files --lane-netlist $(LANE_NETLIST_SIM) --top-netlist $(TOP_NETLIST_SIM) --out $(GATE_BUILD)/reset_netlist
	$(call gate_sim,$(GATE_BUILD)/reset_netlist/files.f,ptk_reset_x_tb,$(GATE_BUILD)/reset_netlist/sim.log)
	$(RESET_X) check --log $(GATE_BUILD)/reset_netlist/sim.log --label netlist
	$(RESET_X) files --design designs/ptk_top.json --out $(GATE_BUILD)/reset_rtl
	$(call gate_sim,$(GATE_BUILD)/reset_rtl/files.f,ptk_reset_x_tb,$(GATE_BUILD)/reset_rtl/sim.log)
	$(RESET_X) check --log $(GATE_BUILD)/reset_rtl/sim.log --label RTL

# The check must fail on a top netlist whose m_axis_tvalid register has lost its reset
reset-x-test: $(LANE_NETLIST_SIM) $(TOP_NETLIST_SIM)
	$(RESET_X) break --case tests/cases/reset_x_bad.txt --lane-netlist $(LANE_NETLIST_SIM) \
	  --top-netlist $(TOP_NETLIST_SIM) --out $(RESET_BAD)
	$(RESET_X) files --lane-netlist $(LANE_NETLIST_SIM) --top-netlist $(RESET_BAD)/ptk_top.v --out $(RESET_BAD)
	$(call gate_sim,$(RESET_BAD)/files.f,ptk_reset_x_tb,$(RESET_BAD)/sim.log)
	! $(RESET_X) check --log $(RESET_BAD)/sim.log --label "bad netlist" > $(RESET_BAD)/check.txt
	grep -q "CHECK m_axis_tvalid unknown .*FAIL" $(RESET_BAD)/check.txt
	@tail -1 $(RESET_BAD)/check.txt

# PICTURES
# The routed levels are drawn from their GDS with the kit's layer colours
pictures: build/pictures/ptk_lane_routed.png build/pictures/ptk_top_routed.png

build/pictures/ptk_lane_routed.png: build/lane/ptk_lane.gds scripts/gds_picture.py
build/pictures/ptk_top_routed.png: build/top/ptk_top.gds scripts/gds_picture.py
build/pictures/%_routed.png:
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/gds_picture.py --gds $< --layers $(PLATFORM_DIR)/sg13g2.lyp \
	  --out $@ --width 1200

placed-pictures: build/lane/pictures/ptk_lane_placed.png $(if $(wildcard $(TOP_BUILD)/2_place.def),build/top/pictures/ptk_top_placed.png)

build/top/pictures/ptk_top_placed.png: $(TOP_BUILD)/2_place.def flow/ptk_top/picture_cells.py
	@mkdir -p $(@D)
	$(TOP_ENV) PICTURE_DEF=$< PICTURE_PNG=$@ $(PYTHON_EXE) flow/ptk_top/picture_cells.py > $(@D)/pictures.log 2>&1

build/lane/pictures/ptk_lane_placed.png: build/lane/6_place.def scripts/pictures.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_OUT=$@ TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	  MACRO_LEFS="$(call macro_lefs,$(LANE_MACROS))" openroad -no_init -exit scripts/pictures.tcl > $(@D)/pictures.log 2>&1
	@ls -l $@

# SIGN-OFF
# Each level's run has an output folder of its own and a fixed core count, so that the CI
# steps can run side by side and a run repeats at the same count. The top's mutant runs get
# the most cores, because a mutant whose analysis does not finish stays a survivor.
.PHONY: coverage bench-lane bench-top coverage-lane coverage-top mutants-lane mutants-top early-lane early-top
override BENCH_CORES := 2
override COVERAGE_CORES := 2
override MUTANTS_LANE_CORES := 2
override MUTANTS_TOP_CORES := 4
override EARLY_CORES := 2

# Both levels run even when the first fails, and the target fails if either does
bench coverage mutants early:
	$(MAKE) --no-print-directory -k $@-lane $@-top

bench-lane:
	signoff run signoff/ptk_lane.toml --only lock,design,bench -j $(BENCH_CORES) --out build/signoff/bench_lane

bench-top:
	signoff run signoff/ptk_top.toml --only lock,design,bench -j $(BENCH_CORES) --out build/signoff/bench_top

coverage-lane:
	signoff run signoff/ptk_lane.toml --only coverage -j $(COVERAGE_CORES) --out build/signoff/coverage_lane

coverage-top:
	signoff run signoff/ptk_top.toml --only coverage -j $(COVERAGE_CORES) --out build/signoff/coverage_top

mutants-lane:
	signoff run signoff/ptk_lane.toml --only mutants -j $(MUTANTS_LANE_CORES) --out build/signoff/mutants_lane

mutants-top:
	signoff run signoff/ptk_top.toml --only mutants -j $(MUTANTS_TOP_CORES) --out build/signoff/mutants_top

early-lane: build/lane/6_place.def
	signoff run signoff/ptk_lane.toml --early build/lane/6_place.def -j $(EARLY_CORES) --out build/signoff/early_lane

early-top: build/synth/ptk_top/ptk_top.v
	signoff run signoff/ptk_top.toml --early $(if $(wildcard $(TOP_BUILD)/2_place.def),$(TOP_BUILD)/2_place.def,build/synth/ptk_top/ptk_top.v) \
	  -j $(EARLY_CORES) --out build/signoff/early_top

# Rebuilds both levels to GDS, runs the whole sign-off of each and then the project's own
# checks. Every one of them runs, and the target fails if any failed.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run.
OWN_CHECKS := scan-shift reset-x
SIGNOFF_ARGS ?=

signoff: gds-lane lane-views gds-top
	status=0; \
	signoff run signoff/ptk_lane.toml $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/ptk_top.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	exit $$status

# OWN REPORTS
# Flat timing over both levels, the floorplan and the clock nets' layers. They read the sign-off
# runs' layouts and parasitics, so they run after make signoff and stay out of CI_STEPS. Their
# inputs are no prerequisites, because a missing input must fail the report, not start a build.
.PHONY: flat-timing flat-timing-test flat-standin floorplan-report floorplan-report-test clock-nets clock-nets-test
OWN_CHECKS += flat-timing floorplan-report clock-nets
REPORTS := build/reports
LANE_SIGNOFF := build/signoff/ptk_lane
TOP_SIGNOFF := build/signoff/ptk_top
LANE_ROUTED_DEF ?= $(LANE_FINAL).def
TOP_ROUTED_DEF ?= $(TOP_FINAL).def

# FLAT_TOP=standin takes the top's netlist and estimated parasitics from TOP_ROUTED_DEF,
# until the top's sign-off run exists
FLAT_TOP ?= signoff
ifeq ($(FLAT_TOP),standin)
FLAT_TOP_NETLIST ?= $(REPORTS)/standin/top.v
FLAT_TOP_SPEF_SLOW ?= $(REPORTS)/standin/top_slow.spef
FLAT_TOP_SPEF_FAST ?= $(REPORTS)/standin/top_fast.spef
FLAT_INPUTS := flat-standin
else
FLAT_TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
FLAT_TOP_SPEF_SLOW ?= $(TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef
FLAT_TOP_SPEF_FAST ?= $(TOP_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
endif
FLAT_LANE_NETLIST ?= $(LANE_SIGNOFF)/layout/final.v
FLAT_LANE_SPEF_SLOW ?= $(LANE_SIGNOFF)/parasitics/slow_1p08V_125C.spef
FLAT_LANE_SPEF_FAST ?= $(LANE_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
FLAT_SESSION ?= $(PNR)
FLAT_LIMITS := --insertion 5.1 --skew 0.7 --lane-spread 0.3 --trunk-mismatch 0.1 --top-offset 0.25
FLAT_TIMING = $(PYTHON) scripts/flat_timing.py --sta "$(FLAT_SESSION)" --source "$(FLAT_TOP) top" \
  --top-netlist $(FLAT_TOP_NETLIST) --top-spef slow=$(FLAT_TOP_SPEF_SLOW) --top-spef fast=$(FLAT_TOP_SPEF_FAST) \
  --lane-netlist $(FLAT_LANE_NETLIST) --lane-spef slow=$(FLAT_LANE_SPEF_SLOW) --lane-spef fast=$(FLAT_LANE_SPEF_FAST) \
  $(foreach lib,$(SLOW_CELL_LIB) $(call macro_libs,$(LANE_MACROS) $(TOP_MACROS),slow_1p08V_125C),--liberty slow=$(lib)) \
  $(foreach lib,$(FAST_CELL_LIB) $(call macro_libs,$(LANE_MACROS) $(TOP_MACROS),fast_1p32V_m55C),--liberty fast=$(lib)) \
  --sdc func=constraints/ptk_top.func.sdc --sdc shift=constraints/ptk_top.shift.sdc

flat-timing: $(FLAT_INPUTS)
	$(FLAT_TIMING) $(FLAT_LIMITS) --jobs 2 --out $(REPORTS)/flat

# OpenROAD writes the stand-in, because the layout tool's SPEF of the same estimate leaves out
# about 400 of the top's nets
flat-standin:
	@mkdir -p $(REPORTS)/standin
	$(PNR_ENV) $(TOP_BLOCK_ENV) STANDIN_DEF=$(TOP_ROUTED_DEF) STANDIN_DIR=$(REPORTS)/standin \
	  openroad -no_init -exit scripts/flat_standin_spef.tcl > $(REPORTS)/standin/standin.log 2>&1 \
	  || (tail -30 $(REPORTS)/standin/standin.log; exit 1)

# The check must fail on an empty lane SPEF, one that holds a single net, and a skew limit
# below the measured skew
flat-timing-test: $(FLAT_INPUTS)
	@mkdir -p $(REPORTS)/flat_bad
	! $(FLAT_TIMING) $(FLAT_LIMITS) --lane-spef slow=tests/cases/flat_empty.spef \
	  --out $(REPORTS)/flat_bad/missing > $(REPORTS)/flat_bad/missing.txt
	grep -q "FAIL input missing, empty or unreadable: lane SPEF tests/cases/flat_empty.spef" $(REPORTS)/flat_bad/missing.txt
	! $(FLAT_TIMING) $(FLAT_LIMITS) --lane-spef slow=tests/cases/flat_one_net.spef --sessions func:slow \
	  --out $(REPORTS)/flat_bad/one_net > $(REPORTS)/flat_bad/one_net.txt
	grep -q "FAIL session func slow: FAIL parasitics: .* drivers with loads have none" $(REPORTS)/flat_bad/one_net.txt
	! $(FLAT_TIMING) $(FLAT_LIMITS) --skew 0.05 --judge-only --out $(REPORTS)/flat > $(REPORTS)/flat_bad/skew.txt
	grep -q "FAIL skew core_clk func slow" $(REPORTS)/flat_bad/skew.txt
	@grep -h "FAIL input\|FAIL session\|FAIL skew core_clk func slow" $(REPORTS)/flat_bad/*.txt | cut -c1-160

FLOORPLAN_REPORT = $(PYTHON) scripts/floorplan_report.py --lane-settings flow/ptk_lane/setup.tcl \
  --top-settings flow/ptk_top/setup.tcl $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(call macro_lefs,$(LANE_MACROS) $(TOP_MACROS)),--lef $(lef))

floorplan-report:
	$(FLOORPLAN_REPORT) --lane-def $(LANE_ROUTED_DEF) --lane-placed-def build/lane/6_place.def --top-def $(TOP_ROUTED_DEF) \
	  --clocks $(REPORTS)/flat/clocks.json --out $(REPORTS)/floorplan.txt

# The check must fail on a top whose third channel is 60 um wide, and on a placed lane at 65%
floorplan-report-test:
	@mkdir -p $(REPORTS)
	! $(FLOORPLAN_REPORT) --lane-def tests/cases/floorplan_report_lane.def --lane-placed-def tests/cases/floorplan_report_lane.def \
	  --top-def tests/cases/floorplan_report_wide.def --out $(REPORTS)/floorplan_bad.txt > /dev/null
	grep -q "FAIL channel u_lane2 u_lane3: 60.00 um" $(REPORTS)/floorplan_bad.txt
	grep -q "PASS channel u_lane1 u_lane2: 40.00 um" $(REPORTS)/floorplan_bad.txt
	! $(FLOORPLAN_REPORT) --lane-def tests/cases/floorplan_report_lane.def --lane-placed-def tests/cases/floorplan_report_lane_full.def \
	  --top-def tests/cases/floorplan_report_wide.def --out $(REPORTS)/floorplan_full.txt > /dev/null
	grep -q "FAIL utilization ptk_lane: 65.33% of the core at placement, 6.40% routed" $(REPORTS)/floorplan_full.txt
	@grep "channel" $(REPORTS)/floorplan_bad.txt
	@grep "utilization ptk_lane" $(REPORTS)/floorplan_full.txt

CLOCK_NETS = $(PYTHON) scripts/clock_nets.py --lef $(TECH_LEF) --lef $(CELL_LEF) \
  $(foreach lef,$(call macro_lefs,$(LANE_MACROS) $(TOP_MACROS)),--lef $(lef))

clock-nets:
	status=0; \
	$(CLOCK_NETS) --def $(LANE_ROUTED_DEF) --level ptk_lane --out $(REPORTS)/clock_nets_ptk_lane.txt || status=1; \
	$(CLOCK_NETS) --def $(TOP_ROUTED_DEF) --level ptk_top --lef $(LANE_FLOW_VIEWS)/ptk_lane.lef --block ptk_lane \
	  --out $(REPORTS)/clock_nets_ptk_top.txt || status=1; \
	exit $$status

# The check must fail on a tree net on Metal2 and a trunk at the default width, and pass a net
# on Metal4 and Metal5 at the double width
clock-nets-test:
	! $(CLOCK_NETS) --def tests/cases/clock_nets_bad.def --level test --out $(REPORTS)/clock_nets_bad.txt > /dev/null
	grep -q "^EXCEPTION  clk_branch .*Metal2 wire" $(REPORTS)/clock_nets_bad.txt
	grep -q "^EXCEPTION  clk_trunk .*default rule" $(REPORTS)/clock_nets_bad.txt
	grep -q "^OK  *clk_root " $(REPORTS)/clock_nets_bad.txt
	@tail -1 $(REPORTS)/clock_nets_bad.txt
	! $(CLOCK_NETS) --def tests/cases/clock_nets_reach.def --level test --out $(REPORTS)/clock_nets_reach.txt > /dev/null
	grep -q "^OK  *clk_near " $(REPORTS)/clock_nets_reach.txt
	grep -q "^EXCEPTION  clk_far " $(REPORTS)/clock_nets_reach.txt
	@tail -1 $(REPORTS)/clock_nets_reach.txt

# TOP VIEW CHECK
# The top's functional Liberty at the slow and fast corners against flat timing of the routed
# block at its ports, both with ideal drivers and no derates. It reads the sign-off runs'
# netlists and parasitics like flat timing, so it runs after make signoff. The tolerances are
# derived in the own checks' note.
.PHONY: top-view-check top-view-check-test
OWN_CHECKS += top-view-check
TOP_VIEW_LIMITS := --tolerance slow=0.291 --tolerance fast=0.125 --latency-tolerance slow=0.202 --latency-tolerance fast=0.068
TOP_VIEW_SPEFS = --top-spef slow=$(FLAT_TOP_SPEF_SLOW) --top-spef fast=$(FLAT_TOP_SPEF_FAST) \
  --lane-spef slow=$(FLAT_LANE_SPEF_SLOW) --lane-spef fast=$(FLAT_LANE_SPEF_FAST)
TOP_VIEW_CHECK = $(PYTHON) scripts/top_view_check.py --sta "$(FLAT_SESSION)" \
  --top-netlist $(FLAT_TOP_NETLIST) --lane-netlist $(FLAT_LANE_NETLIST) $(TOP_VIEW_SPEFS) \
  $(foreach lib,$(SLOW_CELL_LIB) $(call macro_libs,$(LANE_MACROS) $(TOP_MACROS),slow_1p08V_125C),--liberty slow=$(lib)) \
  $(foreach lib,$(FAST_CELL_LIB) $(call macro_libs,$(LANE_MACROS) $(TOP_MACROS),fast_1p32V_m55C),--liberty fast=$(lib)) \
  --view slow=$(TOP_HANDOFF)/ptk_top_func_slow.lib --view fast=$(TOP_HANDOFF)/ptk_top_func_fast.lib \
  --sdc constraints/ptk_top.func.sdc $(TOP_VIEW_LIMITS)

top-view-check: $(TOP_HANDOFF)/ptk_top_func_slow.lib $(TOP_HANDOFF)/ptk_top_func_fast.lib
	$(TOP_VIEW_CHECK) --out $(REPORTS)/top_view

# The same check with the hand-off parasitics of both levels on the flat side, the parasitics
# that the views are written from. The sign-off's extraction gives double-width wire the
# resistance of the minimum width, and this check shows how much of a difference comes from it.
.PHONY: top-view-check-handoff
OWN_CHECKS += top-view-check-handoff
top-view-check-handoff: TOP_VIEW_SPEFS = --top-spef slow=$(TOP_HANDOFF)/ptk_top_slow.spef \
  --top-spef fast=$(TOP_HANDOFF)/ptk_top_fast.spef --lane-spef slow=$(LANE_HANDOFF)/ptk_lane_slow.spef \
  --lane-spef fast=$(LANE_HANDOFF)/ptk_lane_fast.spef
top-view-check-handoff: $(TOP_HANDOFF)/ptk_top_func_slow.lib $(TOP_HANDOFF)/ptk_top_func_fast.lib \
    $(foreach corner,slow fast,$(TOP_HANDOFF)/ptk_top_$(corner).spef $(LANE_HANDOFF)/ptk_lane_$(corner).spef)
	$(TOP_VIEW_CHECK) --out $(REPORTS)/top_view_handoff

# The check must fail on a copy of the views whose setup arc from m_axis_tready is 0.3 ns shorter
top-view-check-test: $(TOP_HANDOFF)/ptk_top_func_slow.lib $(TOP_HANDOFF)/ptk_top_func_fast.lib
	@mkdir -p $(REPORTS)/top_view_bad
	! $(TOP_VIEW_CHECK) --edit tests/cases/top_view_short_arc.txt --out $(REPORTS)/top_view_bad \
	  > $(REPORTS)/top_view_bad/check.txt
	grep -q "PASS edited view slow" $(REPORTS)/top_view_bad/check.txt
	grep -q "FAIL port m_axis_tready func slow: .*(setup, core_clk)" $(REPORTS)/top_view_bad/check.txt
	@grep "m_axis_tready func" $(REPORTS)/top_view_bad/check.txt
