# Testbench runs, in Verilator (make bench) and in the simulator (make bench-sim)

BENCH_DIR ?= build/bench
BENCH_JOBS ?= 4
BENCH_TOP := malanga_ewa_tb
BENCH_PACKAGES := rtl/ewa_pkg.sv rtl/ewa_tables_pkg.sv
BENCH_RTL ?= $(BENCH_PACKAGES) $(filter-out $(BENCH_PACKAGES),$(sort $(wildcard rtl/*.sv)))
BENCH_TB := tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv tb/malanga_ewa_tb.sv

# functional models of the kit cells that the RTL instantiates (clock gates)
PDK_ROOT ?= /opt/pdk
BENCH_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
BENCH_CELL_OPTIONS := -DFUNCTIONAL -DUNIT_DELAY= $(BENCH_CELLS)/primitives.v -v $(BENCH_CELLS)/sky130_fd_sc_hd.v

# run name and seed, as in the sign-off configuration
BENCH_RUNS := workload:1 flat:2 scan:3 late_lines:4 rotation:5 fields:6 chroma:7 settings:8 \
              status:9 core_reset:10 apb_reset:11 sd_rotation:12

BENCH_BINARY := $(BENCH_DIR)/verilator/V$(BENCH_TOP)

ifndef RUN_SIMULATOR
include tools/tools.mk
endif

.PHONY: bench bench-sim bench-cases

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_TB)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -j $(BENCH_JOBS) --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator \
	  $(BENCH_CELL_OPTIONS) $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/verilator.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/verilator.log; exit 1; }

bench: $(BENCH_BINARY)
	tests/run_bench.sh $(BENCH_DIR)/verilator-runs $(BENCH_JOBS) "$(BENCH_BINARY)" $(BENCH_RUNS)

bench-sim:
	@mkdir -p $(BENCH_DIR)
	printf '%s\n' $(BENCH_CELL_OPTIONS) $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/files.f
	tests/run_bench.sh $(BENCH_DIR)/sim-runs $(BENCH_JOBS) "$(RUN_SIMULATOR) -f $(BENCH_DIR)/files.f" \
	  $(BENCH_RUNS)

bench-cases:
	python3 tests/gen_cases.py
