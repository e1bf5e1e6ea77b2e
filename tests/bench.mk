# Testbench runs, in Verilator (make bench) and in the simulator (make bench-sim)

# Level, when this file is used without the Makefile's
LEVEL ?= malanga_ewa
LEVEL_DESCRIPTION ?= $(if $(filter malanga_ewa,$(LEVEL)),design.json,designs/$(LEVEL).json)
bench_description = $(shell python3 -c "import json; d = json.load(open('$(LEVEL_DESCRIPTION)')); print(' '.join($(1)))")
LEVEL_BENCH_DEFINES ?= $(call bench_description,d['bench'].get('defines') or [])
LEVEL_CASES ?= $(call bench_description,d['bench']['data'][:1])

BENCH_DIR ?= build/$(LEVEL)/bench
BENCH_JOBS ?= 4
BENCH_TOP := malanga_ewa_tb
BENCH_PACKAGES := rtl/ewa_pkg.sv rtl/ewa_tables_pkg.sv
BENCH_RTL ?= $(BENCH_PACKAGES) $(filter-out $(BENCH_PACKAGES),$(sort $(wildcard rtl/*.sv)))
BENCH_TB := tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv tb/malanga_ewa_tb.sv

# The bench's defines pick the RTL's ROWS, and with it the testbench's data
# folder. The rows of the level's data are the generator's --rows.
BENCH_DEFINES ?= $(LEVEL_BENCH_DEFINES)
BENCH_DEFINE_OPTIONS = $(addprefix -D,$(BENCH_DEFINES))
BENCH_ROWS = $(or $(patsubst EWA_ROWS=%,%,$(filter EWA_ROWS=%,$(BENCH_DEFINES))),7)

# functional models of the kit cells that the RTL instantiates (clock gates)
PDK_ROOT ?= /opt/pdk
BENCH_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
BENCH_CELL_OPTIONS := -DFUNCTIONAL -DUNIT_DELAY= $(BENCH_CELLS)/primitives.v -v $(BENCH_CELLS)/sky130_fd_sc_hd.v

# run name and seed, as in the sign-off configuration
BENCH_RUNS := workload:1 flat:2 scan:3 late_lines:4 rotation:5 fields:6 chroma:7 settings:8 \
              status:9 core_reset:10 apb_reset:11 sd_rotation:12
BENCH_RUN_NAMES := $(foreach run,$(BENCH_RUNS),$(firstword $(subst :, ,$(run))))

# The runs' plusargs beyond the name and seed, as in the design description:
# the read check of the line banks (tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv)
BENCH_PLUSARGS ?= +read_check

BENCH_BINARY := $(BENCH_DIR)/verilator/V$(BENCH_TOP)
# names the defines that the binary was built with, so that other ones rebuild it
BENCH_DEFINES_STAMP := $(BENCH_DIR)/defines.$(shell echo '$(BENCH_DEFINES)' | sha256sum | cut -c1-12)

ifndef RUN_SIMULATOR
include tools/tools.mk
endif

.PHONY: bench bench-sim bench-cases check-cases test-cases-check test-level-check

$(BENCH_DEFINES_STAMP):
	@mkdir -p $(BENCH_DIR)
	@rm -f $(BENCH_DIR)/defines.*
	@touch $@

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_TB) $(BENCH_DEFINES_STAMP)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -j $(BENCH_JOBS) --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator \
	  $(BENCH_DEFINE_OPTIONS) $(BENCH_CELL_OPTIONS) $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/verilator.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/verilator.log; exit 1; }

bench: $(BENCH_BINARY)
	tests/run_bench.sh $(BENCH_DIR)/verilator-runs $(BENCH_JOBS) "$(BENCH_BINARY) $(BENCH_PLUSARGS)" $(BENCH_RUNS)

bench-sim:
	@mkdir -p $(BENCH_DIR)
	printf '%s\n' $(BENCH_DEFINE_OPTIONS) $(BENCH_CELL_OPTIONS) $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/files.f
	tests/run_bench.sh $(BENCH_DIR)/sim-runs $(BENCH_JOBS) "$(RUN_SIMULATOR) -f $(BENCH_DIR)/files.f $(BENCH_PLUSARGS)" \
	  $(BENCH_RUNS)

bench-cases:
	python3 tests/gen_cases.py --rows $(BENCH_ROWS) --out $(LEVEL_CASES)

# The level's data, written again into a scratch folder, must equal the
# committed data byte for byte: every run folder and rows.hex.
CASES_CHECK_DIR ?= $(BENCH_DIR)/cases_check

# $(call compare_cases,WRITTEN,COMMITTED)
compare_cases = { status=0; \
  for entry in rows.hex $(BENCH_RUN_NAMES); do \
    diff -r -q $(1)/$$entry $(2)/$$entry || status=1; \
  done; \
  [ $$status -eq 0 ]; }

$(CASES_CHECK_DIR)/written.log: FORCE
	@rm -rf $(CASES_CHECK_DIR)/written
	@mkdir -p $(CASES_CHECK_DIR)
	python3 tests/gen_cases.py --rows $(BENCH_ROWS) --out $(CASES_CHECK_DIR)/written > $@ 2>&1 \
	  || { cat $@; exit 1; }

check-cases: $(CASES_CHECK_DIR)/written.log
	@$(call compare_cases,$(CASES_CHECK_DIR)/written,$(LEVEL_CASES)) \
	  || { echo "check-cases: the data written at $(BENCH_ROWS) rows differs from $(LEVEL_CASES)"; exit 1; }
	@echo "check-cases: the data written at $(BENCH_ROWS) rows equals $(LEVEL_CASES)"

# A copy of the committed data with one expected pixel changed must differ
# from the written data in that file alone.
CASES_DOCTORED := $(CASES_CHECK_DIR)/doctored

test-cases-check: $(CASES_CHECK_DIR)/written.log
	@rm -rf $(CASES_DOCTORED)
	@mkdir -p $(CASES_DOCTORED)
	@cp -r $(LEVEL_CASES)/rows.hex $(addprefix $(LEVEL_CASES)/,$(BENCH_RUN_NAMES)) $(CASES_DOCTORED)/
	@sed -i '3y/0123456789abcdef/123456789abcdef0/' $(CASES_DOCTORED)/flat/expect.hex
	@! cmp -s $(LEVEL_CASES)/flat/expect.hex $(CASES_DOCTORED)/flat/expect.hex \
	  || { echo "check-cases test: the change to flat/expect.hex did not apply"; exit 1; }
	@if $(call compare_cases,$(CASES_CHECK_DIR)/written,$(CASES_DOCTORED)) > $(CASES_CHECK_DIR)/doctored.log 2>&1; then \
	  cat $(CASES_CHECK_DIR)/doctored.log; echo "check-cases passed a copy with a changed word"; exit 1; \
	fi
	@cat $(CASES_CHECK_DIR)/doctored.log
	@[ "$$(cat $(CASES_CHECK_DIR)/doctored.log)" = "Files $(CASES_CHECK_DIR)/written/flat/expect.hex and $(CASES_DOCTORED)/flat/expect.hex differ" ] \
	  || { echo "check-cases failed for another reason"; exit 1; }
	@echo "check-cases failed on the copy with a changed word, as it must"

# One run of this level's bench on the other level's data, and on data
# without rows.hex, must each end in BENCH FAIL with the level's message.
LEVEL_CHECK_DIR := $(BENCH_DIR)/level_check
LEVEL_OTHER_CASES ?= $(if $(filter 7,$(BENCH_ROWS)),tests/cases/r8,tests/cases)

# $(call level_check_run,ROOT,NAME,MESSAGE)
level_check_run = $(BENCH_BINARY) +test=flat +seed=2 +period_ns=12.35 +cases=$(1) > $(LEVEL_CHECK_DIR)/$(2).log 2>&1; \
  last=$$(grep -E '^BENCH ' $(LEVEL_CHECK_DIR)/$(2).log | tail -1); \
  case "$$last" in \
    "BENCH FAIL: $(3) (1 errors)") echo "$(2): $$last" ;; \
    *) cat $(LEVEL_CHECK_DIR)/$(2).log; echo "level check: $(2) ended in '$$last'"; exit 1 ;; \
  esac

test-level-check: $(BENCH_BINARY)
	@rm -rf $(LEVEL_CHECK_DIR)
	@mkdir -p $(LEVEL_CHECK_DIR)/unmarked
	@cp -r $(LEVEL_CASES)/flat $(LEVEL_CHECK_DIR)/unmarked/
	@$(call level_check_run,$(LEVEL_OTHER_CASES),other_level,run data in $(LEVEL_OTHER_CASES) is for ROWS $(if $(filter 7,$(BENCH_ROWS)),8,7)$(comma) the design has ROWS $(BENCH_ROWS))
	@$(call level_check_run,$(LEVEL_CHECK_DIR)/unmarked,unmarked,no $(LEVEL_CHECK_DIR)/unmarked/rows.hex$(comma) so the run data has no level (the design has ROWS $(BENCH_ROWS)))
	@echo "the bench at $(BENCH_ROWS) rows refused the other level's data and unmarked data, as it must"

comma := ,

.PHONY: FORCE
FORCE:
