# Attempts to settle the general mutant at normalizer line 185 with the
# equivalence tool, in its mode reset (both designs after the reset, with
# registers free). Neither is a check: each prints the tool's verdict,
# and tools/logs holds the verdicts of the runs recorded in
# runs/signoff.rst. The proof that stands is formal/formal.mk's.
#
# equivalence-mutant-pixel-path: the pixel path under the sum contract,
# as the open prover's proof takes it (scan_en held low here).
# equivalence-mutant-whole: the whole derivative, the RTL against the
# synthesized netlist of an RTL copy with the mutant.

MUTANT_EQ_DIR ?= $(BUILD_DIR)/mutant_equivalence
MUTANT_EQ_CELL_LIB = $(EQUIVALENCE_CELL_LIB)
MUTANT_EQ_WALL_S ?= 900
MUTANT_EQ_WHOLE_WALL_S ?= 3600
MUTANT_EQ_THREADS ?= 4
PIXEL_PATH_FILES := rtl/ewa_tables_pkg.sv rtl/ewa_clock_gate.sv rtl/ewa_pixel_fifo.sv

# $(call mutant_equivalence_job,FOLDER,TOP,CANDIDATE_TOP,RESETS,CLOCKS,WALL,EXTRA_LIBS)
define mutant_equivalence_job
	@printf '%s\n' "input_paths:" \
	  "  - ['inputs/golden.v', 'inputs/golden.v.boxes']" \
	  "  - ['inputs/candidate.v', 'inputs/golden.v.boxes']" \
	  "verilog_design1_top: '$(2)'" "verilog_design2_top: '$(3)'" \
	  "liberty_files: ['$$(realpath $(MUTANT_EQ_CELL_LIB))'$(7)]" \
	  "mode: reset" "registers: free" "reset: {$(4)}" "reset_cycles: 4" "coarse_cells: true" \
	  "clock: [$(5)]" "control_rule: off" "constants: {scan_en: 0}" \
	  "threads: $(MUTANT_EQ_THREADS)" "budget_wall_s: $(6)" \
	  "report_json: report.json" "log_file: equivalence.log" > $(1)/job.yaml
	@cd "$$(realpath $(1))" && /usr/bin/time -f "%e s" -o time.txt $(RUN_EQUIVALENCE) job.yaml > run.log 2>&1; \
	  status=$$?; grep "Verdict" run.log | tail -1; \
	  echo "mutant equivalence: exit $$status after `tail -1 time.txt`"
endef

.PHONY: equivalence-mutant-pixel-path equivalence-mutant-whole
equivalence-mutant-pixel-path: $(STAMPS)/kit.$(KIT_KEY)
	@rm -rf $(MUTANT_EQ_DIR)/pixel_path
	$(call formal_changed_copies,$(MUTANT_EQ_DIR)/pixel_path/changed)
	@mkdir -p $(MUTANT_EQ_DIR)/pixel_path/inputs
	@$(SYNTHESIS_TOOL) ref --top ewa_pixel_path_in_contract --lib $(MUTANT_EQ_CELL_LIB) \
	  --findings $(MUTANT_EQ_DIR)/pixel_path/inputs/golden.findings -o $(MUTANT_EQ_DIR)/pixel_path/inputs/golden.v \
	  $(PIXEL_PATH_FILES) rtl/ewa_normalizer.sv formal/pixel_path_in_contract.sv \
	  > $(MUTANT_EQ_DIR)/pixel_path/reference.log 2>&1 || { tail -20 $(MUTANT_EQ_DIR)/pixel_path/reference.log; exit 1; }
	@$(SYNTHESIS_TOOL) --top ewa_pixel_path_in_contract_changed --lib $(MUTANT_EQ_CELL_LIB) --threads $(MUTANT_EQ_THREADS) \
	  --same-polarity -o $(MUTANT_EQ_DIR)/pixel_path/inputs/candidate.v $(PIXEL_PATH_FILES) \
	  $(addprefix $(MUTANT_EQ_DIR)/pixel_path/changed/,ewa_normalizer_changed.sv pixel_path_in_contract_changed.sv) \
	  > $(MUTANT_EQ_DIR)/pixel_path/synthesis.log 2>&1 || { tail -20 $(MUTANT_EQ_DIR)/pixel_path/synthesis.log; exit 1; }
	$(call mutant_equivalence_job,$(MUTANT_EQ_DIR)/pixel_path,ewa_pixel_path_in_contract,ewa_pixel_path_in_contract_changed,rst_n: 0,'clk',$(MUTANT_EQ_WALL_S),)

equivalence-mutant-whole: $(STAMPS)/kit.$(KIT_KEY)
	@rm -rf $(MUTANT_EQ_DIR)/whole
	@mkdir -p $(MUTANT_EQ_DIR)/whole/rtl $(MUTANT_EQ_DIR)/whole/inputs $(MUTANT_EQ_DIR)/whole/reports
	$(call formal_changed_copies,$(MUTANT_EQ_DIR)/whole/changed)
	@cp $(RTL_FILES) $(MUTANT_EQ_DIR)/whole/rtl/
	@sed 's/^module ewa_normalizer_changed$$/module ewa_normalizer/' $(MUTANT_EQ_DIR)/whole/changed/ewa_normalizer_changed.sv \
	  > $(MUTANT_EQ_DIR)/whole/rtl/ewa_normalizer.sv
	@SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(addprefix $(MUTANT_EQ_DIR)/whole/,$(RTL_FILES))" SYNTH_DEFINES="$(LEVEL_DEFINES)" \
	  SYNTH_SDC="$(SDC_FLOW)" SYNTH_SRAM_LIB=$(SRAM_LIB) SYNTH_NETLIST=$(MUTANT_EQ_DIR)/whole/inputs/candidate.v \
	  SYNTH_REPORTS=$(MUTANT_EQ_DIR)/whole/reports SYNTH_STAGES=$(MUTANT_EQ_DIR)/whole/synth_stages \
	  SYNTH_THREADS=$(MUTANT_EQ_THREADS) $(RUN_SYNTHESIS) > $(MUTANT_EQ_DIR)/whole/synthesis.log 2>&1 \
	  || { tail -20 $(MUTANT_EQ_DIR)/whole/synthesis.log; exit 1; }
	@$(SYNTHESIS_TOOL) ref --top $(DESIGN) --lib $(MUTANT_EQ_CELL_LIB) --lib $(SRAM_LIB) $(LEVEL_DEFINE_OPTIONS) \
	  --findings $(MUTANT_EQ_DIR)/whole/inputs/golden.findings -o $(MUTANT_EQ_DIR)/whole/inputs/golden.v $(RTL_FILES) \
	  > $(MUTANT_EQ_DIR)/whole/reference.log 2>&1 || { tail -20 $(MUTANT_EQ_DIR)/whole/reference.log; exit 1; }
	$(call mutant_equivalence_job,$(MUTANT_EQ_DIR)/whole,$(DESIGN),$(DESIGN),rst_n: 0$(comma) presetn: 0,$(EQUIVALENCE_CLOCKS),$(MUTANT_EQ_WHOLE_WALL_S),$(comma) '$$(realpath $(SRAM_LIB))')
