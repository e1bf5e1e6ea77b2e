# Continuous integration

CI_ROOT ?= build/ci
CI_DIR ?= $(CI_ROOT)/$(LEVEL)
CI_STEPS_malanga_ewa := model function cases port-trace scenario-faults place floorplan equivalence kit signoff-early \
                        reset scan-shift
CI_STEPS_malanga_ewa_r8 := model function cases scenario-faults place floorplan equivalence kit signoff-early \
                           reset scan-shift flags
CI_STEPS := $(CI_STEPS_$(LEVEL))

include tools/equivalence.mk

SIGNOFF_CONFIG := signoff/$(LEVEL).toml
PLACED_ODB = $(BUILD_DIR)/7_detail_place.odb
PLACED_NETLIST = $(BUILD_DIR)/7_detail_place.v
FUNCTIONAL_NETLIST = $(BUILD_DIR)/7_detail_place_functional.v
SCAN_CHAINS = $(BUILD_DIR)/scan_chains.txt

.PHONY: ci ci-level ci-model ci-function ci-cases ci-port-trace ci-scenario-faults ci-place ci-floorplan ci-equivalence ci-kit \
        ci-signoff-early ci-reset ci-scan-shift ci-flags \
        placed-netlist check-supply test-supply-check check-equivalence test-equivalence-check check-release-equivalence \
        test-release-equivalence-check check-reset check-placed-reset test-reset-check check-scan-shift test-scan-shift-check test-scan-capture-check

# The two levels run side by side, each in its own build folder under
# CI_ROOT and with its own share of the threads. The updated kit, which
# both read, is written first. The count adds up both.
CI_LEVEL_THREADS ?= 3
CI_FUNCTION_THREADS ?= 4

ci:
	@mkdir -p $(CI_ROOT)
	@rm -f $(CI_ROOT)/summary.txt $(addprefix $(CI_ROOT)/,$(addsuffix /summary.txt,$(LEVELS)))
	@$(MAKE) --no-print-directory kit-update
	@start=$$(date +%s); \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory ci-level LEVEL=$$level > $(CI_ROOT)/$$level.log 2>&1 & \
	done; \
	wait; \
	passed=0; failed=0; \
	for level in $(LEVELS); do \
	  echo "ci: level $$level"; \
	  cat $(CI_ROOT)/$$level.log; \
	  if [ -f $(CI_ROOT)/$$level/summary.txt ]; then \
	    read level_passed _ level_failed _ < $(CI_ROOT)/$$level/summary.txt; \
	  else \
	    level_passed=0; level_failed=1; \
	  fi; \
	  passed=$$((passed + level_passed)); failed=$$((failed + level_failed)); \
	done; \
	echo "ci: both levels in $$(($$(date +%s) - start)) s"; \
	echo "$$passed passed, $$failed failed" | tee $(CI_ROOT)/summary.txt; \
	[ $$failed -eq 0 ]

# One level. Every step runs in its own make, in the build folder CI_DIR.
# The sign-off command's function checks take the longest and need none
# of the layout, so they run beside the other steps, which go in order
# until the first failure. The count waits for both.
ci-level:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/summary.txt
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory ci-function BUILD_DIR=$(CI_DIR) THREADS=$(CI_FUNCTION_THREADS) \
	  > $(CI_DIR)/function.log 2>&1 & function_pid=$$!; \
	passed=0; failed=0; left="$(filter-out function,$(CI_STEPS))"; \
	for step in $(filter-out function,$(CI_STEPS)); do \
	  left=$${left#$$step}; left=$${left# }; \
	  echo "ci $(LEVEL): $$step"; \
	  step_start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step BUILD_DIR=$(CI_DIR) THREADS=$(CI_LEVEL_THREADS) \
	      BENCH_JOBS=$(CI_LEVEL_THREADS); then \
	    passed=$$((passed + 1)); \
	    echo "ci $(LEVEL): $$step passed in $$(($$(date +%s) - step_start)) s"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "ci $(LEVEL): $$step FAILED after $$(($$(date +%s) - step_start)) s"; \
	    break; \
	  fi; \
	done; \
	if [ -n "$$left" ] && [ $$failed -gt 0 ]; then echo "ci $(LEVEL): not run: $$left"; fi; \
	echo "ci $(LEVEL): function (lock, design, bench, coverage, mutants, read check cases), beside the steps above"; \
	if wait $$function_pid; then \
	  passed=$$((passed + 1)); \
	  cat $(CI_DIR)/function.log; \
	  echo "ci $(LEVEL): function passed, $$(($$(date +%s) - start)) s from the start"; \
	else \
	  failed=$$((failed + 1)); \
	  cat $(CI_DIR)/function.log; \
	  echo "ci $(LEVEL): function FAILED, $$(($$(date +%s) - start)) s from the start"; \
	fi; \
	echo "$$passed passed, $$failed failed" | tee $(CI_DIR)/summary.txt; \
	[ $$failed -eq 0 ]

# Each level's data regenerated equals the committed data, and a bench
# built at one level refuses the other level's data
ci-cases: check-cases test-cases-check test-level-check

# Ports cycle for cycle as in release 1.0 on every bench run, and the
# comparison's failing case
ci-port-trace: check-port-trace test-port-trace-check

# Each fault's scenario catches it in both simulators, and the check's
# failing case
ci-scenario-faults: check-scenario-faults test-scenario-faults-check

# Model
ci-model:
	EWA_ROWS=$(LEVEL_ROWS) python3 model/tests/run_all.py

# Design description, testbench, coverage and mutants on the RTL, then
# the read check's failing cases, whose mutant runs from this run's
# repeat command. The sign-off configuration's corners read the updated kit
ci-function: kit-update
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD_DIR)/signoff-function
	$(MAKE) --no-print-directory test-read-check READ_CHECK_MUTANTS=$(BUILD_DIR)/signoff-function/mutants \
	  READ_CHECK_DIR=$(BUILD_DIR)/read_check BENCH_DIR=$(BUILD_DIR)/read_check/bench BENCH_JOBS=$(THREADS)

# Layout through detailed placement, with its supplies
ci-place: place check-supply test-supply-check

# Floorplan and scan targets of the placed design, and on the levels with
# spares the spare measure, each with its failing case
ci-floorplan: check-floorplan test-floorplan-check \
              $(if $(filter $(LEVEL),$(SPARE_LEVELS)),test-floorplan-spare-check check-spares test-spare-measure)

# Placed netlist against the RTL, and for malanga_ewa the synthesized
# netlist against release 1.1.1's RTL
ci-equivalence: check-equivalence test-equivalence-check \
                $(if $(filter malanga_ewa,$(LEVEL)),check-release-equivalence test-release-equivalence-check)

# Constraints and taps of the placed design
ci-signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(THREADS) --out $(BUILD_DIR)/signoff-early

# Control outputs after reset, on the synthesized netlist, and on the
# levels with spares on the placed one too
ci-reset: check-reset test-reset-check $(if $(filter $(LEVEL),$(SPARE_LEVELS)),check-placed-reset)

# The kit update and its check, and the banned-cell count of the
# synthesized and placed netlists, which must fail on a doctored copy
ci-kit: check-kit-update test-kit-check placed-netlist
	@$(MAKE) --no-print-directory check-banned BANNED_NETLISTS="$(NETLIST) $(PLACED_NETLIST)"
	@$(MAKE) --no-print-directory test-banned-check BANNED_TEST_NETLIST=$(PLACED_NETLIST)

# The two proofs that the mutant at normalizer line 185 changes no
# output (the pixel path under the sum contract, and the contract on the
# whole block), their failing cases, and the contract over the bench runs
# of both levels, with its failing case. The derivative's CI runs it,
# since its chain of steps is the shorter; the other level's bench runs in
# a folder of its own. The two proofs on the whole block, five to ten
# minutes each on one thread, run beside the rest.
ci-flags:
	@mkdir -p $(BUILD_DIR); \
	$(MAKE) --no-print-directory prove-flags-contract > $(FORMAL_DIR)-contract.log 2>&1 & contract=$$!; \
	$(MAKE) --no-print-directory test-flags-contract-proof > $(FORMAL_DIR)-contract-fault.log 2>&1 & fault=$$!; \
	status=0; \
	$(MAKE) --no-print-directory prove-normalizer-flags test-normalizer-flags-proof check-flags-contract \
	  test-flags-contract-check || status=1; \
	$(MAKE) --no-print-directory check-flags-contract LEVEL=malanga_ewa BUILD_DIR=$(CI_ROOT)/flags_malanga_ewa \
	  BENCH_DIR=$(CI_ROOT)/flags_malanga_ewa/bench || status=1; \
	wait $$contract || status=1; cat $(FORMAL_DIR)-contract.log; \
	wait $$fault || status=1; cat $(FORMAL_DIR)-contract-fault.log; \
	exit $$status

# Shift through every scan chain of the placed netlist, then one capture
ci-scan-shift: check-scan-shift test-scan-shift-check test-scan-capture-check

# Supplies
SUPPLY_CHECK = CHECK_ODB=$(1) $(RUN_LAYOUT) scripts/check_supply.tcl

check-supply: place
	@$(call SUPPLY_CHECK,$(PLACED_ODB)) > $(LOGS)/supply.log 2>&1 || { tail -20 $(LOGS)/supply.log; exit 1; }
	@tail -1 $(LOGS)/supply.log

# A placed database with one SRAM's power pin off its net must fail the check
test-supply-check: place
	@FAULT_INPUT=$(PLACED_ODB) FAULT_OUTPUT=$(BUILD_DIR)/open_supply.odb \
	  $(RUN_LAYOUT) tests/cases/open_supply.tcl > $(LOGS)/open_supply.log 2>&1 \
	  || { tail -20 $(LOGS)/open_supply.log; exit 1; }
	@if $(call SUPPLY_CHECK,$(BUILD_DIR)/open_supply.odb) > $(LOGS)/open_supply_check.log 2>&1; then \
	  echo "supply check passed an open supply pin"; exit 1; \
	fi
	@grep -q "supply pins not connected" $(LOGS)/open_supply_check.log || { echo "supply check failed for another reason"; \
	  tail -20 $(LOGS)/open_supply_check.log; exit 1; }
	@echo "supply check failed on the open supply pin, as it must"

# Netlists of the placed design, whole and without the scan outputs
placed-netlist: place
	@NETLIST_ODB=$(PLACED_ODB) NETLIST_FILE=$(PLACED_NETLIST) NETLIST_DROPPED=$(FUNCTIONAL_NETLIST) \
	  NETLIST_DROP_PORTS="$(addsuffix *,$(EQUIVALENCE_REMOVED_PORTS))" \
	  $(RUN_LAYOUT) scripts/write_netlist.tcl > $(LOGS)/placed_netlist.log 2>&1 \
	  || { tail -20 $(LOGS)/placed_netlist.log; exit 1; }

# Equivalence
check-equivalence: placed-netlist
	$(call check_equivalence,$(FUNCTIONAL_NETLIST),$(BUILD_DIR)/equivalence,equal,$(BUILD_DIR)/synth_stages)

# malanga_ewa's synthesized netlist against release 1.1.1's RTL, taken
# from git by its commit
EQUIVALENCE_RELEASE := 61b365e
EQUIVALENCE_RELEASE_DIR := $(BUILD_DIR)/release_$(EQUIVALENCE_RELEASE)
EQUIVALENCE_RELEASE_FILES = $(shell git show $(EQUIVALENCE_RELEASE):design.json \
                              | python3 -c "import json, sys; print(' '.join(json.load(sys.stdin)['files']))")

# The synthesized netlist ties the scan outputs low, as the RTL does, so
# both keep them
check-release-equivalence: EQUIVALENCE_REMOVED_PORTS :=
check-release-equivalence: synth
	@[ "$(LEVEL)" = malanga_ewa ] || { echo "release equivalence: $(LEVEL) has no earlier release"; exit 1; }
	@git rev-parse -q --verify '$(EQUIVALENCE_RELEASE)^{commit}' > /dev/null \
	  || { echo "release equivalence: $(EQUIVALENCE_RELEASE) is not in this repository"; exit 1; }
	@rm -rf $(EQUIVALENCE_RELEASE_DIR)
	@mkdir -p $(EQUIVALENCE_RELEASE_DIR)
	@git archive $(EQUIVALENCE_RELEASE) rtl design.json | tar -x -C $(EQUIVALENCE_RELEASE_DIR)
	$(call check_equivalence,$(NETLIST),$(BUILD_DIR)/release_equivalence,equal,$(BUILD_DIR)/synth_stages,$(addprefix \
	  $(EQUIVALENCE_RELEASE_DIR)/,$(EQUIVALENCE_RELEASE_FILES)))

# The synthesized netlist with its first nand2 turned into a nor2 must be
# found different from release 1.1.1's RTL
test-release-equivalence-check: EQUIVALENCE_REMOVED_PORTS :=
test-release-equivalence-check: check-release-equivalence
	@sed '0,/^ *sky130_fd_sc_hd__nand2_1 /s//  sky130_fd_sc_hd__nor2_1 /' $(NETLIST) > $(BUILD_DIR)/release_swapped_gate.v
	@[ "`diff $(NETLIST) $(BUILD_DIR)/release_swapped_gate.v | grep -c '^>'`" = 1 ] \
	  || { echo "no nand2 to swap in $(NETLIST)"; exit 1; }
	$(call check_equivalence,$(BUILD_DIR)/release_swapped_gate.v,$(BUILD_DIR)/release_equivalence_swapped,different,$(BUILD_DIR)/synth_stages,$(addprefix \
	  $(EQUIVALENCE_RELEASE_DIR)/,$(EQUIVALENCE_RELEASE_FILES)))

# The placed netlist with its first nand2 turned into a nor2 must be found different
test-equivalence-check: placed-netlist
	@sed '0,/^ *sky130_fd_sc_hd__nand2_1 /s//  sky130_fd_sc_hd__nor2_1 /' $(FUNCTIONAL_NETLIST) > $(BUILD_DIR)/swapped_gate.v
	@[ "`diff $(FUNCTIONAL_NETLIST) $(BUILD_DIR)/swapped_gate.v | grep -c '^>'`" = 1 ] \
	  || { echo "no nand2 to swap in $(FUNCTIONAL_NETLIST)"; exit 1; }
	$(call check_equivalence,$(BUILD_DIR)/swapped_gate.v,$(BUILD_DIR)/equivalence_swapped,different,$(BUILD_DIR)/synth_stages)

# Netlist simulations, with the kit's cell models and the SRAM model
SIMULATION_MODELS = $(BENCH_CELL_OPTIONS) tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv

# $(call simulate_netlist,NETLIST,BENCH,NAME,VERDICT,PLUSARGS): VERDICT is PASS or FAIL
define simulate_netlist
	@printf '%s\n' $(SIMULATION_MODELS) $(1) $(2) > $(BUILD_DIR)/$(3).f
	@$(RUN_SIMULATOR) -f $(BUILD_DIR)/$(3).f $(5) > $(LOGS)/$(3).log 2>&1; \
	  status=$$?; \
	  verdict=`grep -E '^[A-Z ]+ (PASS|FAIL)' $(LOGS)/$(3).log | tail -1`; \
	  echo "$(3): $${verdict:-no verdict}, exit $$status"; \
	  case "$(4):$$status:$$verdict" in \
	    PASS:0:*PASS) ;; \
	    FAIL:[1-9]*:*FAIL*) echo "$(3): the check failed, as it must" ;; \
	    *) grep -v warning $(LOGS)/$(3).log | tail -20; exit 1 ;; \
	  esac
endef

# Reset
check-reset: synth
	$(call simulate_netlist,$(NETLIST),scripts/reset_check_tb.sv,reset_check,PASS)

# The placed netlist of a level with spares, whose flops hold X for good
# and drive nothing
check-placed-reset: placed-netlist
	$(call simulate_netlist,$(PLACED_NETLIST),scripts/reset_check_tb.sv,placed_reset_check,PASS)

# The synthesized netlist with fp_ready left undriven must fail the check
test-reset-check: synth
	@sed -E 's/\.(Q|X|Y)\(fp_ready\)/.\1()/' $(NETLIST) > $(BUILD_DIR)/open_output.v
	@[ "`diff $(NETLIST) $(BUILD_DIR)/open_output.v | grep -c '^>'`" = 1 ] \
	  || { echo "no single driver of fp_ready in $(NETLIST)"; exit 1; }
	$(call simulate_netlist,$(BUILD_DIR)/open_output.v,scripts/reset_check_tb.sv,open_output,FAIL)

# Scan shift
check-scan-shift: placed-netlist
	$(call simulate_netlist,$(PLACED_NETLIST),scripts/scan_shift_tb.sv,scan_shift,PASS,+chains=$(SCAN_CHAINS))

# The placed netlist with chain 4 cut halfway must fail the check
test-scan-shift-check: place
	@FAULT_INPUT=$(PLACED_ODB) FAULT_CHAINS=$(SCAN_CHAINS) FAULT_OUTPUT=$(BUILD_DIR)/broken_chain.v \
	  $(RUN_LAYOUT) tests/cases/broken_chain.tcl > $(LOGS)/broken_chain_netlist.log 2>&1 \
	  || { tail -20 $(LOGS)/broken_chain_netlist.log; exit 1; }
	$(call simulate_netlist,$(BUILD_DIR)/broken_chain.v,scripts/scan_shift_tb.sv,broken_chain,FAIL,+chains=$(SCAN_CHAINS))

# The placed netlist with the setup gate open in capture must fail the check
test-scan-capture-check: place
	@FAULT_INPUT=$(PLACED_ODB) FAULT_OUTPUT=$(BUILD_DIR)/open_gate.v \
	  $(RUN_LAYOUT) tests/cases/open_gate.tcl > $(LOGS)/open_gate_netlist.log 2>&1 \
	  || { tail -20 $(LOGS)/open_gate_netlist.log; exit 1; }
	$(call simulate_netlist,$(BUILD_DIR)/open_gate.v,scripts/scan_shift_tb.sv,open_gate,FAIL,+chains=$(SCAN_CHAINS))
