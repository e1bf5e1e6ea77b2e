# Malanga-EWA: synthesis, layout, GDS and views

SHELL := /bin/bash
DESIGN := malanga_ewa
THREADS ?= 8

# Level: malanga_ewa, or the nine-bank derivative malanga_ewa_r8. Both are
# built from the same RTL with the top module malanga_ewa, and differ by the
# defines of their design description, their flow settings and test data.
LEVELS := malanga_ewa malanga_ewa_r8
LEVEL ?= malanga_ewa
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL is $(LEVEL), not one of $(LEVELS))
endif
ifeq ($(LEVEL),malanga_ewa)
LEVEL_DESCRIPTION := design.json
else
LEVEL_DESCRIPTION := designs/$(LEVEL).json
endif
LEVEL_SETTINGS := flow/levels/$(LEVEL).tcl
BUILD_DIR ?= build/$(LEVEL)
# On the levels named here, spare clusters join the layout after the scan
# stitch, so that the chains never hold them. The included make files read
# this list too.
SPARE_LEVELS := malanga_ewa_r8

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs
REPORTS := $(BUILD_DIR)/reports

# Sources, defines and test data of the level. The design's defines reach
# synthesis and the equivalence reference, and the bench's the testbench
# in both simulators; the two lists must be equal.
description_field = $(shell python3 -c "import json; d = json.load(open('$(LEVEL_DESCRIPTION)')); print(' '.join($(1)))")
RTL_FILES := $(call description_field,d['files'])
LEVEL_DEFINES := $(call description_field,d.get('defines') or [])
LEVEL_BENCH_DEFINES := $(call description_field,d['bench'].get('defines') or [])
LEVEL_CASES := $(call description_field,d['bench']['data'][:1])
ifneq ($(LEVEL_DEFINES),$(LEVEL_BENCH_DEFINES))
$(error $(LEVEL_DESCRIPTION): the design defines "$(LEVEL_DEFINES)" and the bench "$(LEVEL_BENCH_DEFINES)")
endif
ifeq ($(RTL_FILES),)
$(error $(LEVEL_DESCRIPTION) names no RTL files)
endif
LEVEL_DEFINE_OPTIONS := $(addprefix -D,$(LEVEL_DEFINES))
LEVEL_ROWS := $(or $(patsubst EWA_ROWS=%,%,$(filter EWA_ROWS=%,$(LEVEL_DEFINES))),7)
export FLOW_LEVEL := $(LEVEL)

# Test folders of the level
BENCH_DIR ?= $(BUILD_DIR)/bench
PORT_TRACE_DIR ?= $(BUILD_DIR)/port_trace
SCENARIO_FAULTS_DIR ?= $(BUILD_DIR)/scenario_faults

SDC_FUNC := constraints/clocks_func.sdc constraints/case_func.sdc constraints/environment.sdc \
            constraints/ports_func.sdc constraints/crossings.sdc
SDC_SHIFT := constraints/clocks_shift.sdc constraints/case_shift.sdc constraints/environment.sdc \
             constraints/ports_shift.sdc constraints/crossings.sdc
# The layout's own case values for the test pins
SDC_FLOW := constraints/clocks_func.sdc constraints/case_flow.sdc constraints/environment.sdc \
            constraints/ports_func.sdc constraints/crossings.sdc

KIT := $(PDK_ROOT)/sky130A/libs.ref
KIT_FILES := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
             $(KIT)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
             $(KIT)/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
             $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
             $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

include tools/tools.mk
include tests/bench.mk
include tests/port_trace.mk
include tests/scenario_faults.mk
include tests/flags_contract.mk
include tests/read_check.mk
include ci.mk
include formal/formal.mk

# Every layout reads the foundry's kit update
export FLOW_KIT_DIR = $(abspath $(KIT_UPDATE_DIR))

# Stage keys
# A stage is redone when the content of its inputs changes. Each key hashes
# the stage's own files and the key of the stage before it, and names the
# stamp that the stage leaves.
content_key = $(shell { echo '$(1)'; cat $(2); } | sha256sum | cut -c1-16)

include kit/kit.mk

KIT_KEY := $(call content_key,kit $(KIT_UPDATE_KEY),flow/sram_views.tcl $(KIT_FILES))
SYNTH_KEY := $(call content_key,$(KIT_KEY) $(DESIGN) $(LEVEL) $(LEVEL_DEFINES) $(RTL_FILES),$(RTL_FILES) $(SDC_FLOW) $(TOOL_FILES) \
                                  flow/settings.tcl $(LEVEL_DESCRIPTION) $(LEVEL_SETTINGS))
FLOORPLAN_KEY := $(call content_key,$(SYNTH_KEY),flow/floorplan.tcl flow/common.tcl flow/settings.tcl $(LEVEL_SETTINGS) \
                                                  doc/$(LEVEL).pins)
POWER_GRID_KEY := $(call content_key,$(FLOORPLAN_KEY),flow/power_grid.tcl)
SCAN_SWAP_KEY := $(call content_key,$(POWER_GRID_KEY),flow/scan_swap.tcl)
WORKLOAD_VCD_KEY := $(call content_key,$(SYNTH_KEY),tests/workload_ports.sv $(BENCH_TB) \
                                                     $(wildcard $(LEVEL_CASES)/rows.hex $(LEVEL_CASES)/workload/*))
GLOBAL_PLACE_KEY := $(call content_key,$(SCAN_SWAP_KEY) $(WORKLOAD_VCD_KEY),flow/global_place.tcl)
SCAN_STITCH_KEY := $(call content_key,$(GLOBAL_PLACE_KEY),flow/scan_stitch.tcl)
ifneq ($(filter $(LEVEL),$(SPARE_LEVELS)),)
SPARES_KEY := $(call content_key,$(SCAN_STITCH_KEY),flow/spares.tcl flow/band.tcl)
STITCHED_STAGE := 6_spares
STITCHED_STAMP = $(STAMPS)/6_spares.$(SPARES_KEY)
DETAIL_PLACE_KEY := $(call content_key,$(SPARES_KEY),flow/detail_place.tcl)
else
STITCHED_STAGE := 6_scan_stitch
STITCHED_STAMP = $(STAMPS)/6_scan_stitch.$(SCAN_STITCH_KEY)
DETAIL_PLACE_KEY := $(call content_key,$(SCAN_STITCH_KEY),flow/detail_place.tcl)
endif
CLOCK_TREE_KEY := $(call content_key,$(DETAIL_PLACE_KEY),flow/clock_tree.tcl)
GLOBAL_ROUTE_KEY := $(call content_key,$(CLOCK_TREE_KEY),flow/global_route.tcl)
DETAIL_ROUTE_KEY := $(call content_key,$(GLOBAL_ROUTE_KEY),flow/detail_route.tcl $(LAYOUT_HOOKS))
# The open antenna check reads every level's routed layout. On the levels
# named here, an ECO adds diodes where it finds an input pin unprotected;
# on the others its list is a report, and the layout goes on unchanged.
ANTENNA_ECO_LEVELS := malanga_ewa_r8
ANTENNA_LIST_KEY := $(call content_key,$(DETAIL_ROUTE_KEY),scripts/antenna_check.tcl)
ANTENNA_LIST_STAMP = $(STAMPS)/10_antenna_list.$(ANTENNA_LIST_KEY)
ifneq ($(filter $(LEVEL),$(ANTENNA_ECO_LEVELS)),)
ANTENNA_ECO_KEY := $(call content_key,$(ANTENNA_LIST_KEY),flow/antenna_eco.tcl)
ANTENNA_CLEAN_KEY := $(call content_key,$(ANTENNA_ECO_KEY),scripts/antenna_check.tcl)
ROUTED_STAGE := 10_antenna_eco
ROUTED_STAMP = $(STAMPS)/10_antenna_clean.$(ANTENNA_CLEAN_KEY)
FILL_KEY := $(call content_key,$(ANTENNA_CLEAN_KEY),flow/fill.tcl)
else
ROUTED_STAGE := 10_detail_route
ROUTED_STAMP = $(STAMPS)/10_detail_route.$(DETAIL_ROUTE_KEY)
FILL_KEY := $(call content_key,$(DETAIL_ROUTE_KEY),flow/fill.tcl)
endif
FINAL_KEY := $(call content_key,$(FILL_KEY),flow/final.tcl)
GDS_KEY := $(call content_key,$(FINAL_KEY),flow/gds.py)
VIEWS_KEY := $(call content_key,$(FINAL_KEY),flow/views.tcl)

SRAM_LIB := $(BUILD_DIR)/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_LEF := $(BUILD_DIR)/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef
NETLIST := $(BUILD_DIR)/1_synth.v
PLACED_DEF := $(BUILD_DIR)/7_detail_place.def
FINAL_DIR := $(BUILD_DIR)/final

include scripts/power.mk

LAYOUT_ENV = FLOW_THREADS=$(THREADS) FLOW_TOP=$(DESIGN) FLOW_NAME=$(LEVEL) FLOW_ANTENNA_PINS=$(BUILD_DIR)/antenna_routed.txt FLOW_SRAM_LIB=$(SRAM_LIB) FLOW_SRAM_LEF=$(SRAM_LEF) \
             FLOW_FINAL_DIR=$(FINAL_DIR) FLOW_HOOKS=$(LAYOUT_HOOKS) \
             FLOW_SDC="$(SDC_FLOW)" FLOW_NETLIST=$(NETLIST) FLOW_REPORTS=$(REPORTS) \
             FLOW_SCAN_CHAINS=$(BUILD_DIR)/scan_chains.txt \
             FLOW_POWER_VCD=$(WORKLOAD_VCD) FLOW_POWER_SCOPE=$(BENCH_TOP)/dut

# $(call layout_stage,SCRIPT,INPUT,STAGE): runs flow/SCRIPT.tcl on INPUT and writes STAGE.odb and STAGE.def
define layout_stage
	@mkdir -p $(STAMPS) $(LOGS) $(REPORTS)
	@rm -f $(STAMPS)/$(3).*
	@echo "$(3): flow/$(1).tcl on $(2)"
	@$(LAYOUT_ENV) FLOW_INPUT=$(2) FLOW_ODB=$(BUILD_DIR)/$(3).odb FLOW_DEF=$(BUILD_DIR)/$(3).def \
	  /usr/bin/time -f "%e s" -o $(LOGS)/$(3).time \
	  $(RUN_LAYOUT) flow/$(1).tcl > $(LOGS)/$(3).log 2>&1 || { tail -20 $(LOGS)/$(3).log; exit 1; }
	@echo "$(3): `cat $(LOGS)/$(3).time`"
	@touch $@
endef

.PHONY: clock-arrivals all synth floorplan power_grid scan_swap global_place scan_stitch place clock_tree \
        global_route route fill final gds views handoff pin-order reports picture route-picture \
        layout-picture check-floorplan check-final-floorplan test-floorplan-check signoff signoff-early check-pin-order test-pin-order-check clean

all: handoff

# Views and reports for the chip
handoff: gds views pin-order reports

# Pin order of the final layout, for the neighbors
pin-order: final
	PIN_ORDER_NAME=$(LEVEL) PIN_ORDER_DEF=$(FINAL_DIR)/$(LEVEL).def PIN_ORDER_SRAM_LEF=$(SRAM_LEF) PIN_ORDER_FILE=$(FINAL_DIR)/$(LEVEL).pins \
	  openroad -no_splash -exit scripts/pin_order.tcl > $(LOGS)/pin_order.log 2>&1 || { tail -5 $(LOGS)/pin_order.log; exit 1; }

# Run-time copy of the SRAM view, after the kit update
$(STAMPS)/kit.$(KIT_KEY): $(KIT_UPDATE_STAMP)
	@mkdir -p $(STAMPS)
	@rm -f $(STAMPS)/kit.*
	tclsh flow/sram_views.tcl $(SRAM_LIB) $(SRAM_LEF)
	@touch $@

# Synthesis
$(STAMPS)/1_synth.$(SYNTH_KEY): $(STAMPS)/kit.$(KIT_KEY)
	@mkdir -p $(STAMPS) $(LOGS) $(REPORTS)
	@rm -f $(STAMPS)/1_synth.*
	@echo "1_synth: $(words $(RTL_FILES)) source files"
	@SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(RTL_FILES)" SYNTH_DEFINES="$(LEVEL_DEFINES)" SYNTH_SDC="$(SDC_FLOW)" SYNTH_SRAM_LIB=$(SRAM_LIB) \
	  SYNTH_NETLIST=$(NETLIST) SYNTH_REPORTS=$(REPORTS) SYNTH_STAGES=$(BUILD_DIR)/synth_stages \
	  SYNTH_THREADS=$(THREADS) /usr/bin/time -f "%e s" -o $(LOGS)/1_synth.time \
	  $(RUN_SYNTHESIS) > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@tclsh scripts/cells_by_unit.tcl $(NETLIST) > $(REPORTS)/synth_units.rpt
	@echo "1_synth: `cat $(LOGS)/1_synth.time`"
	@cat $(REPORTS)/synth_units.rpt
	@touch $@

# Layout stages, each from the checkpoint of the one before
$(STAMPS)/2_floorplan.$(FLOORPLAN_KEY): $(STAMPS)/1_synth.$(SYNTH_KEY)
	$(call layout_stage,floorplan,$(NETLIST),2_floorplan)

$(STAMPS)/3_power_grid.$(POWER_GRID_KEY): $(STAMPS)/2_floorplan.$(FLOORPLAN_KEY)
	$(call layout_stage,power_grid,$(BUILD_DIR)/2_floorplan.odb,3_power_grid)

$(STAMPS)/4_scan_swap.$(SCAN_SWAP_KEY): $(STAMPS)/3_power_grid.$(POWER_GRID_KEY)
	$(call layout_stage,scan_swap,$(BUILD_DIR)/3_power_grid.odb,4_scan_swap)

# The workload's ports, dumped from the RTL, which placement and repair
# play to price power
WORKLOAD_VCD := $(BUILD_DIR)/workload_ports.vcd

$(STAMPS)/workload_vcd.$(WORKLOAD_VCD_KEY): $(STAMPS)/1_synth.$(SYNTH_KEY)
	@mkdir -p $(STAMPS) $(LOGS)
	@rm -f $(STAMPS)/workload_vcd.*
	@printf '%s\n' $(LEVEL_DEFINE_OPTIONS) $(BENCH_CELL_OPTIONS) $(RTL_FILES) $(BENCH_TB) tests/workload_ports.sv \
	  > $(BUILD_DIR)/workload_ports.f
	$(RUN_SIMULATOR) -f $(BUILD_DIR)/workload_ports.f +test=workload +seed=1 +period_ns=12.35 \
	  +port_vcd=$(WORKLOAD_VCD) > $(LOGS)/workload_vcd.log 2>&1 || { tail -20 $(LOGS)/workload_vcd.log; exit 1; }
	@grep -q "^BENCH PASS" $(LOGS)/workload_vcd.log || { tail -20 $(LOGS)/workload_vcd.log; exit 1; }
	@touch $@

$(STAMPS)/5_global_place.$(GLOBAL_PLACE_KEY): $(STAMPS)/4_scan_swap.$(SCAN_SWAP_KEY) $(STAMPS)/workload_vcd.$(WORKLOAD_VCD_KEY)
	$(call layout_stage,global_place,$(BUILD_DIR)/4_scan_swap.odb,5_global_place)

$(STAMPS)/6_scan_stitch.$(SCAN_STITCH_KEY): $(STAMPS)/5_global_place.$(GLOBAL_PLACE_KEY)
	$(call layout_stage,scan_stitch,$(BUILD_DIR)/5_global_place.odb,6_scan_stitch)

$(STAMPS)/6_spares.$(SPARES_KEY): $(STAMPS)/6_scan_stitch.$(SCAN_STITCH_KEY)
	$(call layout_stage,spares,$(BUILD_DIR)/6_scan_stitch.odb,6_spares)

$(STAMPS)/7_detail_place.$(DETAIL_PLACE_KEY): $(STITCHED_STAMP)
	$(call layout_stage,detail_place,$(BUILD_DIR)/$(STITCHED_STAGE).odb,7_detail_place)
	@cat $(REPORTS)/placed_summary.rpt

$(STAMPS)/8_clock_tree.$(CLOCK_TREE_KEY): $(STAMPS)/7_detail_place.$(DETAIL_PLACE_KEY)
	$(call layout_stage,clock_tree,$(BUILD_DIR)/7_detail_place.odb,8_clock_tree)
	@cat $(REPORTS)/clock_tree_summary.rpt

$(STAMPS)/9_global_route.$(GLOBAL_ROUTE_KEY): $(STAMPS)/8_clock_tree.$(CLOCK_TREE_KEY)
	$(call layout_stage,global_route,$(BUILD_DIR)/8_clock_tree.odb,9_global_route)
	@cat $(REPORTS)/global_route_summary.rpt

$(STAMPS)/10_detail_route.$(DETAIL_ROUTE_KEY): $(STAMPS)/9_global_route.$(GLOBAL_ROUTE_KEY)
	$(call layout_stage,detail_route,$(BUILD_DIR)/9_global_route.odb,10_detail_route)

# The open antenna check on a routed DEF: $(call antenna_check,DEF,NAME)
# writes NAME.rpt and NAME.txt, the pins that break a rule
define antenna_check
	@mkdir -p $(LOGS) $(REPORTS)
	@ANTENNA_DEF=$(1) ANTENNA_SRAM_LEF=$(SRAM_LEF) ANTENNA_REPORT=$(REPORTS)/$(2).rpt ANTENNA_LIST=$(BUILD_DIR)/$(2).txt \
	  openroad -no_splash -exit scripts/antenna_check.tcl > $(LOGS)/$(2).log 2>&1 || { tail -20 $(LOGS)/$(2).log; exit 1; }
	@grep "^antenna:" $(LOGS)/$(2).log
endef

$(ANTENNA_LIST_STAMP): $(STAMPS)/10_detail_route.$(DETAIL_ROUTE_KEY)
	@rm -f $(STAMPS)/10_antenna_list.*
	$(call antenna_check,$(BUILD_DIR)/10_detail_route.def,antenna_routed)
	$(if $(filter $(LEVEL),$(ANTENNA_ECO_LEVELS)),,@echo "antenna: a report only at $(LEVEL); the layout goes on as routed")
	@touch $@

$(STAMPS)/10_antenna_eco.$(ANTENNA_ECO_KEY): $(STAMPS)/10_antenna_list.$(ANTENNA_LIST_KEY)
	$(call layout_stage,antenna_eco,$(BUILD_DIR)/10_detail_route.odb,10_antenna_eco)

# After the ECO no pin may break a rule
$(STAMPS)/10_antenna_clean.$(ANTENNA_CLEAN_KEY): $(STAMPS)/10_antenna_eco.$(ANTENNA_ECO_KEY)
	@rm -f $(STAMPS)/10_antenna_clean.*
	$(call antenna_check,$(BUILD_DIR)/10_antenna_eco.def,antenna_eco)
	@[ ! -s $(BUILD_DIR)/antenna_eco.txt ] || { cat $(BUILD_DIR)/antenna_eco.txt; echo "antenna eco: pins still break a rule"; exit 1; }
	@touch $@

# With the SRAM inputs' gate area cut a hundredfold, the same routed
# layout must break the rules
.PHONY: test-antenna-check
test-antenna-check: $(ROUTED_STAMP)
	@sed 's/ANTENNAGATEAREA 0.06 ;/ANTENNAGATEAREA 0.0006 ;/' $(SRAM_LEF) > $(BUILD_DIR)/small_gate.lef
	@! cmp -s $(SRAM_LEF) $(BUILD_DIR)/small_gate.lef || { echo "antenna test: no gate area to cut in $(SRAM_LEF)"; exit 1; }
	@$(MAKE) --no-print-directory antenna-check-small-gate SRAM_LEF=$(BUILD_DIR)/small_gate.lef
	@[ -s $(BUILD_DIR)/antenna_small_gate.txt ] || { echo "antenna check passed SRAM inputs with a hundredth of their gate area"; exit 1; }
	@echo "antenna check failed on the SRAM inputs with a hundredth of their gate area, as it must"

.PHONY: antenna-check-small-gate
antenna-check-small-gate:
	$(call antenna_check,$(BUILD_DIR)/$(ROUTED_STAGE).def,antenna_small_gate)

$(STAMPS)/11_fill.$(FILL_KEY): $(ROUTED_STAMP) $(ANTENNA_LIST_STAMP)
	$(call layout_stage,fill,$(BUILD_DIR)/$(ROUTED_STAGE).odb,11_fill)

$(STAMPS)/12_final.$(FINAL_KEY): $(STAMPS)/11_fill.$(FILL_KEY)
	$(call layout_stage,final,$(BUILD_DIR)/11_fill.odb,12_final)
	@cat $(REPORTS)/final_summary.rpt

# GDS from the final DEF, with the cells' and the SRAM's own layouts
CELL_GDS := $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds \
            $(KIT)/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds

$(STAMPS)/gds.$(GDS_KEY): $(STAMPS)/12_final.$(FINAL_KEY)
	@rm -f $(STAMPS)/gds.*
	python3 flow/gds.py --def $(FINAL_DIR)/$(LEVEL).def --top $(DESIGN) \
	  --tech $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	        $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(abspath $(SRAM_LEF)) \
	  --cells $(CELL_GDS) --out $(FINAL_DIR)/$(LEVEL).gds > $(LOGS)/gds.log 2>&1 \
	  || { tail -20 $(LOGS)/gds.log; exit 1; }
	@tail -1 $(LOGS)/gds.log
	@touch $@

# Functional constraints and LEF abstract, then Liberty at each corner,
# each in a session of its own
$(STAMPS)/views.$(VIEWS_KEY): $(STAMPS)/12_final.$(FINAL_KEY)
	@rm -f $(STAMPS)/views.*
	@for view in constraints:slow timing:slow timing:typical timing:fast; do \
	  echo "views: $$view"; \
	  $(LAYOUT_ENV) FLOW_SDC="$(SDC_FUNC)" FLOW_VIEW=$${view%:*} FLOW_VIEW_CORNER=$${view#*:} \
	    $(RUN_LAYOUT) flow/views.tcl > $(LOGS)/views_$${view%:*}_$${view#*:}.log 2>&1 \
	    || { tail -20 $(LOGS)/views_$${view%:*}_$${view#*:}.log; exit 1; }; \
	done
	@touch $@

synth: $(STAMPS)/1_synth.$(SYNTH_KEY)
floorplan: $(STAMPS)/2_floorplan.$(FLOORPLAN_KEY)
power_grid: $(STAMPS)/3_power_grid.$(POWER_GRID_KEY)
scan_swap: $(STAMPS)/4_scan_swap.$(SCAN_SWAP_KEY)
global_place: $(STAMPS)/5_global_place.$(GLOBAL_PLACE_KEY)
scan_stitch: $(STAMPS)/6_scan_stitch.$(SCAN_STITCH_KEY)
place: $(STAMPS)/7_detail_place.$(DETAIL_PLACE_KEY)
clock_tree: $(STAMPS)/8_clock_tree.$(CLOCK_TREE_KEY)
global_route: $(STAMPS)/9_global_route.$(GLOBAL_ROUTE_KEY)
route: $(STAMPS)/10_detail_route.$(DETAIL_ROUTE_KEY)
fill: $(STAMPS)/11_fill.$(FILL_KEY)
final: $(STAMPS)/12_final.$(FINAL_KEY)
gds: $(STAMPS)/gds.$(GDS_KEY)
views: $(STAMPS)/views.$(VIEWS_KEY)

# Hand-off reports of a final layout: setup and hold in both modes at the
# slow and fast corners, each mode's constraints, and the static drop on
# both supplies at the activity of the final layout's workload run, each in
# a session of its own.
# $(call handoff_reports,FINAL_DIR,LIBERTY_DIR,LOGS)
define handoff_reports
	@mkdir -p $(1)/reports $(3)
	@rm -f $(1)/reports/summary.rpt
	@for run in timing:func:slow timing:func:fast timing:shift:slow timing:shift:fast drop:func:typical; do \
	  kind=$${run%%:*}; corner=$${run##*:}; mode=$${run#*:}; mode=$${mode%:*}; \
	  if [ $$mode = shift ]; then sdc="$(SDC_SHIFT)"; else sdc="$(SDC_FUNC)"; fi; \
	  echo "reports: $$kind $$mode $$corner"; \
	  FLOW_THREADS=$(THREADS) REPORT_FINAL_DIR=$(1) REPORT_NAME=$(LEVEL) REPORT_LIB_DIR=$(2) \
	  REPORT_SRAM_LIB=$(SRAM_LIB) REPORT_SDC="$$sdc" REPORT_KIND=$$kind REPORT_MODE=$$mode REPORT_CORNER=$$corner \
	  REPORT_SAIF=$(POWER_FINAL_SAIF) REPORT_SCOPE=$(POWER_SCOPE) \
	    $(RUN_LAYOUT) scripts/handoff_reports.tcl > $(3)/reports_$${kind}_$${mode}_$${corner}.log 2>&1 \
	    || { tail -20 $(3)/reports_$${kind}_$${mode}_$${corner}.log; exit 1; }; \
	done
	@cat $(1)/reports/summary.rpt
endef

reports: final
	@$(MAKE) --no-print-directory power-final-activity
	$(call handoff_reports,$(FINAL_DIR),$(KIT_UPDATE_DIR),$(LOGS))

# Clock arrivals of the final layout at ss and at ff, one corner at a time:
# banks, capture flops and other flops, and each bank's gated port clocks
clock-arrivals: final
	@for corner in slow fast; do \
	  ARRIVALS_CORNER=$$corner ARRIVALS_NAME=$(LEVEL) ARRIVALS_FINAL_DIR=$(FINAL_DIR) ARRIVALS_SRAM_LIB=$(SRAM_LIB) ARRIVALS_SDC="$(SDC_FUNC)" \
	    $(RUN_LAYOUT) scripts/clock_arrivals.tcl > $(LOGS)/clock_arrivals_$$corner.log 2>&1 \
	    || { tail -20 $(LOGS)/clock_arrivals_$$corner.log; exit 1; }; \
	  sed -n '/^clk arrivals/,$$p' $(LOGS)/clock_arrivals_$$corner.log | tee $(REPORTS)/clock_arrivals_$$corner.rpt; \
	done

# Pictures of the floorplan and of the placed layout
picture: place
	@mkdir -p $(LOGS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/2_floorplan.def PICTURE_PNG=$(abspath $(BUILD_DIR))/floorplan.png \
	  PICTURE_RESOLUTION=2.5 openroad -gui -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(abspath $(BUILD_DIR))/placed.png \
	  PICTURE_RESOLUTION=2.5 openroad -gui -exit flow/picture.tcl >> $(LOGS)/picture.log 2>&1

# Pictures of the global route, with the routing demand that the placement
# foretells, and of the routed layout
route-picture: final
	@mkdir -p $(LOGS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/9_global_route.def PICTURE_PNG=$(abspath $(BUILD_DIR))/global_route.png \
	  PICTURE_RESOLUTION=2.5 PICTURE_HEATMAP=RUDY openroad -gui -exit flow/picture.tcl > $(LOGS)/route_picture.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DIR)/$(LEVEL).def PICTURE_PNG=$(abspath $(BUILD_DIR))/routed.png \
	  PICTURE_RESOLUTION=2.5 PICTURE_NETS=1 openroad -gui -exit flow/picture.tcl >> $(LOGS)/route_picture.log 2>&1

# The README's picture of the final layout: routing layers and macros,
# and the spare clusters where a level has them
LAYOUT_PICTURE_malanga_ewa := doc/layout.png
LAYOUT_PICTURE_malanga_ewa_r8 := doc/layout_r8.png

layout-picture: gds
	klayout -zz -r scripts/layout_picture.py -rd gds=$(FINAL_DIR)/$(LEVEL).gds \
	  -rd lyp=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp -rd png=$(LAYOUT_PICTURE_$(LEVEL)) \
	  $(if $(filter $(LEVEL),$(SPARE_LEVELS)),-rd def=$(FINAL_DIR)/$(LEVEL).def) > $(LOGS)/layout_picture.log 2>&1

# Floorplan and scan targets on the placed design
FLOORPLAN_CHECK = CHECK_DEF=$(1) openroad -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: place
	$(call FLOORPLAN_CHECK,$(PLACED_DEF))

# A placed design with one north-row macro turned to R0 must fail the check
test-floorplan-check: place
	tclsh tests/cases/flipped_macro.tcl $(PLACED_DEF) $(BUILD_DIR)/flipped_macro.def
	@if $(call FLOORPLAN_CHECK,$(BUILD_DIR)/flipped_macro.def) > $(LOGS)/flipped_macro.log 2>&1; then \
	  echo "floorplan check passed a flipped macro"; exit 1; \
	fi
	@grep -q "orientation" $(LOGS)/flipped_macro.log || { echo "floorplan check failed for another reason"; \
	  tail -20 $(LOGS)/flipped_macro.log; exit 1; }
	@echo "floorplan check failed on the flipped macro, as it must"

# A placed design with one spare flop renamed into the design must fail
# the check, as a scan register off the chains
test-floorplan-spare-check: place
	tclsh tests/cases/stray_spare.tcl $(PLACED_DEF) $(BUILD_DIR)/stray_spare.def
	@if $(call FLOORPLAN_CHECK,$(BUILD_DIR)/stray_spare.def) > $(LOGS)/stray_spare.log 2>&1; then \
	  echo "floorplan check passed a scan register off the chains"; exit 1; \
	fi
	@grep -q "scan registers are on a chain" $(LOGS)/stray_spare.log || { echo "floorplan check failed for another reason"; \
	  tail -20 $(LOGS)/stray_spare.log; exit 1; }
	@echo "floorplan check failed on the renamed spare flop, as it must"

# Spare clusters: mix, ties, count and area by kind, utilization with and
# without them, and the largest distance from a cell of the band to its
# nearest cluster
SPARE_MEASURE = CHECK_DEF=$(1) openroad -no_splash -exit scripts/spare_measure.tcl
.PHONY: check-spares check-final-spares test-spare-measure test-floorplan-spare-check

check-spares: place
	@$(call SPARE_MEASURE,$(PLACED_DEF)) > $(LOGS)/spares_placed.log 2>&1; status=$$?; \
	  grep -v '^\[' $(LOGS)/spares_placed.log | grep -v '^$$'; exit $$status

check-final-spares: final
	@$(call SPARE_MEASURE,$(FINAL_DIR)/$(LEVEL).def) > $(LOGS)/spares_final.log 2>&1; status=$$?; \
	  grep -v '^\[' $(LOGS)/spares_final.log | grep -v '^$$'; exit $$status

# The placed design with every spare cell in the south-west corner of the
# band must fail the measure on its reach
test-spare-measure: place
	tclsh tests/cases/crowded_spares.tcl $(PLACED_DEF) $(BUILD_DIR)/crowded_spares.def 20000 490000
	@if $(call SPARE_MEASURE,$(BUILD_DIR)/crowded_spares.def) > $(LOGS)/crowded_spares.log 2>&1; then \
	  echo "spare measure passed spares crowded into one corner"; exit 1; \
	fi
	@grep -q "FAIL: largest distance" $(LOGS)/crowded_spares.log || { echo "spare measure failed for another reason"; \
	  tail -20 $(LOGS)/crowded_spares.log; exit 1; }
	@grep "FAIL: largest distance" $(LOGS)/crowded_spares.log
	@echo "spare measure failed on the crowded spares, as it must"

# The whole sign-off of each level in turn, each followed by the project's
# own checks of what the command does not measure: floorplan and
# utilization of the final layout, pin order, supplies, equivalence,
# four-state reset and scan shift simulations, banned cells, the open
# antenna check's failing case, the sum contract over the bench runs and
# the read check's failing cases (the drawn mutant from this sign-off's
# repeat command, and the copy that reads the write bank);
# for malanga_ewa its ports against release 1.0 and its netlist against
# release 1.1.1, and for the derivative the two proofs of the mutant at
# normalizer line 185 (the pixel path under the sum contract, and the
# contract on the whole block), each with its failing case, and the spare
# measure of the final layout with the reset simulation of the placed
# netlist. A failure of one part does not stop the others.
SIGNOFF_OUT ?= build/signoff/$(LEVEL)
# Flags for both levels, and SIGNOFF_FLAGS_<level> for one level alone,
# such as SIGNOFF_FLAGS_malanga_ewa=--release
SIGNOFF_FLAGS ?=
SIGNOFF_OWN_CHECKS := check-final-floorplan check-pin-order test-pin-order-check check-supply check-equivalence \
                      check-reset check-scan-shift check-banned test-antenna-check \
                      check-flags-contract test-flags-contract-check test-read-check \
                      $(if $(filter malanga_ewa,$(LEVEL)),check-port-trace check-release-equivalence) \
                      $(if $(filter malanga_ewa_r8,$(LEVEL)),prove-normalizer-flags test-normalizer-flags-proof \
                        prove-flags-contract test-flags-contract-proof) \
                      $(if $(filter $(LEVEL),$(SPARE_LEVELS)),check-final-spares check-placed-reset)

.PHONY: signoff-level
signoff:
	@status=0; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory signoff-level LEVEL=$$level || status=1; \
	done; \
	exit $$status

signoff-level: handoff
	@status=0; \
	signoff run signoff/$(LEVEL).toml -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) $(SIGNOFF_FLAGS_$(LEVEL)) || status=1; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_OWN_CHECKS) || status=1; \
	$(MAKE) --no-print-directory report-bypass-legs || status=1; \
	exit $$status

# The ss setup slack and length of the bypass's two legs, from the final
# DEF and the sign-off's slow-corner timing facts
.PHONY: report-bypass-legs
report-bypass-legs:
	python3 scripts/bypass_legs.py $(FINAL_DIR)/$(LEVEL).def $(SIGNOFF_OUT)/timing/func/ss_100C_1v60/sta.tsv

# The committed pin order against the one that a final layout gives
PIN_ORDER_COMMITTED := doc/$(LEVEL).pins
PIN_ORDER_BUILT ?= $(FINAL_DIR)/$(LEVEL).pins

# The first line of each names the file's writer
check-pin-order: pin-order
	@diff <(tail -n +2 $(PIN_ORDER_COMMITTED)) <(tail -n +2 $(PIN_ORDER_BUILT)) > $(LOGS)/pin_order_diff.log \
	  || { head -20 $(LOGS)/pin_order_diff.log; echo "pin order of $(PIN_ORDER_BUILT) differs from $(PIN_ORDER_COMMITTED)"; exit 1; }
	@echo "pin order: $(PIN_ORDER_BUILT) equals $(PIN_ORDER_COMMITTED)"

# A pin order with two pins swapped must fail the check
test-pin-order-check: pin-order
	@awk 'NR == 3 { held = $$0; next } NR == 4 { print; print held; next } { print }' \
	  $(FINAL_DIR)/$(LEVEL).pins > $(BUILD_DIR)/swapped.pins
	@if $(MAKE) --no-print-directory check-pin-order PIN_ORDER_BUILT=$(BUILD_DIR)/swapped.pins > $(LOGS)/swapped_pins.log 2>&1; then \
	  echo "pin order check passed two swapped pins"; exit 1; \
	fi
	@grep -q "differs from" $(LOGS)/swapped_pins.log || { echo "pin order check failed for another reason"; \
	  tail -5 $(LOGS)/swapped_pins.log; exit 1; }
	@echo "pin order check failed on two swapped pins, as it must"

# The derivative's designed pin order, from its frozen die
.PHONY: design-pins
design-pins:
	tclsh scripts/design_pins.tcl 3368.58 2216.80 > doc/malanga_ewa_r8.pins

check-final-floorplan: final
	$(call FLOORPLAN_CHECK,$(FINAL_DIR)/$(LEVEL).def)

# Constraints and taps of the placed design, before routing
signoff-early: place
	signoff run signoff/$(LEVEL).toml --early $(PLACED_DEF)

clean:
	rm -rf $(BUILD_DIR)/*

# Table package of the datapath, generated from the reference model
.PHONY: tables
tables:
	python3 model/gen_tables.py

# Attempts of the equivalence tool on the mutant at normalizer line 185
include tools/mutant_equivalence.mk
