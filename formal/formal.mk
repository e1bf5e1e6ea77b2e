# Proof that the general mutant at normalizer line 185 changes no output
#
# The mutant inverts the load condition of pixel_flags. The proof is split
# in two, which together cover the whole block at the level's rows, from
# reset, under any inputs, with the SRAMs' read data free:
#
# - the pixel path (normalizer and pixel FIFO) against a copy that carries
#   the mutant, both under the contract that the normalizer's sum inputs
#   follow (formal/pixel_path_in_contract.sv), from one power-up state and
#   a reset, with every other input free. Yosys writes the miter and ABC's
#   property directed reachability proves that no output differs;
# - the contract itself on the whole block as it drives the normalizer:
#   the checker tests/flags_contract.sv, bound into the normalizer, never
#   reports a violation, from reset, with every input, the SRAMs' read data
#   and the power-up state free.
#
# The mutant sits in the normalizer, downstream of every unit that drives
# the sums, and the rest of the block sees the normalizer only through the
# pixel path's outputs, which the first proof shows equal. So the second
# proof holds for the block with the mutant too, and the two compose.
#
# prove-normalizer-flags: the first proof; it must end in "Property proved".
# test-normalizer-flags-proof: its failing case. The same proof, with a
# chroma sum that takes other flags than its luma sum, must end in a
# difference.
# prove-flags-contract: the second proof; it must end in "Property proved".
# test-flags-contract-proof: its failing case. The same proof on an RTL
# copy whose walker gives a chroma column other flags than its luma column
# (the copy of test-flags-contract-check) must find a violation.
# formal-log: the four in a row, their lines written to one log.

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
	$(call formal_verdict,$(1)/prove.log,$(3),the mutant at normalizer line 185 changes no output of the pixel path under the sum contract,\
	  with a chroma sum's flags free of its luma sum's$(comma) the outputs differ$(comma) as they must)
endef

comma := ,

# $(call formal_verdict,LOG,EXPECTED,WHAT_PROVED,WHAT_FOUND) with EXPECTED
# proved (the prover's "Property proved") or different (an output asserted
# in some frame); any other end of the prover fails
define formal_verdict
	@case "$(2)" in \
	  proved) grep -q "^Property proved" $(1) \
	    || { tail -5 $(1); echo "formal: no proof"; exit 1; }; \
	    grep "^Property proved" $(1); \
	    echo "formal: $(3)" ;; \
	  different) grep -q "was asserted in frame" $(1) \
	    || { tail -5 $(1); echo "formal: expected the prover to find a counterexample"; exit 1; }; \
	    grep "was asserted in frame" $(1) | sed 's/\x1b\[[0-9;]*m//g'; \
	    echo "formal: $(4)" ;; \
	  *) echo "formal: unknown expectation $(2)"; exit 1 ;; \
	esac
endef

.PHONY: prove-normalizer-flags test-normalizer-flags-proof
prove-normalizer-flags:
	$(call formal_proof,$(FORMAL_DIR)/proof,,proved)

test-normalizer-flags-proof:
	$(call formal_proof,$(FORMAL_DIR)/broken_contract,-DBREAK_CONTRACT,different)

# $(call contract_proof,FOLDER,RTL_FILES): the whole block's model from
# RTL_FILES, its clock gates turned into enables, and the prover on the
# checker's output, whose verdict formal_verdict then reads
define contract_proof
	@mkdir -p $(1)
	@sed -e 's|@DEFINES@|$(LEVEL_DEFINE_OPTIONS)|' -e 's|@FILES@|$(2)|' -e 's|@OUT@|$(1)/gated|g' \
	  formal/contract_whole.yosys > $(1)/gated.ys
	@yosys -q -l $(1)/gated.log -s $(1)/gated.ys > /dev/null 2>&1 \
	  || { grep ERROR $(1)/gated.log | tail -1; echo "formal: the model of the whole block was not built"; exit 1; }
	@python3 formal/ungate_clocks.py $(1)/gated.json $(1)/ungated.json malanga_ewa_from_reset
	@sed -e 's|@IN@|$(1)/ungated.json|' -e 's|@OUT@|$(1)/model|g' formal/contract_model.yosys > $(1)/model.ys
	@yosys -q -l $(1)/model.log -s $(1)/model.ys > /dev/null 2>&1 \
	  || { grep ERROR $(1)/model.log | tail -1; echo "formal: the model of the whole block was not written"; exit 1; }
	@sed -e 's|@OUT@|$(1)/model|' -e 's|@SECONDS@|$(FORMAL_SECONDS)|' formal/proof.abc > $(1)/prove.abc
	@/usr/bin/time -f "%e s" -o $(1)/prove.time yosys-abc -f $(1)/prove.abc > $(1)/prove.log 2>&1 \
	  || { tail -20 $(1)/prove.log; exit 1; }
	@grep "i/o =" $(1)/prove.log | sed 's/\x1b\[[0-9;]*m//g'
	@echo "formal: prover ended after `cat $(1)/prove.time`"
endef

.PHONY: prove-flags-contract test-flags-contract-proof formal-log
prove-flags-contract:
	@rm -rf $(FORMAL_DIR)/contract
	$(call contract_proof,$(FORMAL_DIR)/contract,$(RTL_FILES))
	$(call formal_verdict,$(FORMAL_DIR)/contract/prove.log,proved,the normalizer's sum inputs keep the contract in the whole block at $(LEVEL_ROWS) rows$(comma) from reset$(comma) under any inputs)

test-flags-contract-proof:
	@rm -rf $(FORMAL_DIR)/contract_fault
	$(call flags_contract_fault_copy,$(FORMAL_DIR)/contract_fault,$(RTL_FILES))
	$(call contract_proof,$(FORMAL_DIR)/contract_fault,$(addprefix $(FORMAL_DIR)/contract_fault/,$(RTL_FILES)))
	$(call formal_verdict,$(FORMAL_DIR)/contract_fault/prove.log,different,,with the walker's chroma flags changed$(comma) the prover finds the contract broken$(comma) as it must)

# The four proofs in a row, with their lines in $(FORMAL_DIR)/formal.log
formal-log:
	@mkdir -p $(FORMAL_DIR)
	@( echo "# written by make formal-log LEVEL=$(LEVEL) (formal/formal.mk)"; \
	  for target in prove-normalizer-flags test-normalizer-flags-proof prove-flags-contract test-flags-contract-proof; do \
	    echo "## make $$target"; \
	    $(MAKE) --no-print-directory $$target 2>&1 || { echo "## $$target failed"; exit 1; }; \
	  done ) > $(FORMAL_DIR)/formal.log.part; status=$$?; \
	  cat $(FORMAL_DIR)/formal.log.part; mv $(FORMAL_DIR)/formal.log.part $(FORMAL_DIR)/formal.log; exit $$status
