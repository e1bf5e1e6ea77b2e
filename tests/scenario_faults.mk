# The scenarios written for one fault each catch it, in Verilator and in the
# simulator, on a copy of the RTL with that fault (tests/scenario_faults.py)

LEVEL ?= malanga_ewa
SCENARIO_FAULTS_DIR ?= build/$(LEVEL)/scenario_faults

.PHONY: check-scenario-faults test-scenario-faults-check

check-scenario-faults:
	python3 tests/scenario_faults.py --level $(LEVEL) --out $(SCENARIO_FAULTS_DIR)/faults --jobs $(BENCH_JOBS)

# With each line rewritten so that its function stays, no scenario can
# fail, so the check must
test-scenario-faults-check:
	@mkdir -p $(SCENARIO_FAULTS_DIR)
	@if python3 tests/scenario_faults.py --level $(LEVEL) --out $(SCENARIO_FAULTS_DIR)/equivalent --simulators verilator \
	  --jobs $(BENCH_JOBS) --equivalent-edit > $(SCENARIO_FAULTS_DIR)/equivalent.log 2>&1; then \
	  cat $(SCENARIO_FAULTS_DIR)/equivalent.log; echo "scenario fault check passed on copies without a fault"; exit 1; \
	fi
	@[ $$(grep -c "does not catch it" $(SCENARIO_FAULTS_DIR)/equivalent.log) -eq 2 ] \
	  || { cat $(SCENARIO_FAULTS_DIR)/equivalent.log; echo "scenario fault check failed for another reason"; exit 1; }
	@echo "scenario fault check failed on both copies without a fault, as it must"
