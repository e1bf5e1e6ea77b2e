# Port traces of the working tree's RTL against those of the release, on every testbench run

LEVEL ?= malanga_ewa
PORT_TRACE_DIR ?= build/$(LEVEL)/port_trace
# Release 1.0 built malanga_ewa alone, so no other level has ports to compare with.
PORT_TRACE_LEVELS := malanga_ewa
# Release 1.0, by its commit, so that a clone without tags serves
PORT_TRACE_RELEASE ?= a3c68b7
PORT_TRACE_JOBS ?= $(BENCH_JOBS)
PORT_TRACE_REFERENCE := $(PORT_TRACE_DIR)/$(PORT_TRACE_RELEASE)

ifndef RUN_SIMULATOR
include tools/tools.mk
endif

# $(call port_trace_compare,CANDIDATE_TREE)
port_trace_compare = python3 tests/port_trace.py --simulator "$(RUN_SIMULATOR)" --options "$(BENCH_CELL_OPTIONS)" \
  --bench "$(BENCH_TB) tests/port_trace.sv" --runs design.json --jobs $(PORT_TRACE_JOBS) \
  --out $(PORT_TRACE_DIR)/runs $(PORT_TRACE_REFERENCE) $(1)

.PHONY: port-trace-release check-port-trace test-port-trace-check

# RTL of the release, taken from git and never from the working tree
port-trace-release:
	@[ -n "$(filter $(LEVEL),$(PORT_TRACE_LEVELS))" ] \
	  || { echo "port trace: does not apply to $(LEVEL), which no earlier release built (release 1.0, $(PORT_TRACE_RELEASE), is malanga_ewa's)"; exit 1; }
	@git rev-parse -q --verify '$(PORT_TRACE_RELEASE)^{commit}' > /dev/null \
	  || { echo "port trace: $(PORT_TRACE_RELEASE) is not in this repository, so there is nothing to compare with"; exit 1; }
	@rm -rf $(PORT_TRACE_REFERENCE)
	@mkdir -p $(PORT_TRACE_REFERENCE)
	git archive $(PORT_TRACE_RELEASE) rtl design.json | tar -x -C $(PORT_TRACE_REFERENCE)

# The RTL is copied first, so that every run sees the same files.
check-port-trace: port-trace-release
	@rm -rf $(PORT_TRACE_DIR)/current
	@mkdir -p $(PORT_TRACE_DIR)/current
	@cp -r rtl design.json $(PORT_TRACE_DIR)/current/
	$(call port_trace_compare,$(PORT_TRACE_DIR)/current)

# A copy of the RTL whose pixel link shows one where it shows zero while
# no pixel is valid must fail with a difference. The testbench does not
# look at px_data then, so every run still passes it.
PORT_TRACE_BROKEN := $(PORT_TRACE_DIR)/idle_pixel

test-port-trace-check: port-trace-release
	@rm -rf $(PORT_TRACE_BROKEN)
	@mkdir -p $(PORT_TRACE_BROKEN)
	@cp -r rtl design.json $(PORT_TRACE_BROKEN)/
	@sed -i 's/^\( *assign px_data *= head\[19:0\]\);/\1 + !px_valid;/' $(PORT_TRACE_BROKEN)/rtl/ewa_pixel_fifo.sv
	@! cmp -s rtl/ewa_pixel_fifo.sv $(PORT_TRACE_BROKEN)/rtl/ewa_pixel_fifo.sv \
	  || { echo "port trace test: the change to ewa_pixel_fifo.sv did not apply"; exit 1; }
	@if $(call port_trace_compare,$(PORT_TRACE_BROKEN)) > $(PORT_TRACE_DIR)/idle_pixel.log 2>&1; then \
	  cat $(PORT_TRACE_DIR)/idle_pixel.log; echo "port trace check passed a changed idle pixel"; exit 1; \
	fi
	@cat $(PORT_TRACE_DIR)/idle_pixel.log
	@grep -Eq '^[a-z_]+ +differs .*px_data \(output\)' $(PORT_TRACE_DIR)/idle_pixel.log \
	  && ! grep -Eq '^[a-z_]+ +FAIL ' $(PORT_TRACE_DIR)/idle_pixel.log \
	  || { echo "port trace check failed for another reason"; exit 1; }
	@echo "port trace check failed on the changed idle pixel, as it must"
