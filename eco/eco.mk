# ECO of the kit update on the frozen routed layout: banned cells replaced,
# timing repaired under the raised wire capacitance, nets routed again
# where they changed. Needs eco/eco_kit.mk and the frozen flow's keys.

ECO_DIR := build/$(DESIGN)_eco
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_LOGS := $(ECO_DIR)/logs
ECO_REPORTS := $(ECO_DIR)/reports
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_KIT_STAMP := $(ECO_KIT_DIR)/stamp.$(ECO_KIT_KEY)

# Stage keys, from the frozen final layout's key and the updated kit's
ECO_FILES := eco/common.tcl eco/procs.tcl eco/banned_cells.txt eco/layout_changes.py $(LAYOUT_HOOKS)
ECO_SWAP_KEY := $(call content_key,$(FINAL_KEY) $(ECO_KIT_KEY),eco/swap.tcl $(ECO_FILES))
ECO_ROUTE_KEY := $(call content_key,$(ECO_SWAP_KEY),eco/route.tcl)
ECO_REPAIR_KEY := $(call content_key,$(ECO_ROUTE_KEY),eco/repair.tcl)
ECO_REROUTE_KEY := $(call content_key,$(ECO_REPAIR_KEY),eco/route.tcl)
ECO_FINAL_KEY := $(call content_key,$(ECO_REROUTE_KEY),eco/final.tcl)
ECO_GDS_KEY := $(call content_key,$(ECO_FINAL_KEY),flow/gds.py)
ECO_VIEWS_KEY := $(call content_key,$(ECO_FINAL_KEY),eco/views.tcl)

ECO_ENV = $(LAYOUT_ENV) FLOW_FINAL_DIR=$(ECO_FINAL_DIR) FLOW_REPORTS=$(ECO_REPORTS) \
          ECO_KIT_DIR=$(ECO_KIT_DIR) ECO_FROZEN_DEF=$(FINAL_DIR)/$(DESIGN).def

# $(call eco_stage,SCRIPT,INPUT,STAGE): runs eco/SCRIPT.tcl on INPUT and writes STAGE.odb and STAGE.def
define eco_stage
	@mkdir -p $(ECO_STAMPS) $(ECO_LOGS) $(ECO_REPORTS)
	@rm -f $(ECO_STAMPS)/$(3).*
	@echo "$(3): eco/$(1).tcl on $(2)"
	@$(ECO_ENV) FLOW_INPUT=$(2) FLOW_ODB=$(ECO_DIR)/$(3).odb FLOW_DEF=$(ECO_DIR)/$(3).def \
	  /usr/bin/time -f "%e s" -o $(ECO_LOGS)/$(3).time \
	  $(RUN_LAYOUT) eco/$(1).tcl > $(ECO_LOGS)/$(3).log 2>&1 || { tail -20 $(ECO_LOGS)/$(3).log; exit 1; }
	@echo "$(3): `cat $(ECO_LOGS)/$(3).time`"
	@echo "$(3) summary:"
	@cat $(ECO_REPORTS)/$(3)_summary.rpt
	@touch $@
endef

.PHONY: eco eco-gds eco-views eco-pin-order eco-handoff eco-reports

$(ECO_STAMPS)/e1_swap.$(ECO_SWAP_KEY): $(STAMPS)/12_final.$(FINAL_KEY) $(ECO_KIT_STAMP)
	$(call eco_stage,swap,$(FINAL_DIR)/$(DESIGN).odb,e1_swap)
	@echo "e1_swap_start summary, the frozen layout under the update:"
	@cat $(ECO_REPORTS)/e1_swap_start_summary.rpt
	@cat $(ECO_REPORTS)/e1_swap_cells.rpt

$(ECO_STAMPS)/e2_route.$(ECO_ROUTE_KEY): $(ECO_STAMPS)/e1_swap.$(ECO_SWAP_KEY)
	$(call eco_stage,route,$(ECO_DIR)/e1_swap.odb,e2_route)

$(ECO_STAMPS)/e3_repair.$(ECO_REPAIR_KEY): $(ECO_STAMPS)/e2_route.$(ECO_ROUTE_KEY)
	$(call eco_stage,repair,$(ECO_DIR)/e2_route.odb,e3_repair)
	@echo "e3_repair_start summary:"
	@cat $(ECO_REPORTS)/e3_repair_start_summary.rpt

$(ECO_STAMPS)/e4_route.$(ECO_REROUTE_KEY): $(ECO_STAMPS)/e3_repair.$(ECO_REPAIR_KEY)
	$(call eco_stage,route,$(ECO_DIR)/e3_repair.odb,e4_route)

# The final stage names its outputs after the design, in the final folder
$(ECO_STAMPS)/e5_final.$(ECO_FINAL_KEY): $(ECO_STAMPS)/e4_route.$(ECO_REROUTE_KEY)
	@mkdir -p $(ECO_STAMPS) $(ECO_LOGS) $(ECO_REPORTS)
	@rm -f $(ECO_STAMPS)/e5_final.*
	@echo "e5_final: eco/final.tcl on $(ECO_DIR)/e4_route.odb"
	@$(ECO_ENV) FLOW_INPUT=$(ECO_DIR)/e4_route.odb \
	  /usr/bin/time -f "%e s" -o $(ECO_LOGS)/e5_final.time \
	  $(RUN_LAYOUT) eco/final.tcl > $(ECO_LOGS)/e5_final.log 2>&1 || { tail -20 $(ECO_LOGS)/e5_final.log; exit 1; }
	@echo "e5_final: `cat $(ECO_LOGS)/e5_final.time`"
	@echo "e5_final summary:"
	@cat $(ECO_REPORTS)/final_summary.rpt
	@touch $@

$(ECO_STAMPS)/gds.$(ECO_GDS_KEY): $(ECO_STAMPS)/e5_final.$(ECO_FINAL_KEY)
	@rm -f $(ECO_STAMPS)/gds.*
	python3 flow/gds.py --def $(ECO_FINAL_DIR)/$(DESIGN).def --top $(DESIGN) \
	  --tech $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	        $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(abspath $(SRAM_LEF)) \
	  --cells $(CELL_GDS) --out $(ECO_FINAL_DIR)/$(DESIGN).gds > $(ECO_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }
	@tail -1 $(ECO_LOGS)/gds.log
	@touch $@

$(ECO_STAMPS)/views.$(ECO_VIEWS_KEY): $(ECO_STAMPS)/e5_final.$(ECO_FINAL_KEY)
	@rm -f $(ECO_STAMPS)/views.*
	@for view in constraints:slow timing:slow timing:typical timing:fast; do \
	  echo "eco views: $$view"; \
	  $(ECO_ENV) FLOW_SDC="$(SDC_FUNC)" FLOW_VIEW=$${view%:*} FLOW_VIEW_CORNER=$${view#*:} \
	    $(RUN_LAYOUT) eco/views.tcl > $(ECO_LOGS)/views_$${view%:*}_$${view#*:}.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/views_$${view%:*}_$${view#*:}.log; exit 1; }; \
	done
	@touch $@

# The frozen synthesized netlist in the updated kit's cells, for the ECO's
# equivalence check: the updated Liberty has no banned cell, so each one is
# written as the allowed cells of the same function
ECO_SYNTH := $(ECO_DIR)/1_synth_mapped.v

$(ECO_SYNTH): $(STAMPS)/1_synth.$(SYNTH_KEY) eco/map_banned.py
	@mkdir -p $(ECO_DIR)
	python3 eco/map_banned.py $(NETLIST) $@
	python3 eco/count_banned.py $@

eco: $(ECO_STAMPS)/e5_final.$(ECO_FINAL_KEY) $(ECO_SYNTH)
eco-gds: $(ECO_STAMPS)/gds.$(ECO_GDS_KEY)
eco-views: $(ECO_STAMPS)/views.$(ECO_VIEWS_KEY)
eco-handoff: eco-gds eco-views eco-pin-order eco-reports

eco-pin-order: eco
	PIN_ORDER_DEF=$(ECO_FINAL_DIR)/$(DESIGN).def PIN_ORDER_SRAM_LEF=$(SRAM_LEF) PIN_ORDER_FILE=$(ECO_FINAL_DIR)/$(DESIGN).pins \
	  openroad -no_splash -exit scripts/pin_order.tcl > $(ECO_LOGS)/pin_order.log 2>&1 || { tail -5 $(ECO_LOGS)/pin_order.log; exit 1; }

# Timing and drop reports of the ECO layout, with the updated Liberty and
# the SPEF of the raised rules
eco-reports: eco
	$(call handoff_reports,$(ECO_FINAL_DIR),$(ECO_KIT_DIR),$(ECO_LOGS))

# The project's own checks on the ECO layout: floorplan and utilization,
# pin order, supplies, scan shift with one capture, and the four-state reset
.PHONY: check-eco

check-eco: eco eco-pin-order
	$(call FLOORPLAN_CHECK,$(ECO_FINAL_DIR)/$(DESIGN).def)
	@$(MAKE) --no-print-directory check-pin-order PIN_ORDER_BUILT=$(ECO_FINAL_DIR)/$(DESIGN).pins
	@$(call SUPPLY_CHECK,$(ECO_FINAL_DIR)/$(DESIGN).odb) > $(ECO_LOGS)/supply.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/supply.log; exit 1; }
	@tail -1 $(ECO_LOGS)/supply.log
	$(call simulate_netlist,$(ECO_NETLIST),scripts/scan_shift_tb.sv,eco_scan_shift,PASS,+chains=$(SCAN_CHAINS))
	$(call simulate_netlist,$(ECO_NETLIST),scripts/reset_check_tb.sv,eco_reset_check,PASS)
