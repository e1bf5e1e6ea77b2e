# The sum contract of the normalizer's inputs, asserted over the testbench
# runs (tests/flags_contract.sv, bound into ewa_normalizer)
#
# check-flags-contract: the level's twelve runs in Verilator with the
# checker bound; each must pass, check at least one chroma sum and see no
# violation. test-flags-contract-check: on an RTL copy whose walker gives
# a chroma column other flags than its luma column, the checker must
# report violations.

CONTRACT_DIR ?= $(BENCH_DIR)/flags_contract
CONTRACT_BINARY := $(CONTRACT_DIR)/verilator/V$(BENCH_TOP)
CONTRACT_FAULT_DIR := $(CONTRACT_DIR)/fault

# $(call contract_build,FOLDER,RTL)
define contract_build
	@mkdir -p $(1)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -j $(BENCH_JOBS) --top-module $(BENCH_TOP) -Mdir $(1)/verilator \
	  $(BENCH_DEFINE_OPTIONS) $(BENCH_CELL_OPTIONS) $(2) $(BENCH_TB) tests/flags_contract.sv > $(1)/verilator.log 2>&1 \
	  || { tail -30 $(1)/verilator.log; exit 1; }
endef

# $(call contract_verdicts,LOG_FOLDER,RUNS): every run checked chroma sums
# and saw no violation
define contract_verdicts
	@status=0; for run in $(2); do \
	  name=$${run%%:*}; \
	  line=$$(grep -E '^FLAGS CONTRACT: ' $(1)/$$name.log | tail -1 | sed 's/[[:space:]]*$$//'); \
	  case "$$line" in \
	    "FLAGS CONTRACT: 0 chroma"*|*"no reset seen"*|"") echo "$$name: the checker did not run: '$$line'"; status=1 ;; \
	    *", 0 violations") echo "$$name: $$line" ;; \
	    *) echo "$$name: $$line"; grep -m 3 "FLAGS CONTRACT VIOLATION" $(1)/$$name.log; status=1 ;; \
	  esac; \
	done; [ $$status -eq 0 ] || { echo "check-flags-contract: the sum contract was broken or not checked"; exit 1; }
endef

# $(call flags_contract_fault_copy,FOLDER,FILES): the RTL FILES (rtl/...)
# copied under FOLDER, with the walker giving a chroma column other flags
# than its luma column; the proof's failing case uses the same copy
define flags_contract_fault_copy
	@mkdir -p $(1)/rtl
	@cp $(2) $(1)/rtl/
	@sed -i '/end else if (issue_kind) begin/,/issue_flags/s/issue_flags    = flags;/issue_flags    = ~flags;/' \
	  $(1)/rtl/ewa_walker.sv
	@[ "`diff rtl/ewa_walker.sv $(1)/rtl/ewa_walker.sv | grep -c '^>'`" = 1 ] \
	  || { echo "flags contract test: the walker's chroma flags were not changed"; exit 1; }
endef

.PHONY: check-flags-contract test-flags-contract-check
check-flags-contract:
	@rm -rf $(CONTRACT_DIR)/runs
	$(call contract_build,$(CONTRACT_DIR),$(BENCH_RTL))
	tests/run_bench.sh $(CONTRACT_DIR)/runs $(BENCH_JOBS) "$(CONTRACT_BINARY) $(BENCH_PLUSARGS)" $(BENCH_RUNS)
	$(call contract_verdicts,$(CONTRACT_DIR)/runs,$(BENCH_RUNS))
	@echo "check-flags-contract: the sum contract held in all $(words $(BENCH_RUNS)) runs at $(BENCH_ROWS) rows"

test-flags-contract-check:
	@rm -rf $(CONTRACT_FAULT_DIR)
	$(call flags_contract_fault_copy,$(CONTRACT_FAULT_DIR),$(BENCH_RTL))
	$(call contract_build,$(CONTRACT_FAULT_DIR),$(addprefix $(CONTRACT_FAULT_DIR)/,$(BENCH_RTL)))
	@$(CONTRACT_FAULT_DIR)/verilator/V$(BENCH_TOP) +test=flat +seed=2 +period_ns=12.35 > $(CONTRACT_FAULT_DIR)/flat.log 2>&1 || true
	@line=$$(grep -E '^FLAGS CONTRACT: ' $(CONTRACT_FAULT_DIR)/flat.log | tail -1 | sed 's/[[:space:]]*$$//'); echo "fault run: $$line"; \
	  case "$$line" in \
	    *" 0 violations"*|"") echo "flags contract test: the checker passed chroma sums with other flags than their luma sums"; exit 1 ;; \
	    *) grep -m 1 "FLAGS CONTRACT VIOLATION" $(CONTRACT_FAULT_DIR)/flat.log; \
	       echo "the checker reported the chroma sums with other flags, as it must" ;; \
	  esac
