# Power of a saved layout stage at the workload's activity (make power-report POWER_STAGE=final)

POWER_STAGE ?= 8_clock_tree
POWER_DIR ?= $(BUILD_DIR)/power/$(POWER_STAGE)
POWER_THREADS ?= 4

ifeq ($(POWER_STAGE),final)
POWER_ODB ?= $(FINAL_DIR)/$(LEVEL).odb
else
POWER_ODB ?= $(BUILD_DIR)/$(POWER_STAGE).odb
endif
POWER_SPEF ?= $(FINAL_DIR)/$(LEVEL)_typical.spef
POWER_SRAM_LIB ?= $(SRAM_LIB)
# Typical Liberty and wire RC of the flow's settings, unless named here
POWER_CELL_LIB ?=
POWER_WIRE_RC ?=

POWER_NETLIST := $(POWER_DIR)/$(POWER_STAGE).v
POWER_LOGIC := $(POWER_DIR)/$(POWER_STAGE)_logic.v
POWER_SIMULATION := $(POWER_DIR)/simulation
POWER_PROGRAM := $(call activity_simulation_program,$(BENCH_TOP),$(POWER_SIMULATION))
POWER_SAIF := $(POWER_DIR)/workload.saif
POWER_RUN := +test=workload +seed=1 +period_ns=12.35
POWER_SCOPE := $(BENCH_TOP)/dut

# Activity of the final layout, which the drop report reads
POWER_FINAL_DIR := $(BUILD_DIR)/power/final
POWER_FINAL_SAIF := $(POWER_FINAL_DIR)/workload.saif

.PHONY: power-report power-activity power-final-activity test-power-gate-check

$(POWER_NETLIST): $(POWER_ODB)
	@mkdir -p $(POWER_DIR)
	@NETLIST_ODB=$(POWER_ODB) NETLIST_FILE=$@ $(RUN_LAYOUT) scripts/write_netlist.tcl > $(POWER_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/netlist.log; exit 1; }

# Fill, tap and decap cells hold no logic, and they are nine in ten of a
# routed layout's instances
$(POWER_LOGIC): $(POWER_NETLIST)
	@grep -v -E '^ sky130_fd_sc_hd__(fill|tapvpwrvgnd|decap)_[0-9]+ [^ ]+ \(\);$$' $< > $@

$(POWER_PROGRAM): $(POWER_LOGIC) $(BENCH_TB) scripts/activity_dump.sv
	@echo "power: simulation of $(POWER_STAGE)"
	@$(call build_activity_simulation,$(BENCH_TOP),$(POWER_SIMULATION),$(POWER_THREADS), \
	  $(addprefix -D,$(LEVEL_BENCH_DEFINES)) $(BENCH_CELL_OPTIONS) tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv $(POWER_LOGIC) tb/malanga_ewa_tb.sv \
	  scripts/activity_dump.sv) > $(POWER_DIR)/simulation.log 2>&1 \
	  || { tail -30 $(POWER_DIR)/simulation.log; exit 1; }

# The run must pass, or its activity is not the workload's
$(POWER_SAIF): $(POWER_PROGRAM)
	@rm -f $@
	@/usr/bin/time -f "%e s" -o $(POWER_DIR)/workload.time $(POWER_PROGRAM) $(POWER_RUN) +activity=$@ \
	  > $(POWER_DIR)/workload.log 2>&1 || { tail -20 $(POWER_DIR)/workload.log; rm -f $@; exit 1; }
	@[ "`grep -E '^BENCH ' $(POWER_DIR)/workload.log | tail -1`" = "BENCH PASS" ] \
	  || { tail -20 $(POWER_DIR)/workload.log; rm -f $@; echo "power: the workload run failed"; exit 1; }
	@echo "power: workload run on $(POWER_STAGE) in `cat $(POWER_DIR)/workload.time`"

power-activity: $(POWER_SAIF)

power-final-activity:
	@$(MAKE) --no-print-directory power-activity POWER_STAGE=final POWER_DIR=$(POWER_FINAL_DIR) \
	  POWER_ODB=$(FINAL_DIR)/$(LEVEL).odb

# $(call power_report,DIR,SAIF): the per-instance table and the summary in DIR
define power_report
	FLOW_THREADS=$(POWER_THREADS) POWER_STAGE=$(POWER_STAGE) POWER_DIR=$(1) POWER_ODB=$(POWER_ODB) \
	  POWER_SPEF=$(POWER_SPEF) POWER_SAIF=$(2) POWER_SCOPE=$(POWER_SCOPE) POWER_SDC="$(SDC_FUNC)" \
	  POWER_SRAM_LIB=$(POWER_SRAM_LIB) POWER_CELL_LIB=$(POWER_CELL_LIB) POWER_WIRE_RC=$(POWER_WIRE_RC) \
	  $(RUN_LAYOUT) scripts/power_report.tcl > $(1)/power_report.log 2>&1
endef

power-report: $(POWER_SAIF) | $(if $(POWER_CELL_LIB),,$(KIT_UPDATE_STAMP))
	@mkdir -p $(POWER_DIR)
	@$(call power_report,$(POWER_DIR),$(POWER_SAIF)) || { tail -20 $(POWER_DIR)/power_report.log; exit 1; }
	@python3 scripts/power_breakdown.py $(POWER_DIR)/instances.tsv --csv $(POWER_DIR)/breakdown.csv \
	  --title "Power of $(POWER_STAGE) at the workload, typical corner" > $(POWER_DIR)/breakdown.rst
	@cat $(POWER_DIR)/breakdown.rst

# An activity file without the clock gates' outputs must fail the report
test-power-gate-check: $(POWER_SAIF) | $(if $(POWER_CELL_LIB),,$(KIT_UPDATE_STAMP))
	@mkdir -p $(POWER_DIR)/ungated
	@grep -v '^ *(GCLK ' $(POWER_SAIF) > $(POWER_DIR)/ungated/workload.saif
	@if $(call power_report,$(POWER_DIR)/ungated,$(POWER_DIR)/ungated/workload.saif); then \
	  echo "power report passed an activity without the gated clocks"; exit 1; \
	fi
	@grep -q "behind clock gates lack" $(POWER_DIR)/ungated/power_report.log || { echo "power report failed for another reason"; \
	  tail -20 $(POWER_DIR)/ungated/power_report.log; exit 1; }
	@echo "power report failed on the activity without the gated clocks, as it must"
