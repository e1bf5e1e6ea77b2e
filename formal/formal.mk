# Proof that the general mutant at normalizer line 185 changes no output
#
# The mutant inverts the load condition of pixel_flags. The proof compares
# the pixel path (normalizer and pixel FIFO) with a copy that carries the
# mutant, both under the contract that the normalizer's sum inputs follow
# (formal/pixel_path_in_contract.sv), from one power-up state and a reset,
# with every other input free. Yosys writes the miter and ABC's property
# directed reachability proves that no output differs. The contract itself
# is checked by a testbench assertion over the twelve runs of both levels
# (check-flags-contract), not proved.
#
# prove-normalizer-flags: the proof; it must end in "Property proved".
# test-normalizer-flags-proof: the failing case. The same proof, with a
# chroma sum that takes other flags than its luma sum, must end in a
# difference.
# prove-flags-contract-whole: an attempt, not a check, at proving the
# contract on the whole block. Its model does not build yet: writing the
# AIGER stops on a combinational loop that the clock-gate latches close
# through the sampled clocks.

FORMAL_DIR ?= $(BUILD_DIR)/formal
FORMAL_SECONDS ?= 1200
# The mutant as the sign-off's draw gives it: the condition of the load of
# pixel_flags inverted, at the normalizer's line 184 and 185
FORMAL_MUTANT_LINE := 184
FORMAL_MUTANT_FROM := if (valid_2 \&\& pixel_last_2) begin
FORMAL_MUTANT_TO := if (!(valid_2 \&\& pixel_last_2)) begin
FORMAL_FILES := formal/proof.yosys formal/proof.abc formal/tie_start_values.py formal/sdlclkp_model.sv \
                formal/pixel_path_in_contract.sv formal/pixel_path_miter.sv rtl/ewa_normalizer.sv \
                rtl/ewa_pixel_fifo.sv rtl/ewa_clock_gate.sv rtl/ewa_tables_pkg.sv

# $(call formal_changed_copies,FOLDER): the normalizer with the mutant,
# as module ewa_normalizer_changed, and the contract wrapper around it, as
# ewa_pixel_path_in_contract_changed; a copy that does not differ in just
# the lines meant stops it
define formal_changed_copies
	@mkdir -p $(1)
	@sed -e '$(FORMAL_MUTANT_LINE)s/$(FORMAL_MUTANT_FROM)/$(FORMAL_MUTANT_TO)/' \
	  -e 's/^module ewa_normalizer$$/module ewa_normalizer_changed/' rtl/ewa_normalizer.sv > $(1)/ewa_normalizer_changed.sv
	@[ "`diff rtl/ewa_normalizer.sv $(1)/ewa_normalizer_changed.sv | grep -c '^>'`" = 2 ] \
	  || { echo "formal: the mutant's line $(FORMAL_MUTANT_LINE) is not in rtl/ewa_normalizer.sv"; exit 1; }
	@sed -e 's/^module ewa_pixel_path_in_contract (/module ewa_pixel_path_in_contract_changed (/' \
	  -e 's/^  ewa_normalizer u_normalizer (/  ewa_normalizer_changed u_normalizer (/' \
	  formal/pixel_path_in_contract.sv > $(1)/pixel_path_in_contract_changed.sv
	@[ "`diff formal/pixel_path_in_contract.sv $(1)/pixel_path_in_contract_changed.sv | grep -c '^>'`" = 2 ] \
	  || { echo "formal: the changed copy of the wrapper was not made"; exit 1; }
endef

# $(call formal_proof,FOLDER,EXTRA_DEFINES,EXPECTED) with EXPECTED proved or
# different; any other end (time out, undecided, a failed step) fails
define formal_proof
	@rm -rf $(1)
	$(call formal_changed_copies,$(1)/changed)
	@sed -e 's|@DEFINES@|$(LEVEL_DEFINE_OPTIONS) $(2)|' -e 's|@CHANGED@|$(1)/changed|g' -e 's|@OUT@|$(1)/miter|g' \
	  formal/proof.yosys > $(1)/miter.ys
	@sed -e 's|@OUT@|$(1)/miter|' -e 's|@SECONDS@|$(FORMAL_SECONDS)|' formal/proof.abc > $(1)/prove.abc
	@yosys -q -l $(1)/yosys.log -s $(1)/miter.ys > /dev/null 2>&1 || { tail -20 $(1)/yosys.log; exit 1; }
	@python3 formal/tie_start_values.py $(1)/miter.aag $(1)/miter.map $(1)/miter.aig u_design u_changed
	@/usr/bin/time -f "%e s" -o $(1)/prove.time yosys-abc -f $(1)/prove.abc > $(1)/prove.log 2>&1 \
	  || { tail -20 $(1)/prove.log; exit 1; }
	@grep "i/o =" $(1)/prove.log | sed 's/\x1b\[[0-9;]*m//g'
	@echo "formal: prover ended after `cat $(1)/prove.time`"
	@case "$(3)" in \
	  proved) grep -q "^Property proved" $(1)/prove.log \
	    || { tail -5 $(1)/prove.log; echo "formal: no proof"; exit 1; }; \
	    grep "^Property proved" $(1)/prove.log; \
	    echo "formal: the mutant at normalizer line 185 changes no output of the pixel path under the sum contract" ;; \
	  different) grep -q "was asserted in frame" $(1)/prove.log \
	    || { tail -5 $(1)/prove.log; echo "formal: expected a difference"; exit 1; }; \
	    grep "was asserted in frame" $(1)/prove.log | sed 's/\x1b\[[0-9;]*m//g'; \
	    echo "formal: with a chroma sum's flags free of its luma sum's, the outputs differ, as they must" ;; \
	  *) echo "formal: unknown expectation $(3)"; exit 1 ;; \
	esac
endef

.PHONY: prove-normalizer-flags test-normalizer-flags-proof
prove-normalizer-flags:
	$(call formal_proof,$(FORMAL_DIR)/proof,,proved)

test-normalizer-flags-proof:
	$(call formal_proof,$(FORMAL_DIR)/broken_contract,-DBREAK_CONTRACT,different)

.PHONY: prove-flags-contract-whole
prove-flags-contract-whole:
	@rm -rf $(FORMAL_DIR)/contract_whole
	@mkdir -p $(FORMAL_DIR)/contract_whole
	@sed -e 's|@DEFINES@|$(LEVEL_DEFINE_OPTIONS)|' -e 's|@FILES@|$(RTL_FILES)|' -e 's|@OUT@|$(FORMAL_DIR)/contract_whole/model|g' \
	  formal/contract_whole.yosys > $(FORMAL_DIR)/contract_whole/model.ys
	@yosys -q -l $(FORMAL_DIR)/contract_whole/yosys.log -s $(FORMAL_DIR)/contract_whole/model.ys > /dev/null 2>&1 \
	  || { grep ERROR $(FORMAL_DIR)/contract_whole/yosys.log | tail -1; echo "formal: the model of the whole block was not built"; exit 1; }
	@sed -e 's|@OUT@|$(FORMAL_DIR)/contract_whole/model|' -e 's|@SECONDS@|3300|' formal/proof.abc > $(FORMAL_DIR)/contract_whole/prove.abc
	@yosys-abc -f $(FORMAL_DIR)/contract_whole/prove.abc > $(FORMAL_DIR)/contract_whole/prove.log 2>&1; tail -3 $(FORMAL_DIR)/contract_whole/prove.log
	@grep -q "^Property proved" $(FORMAL_DIR)/contract_whole/prove.log || { echo "formal: the contract was not proved"; exit 1; }
