# Malanga-EWA: the specification's limits for the level malanga_ewa_r8,
# the nine-bank derivative (ROWS 8).
kind = "block"
kit = "sky130hd"

# planned size: the requirements' about 38,000 cells, which name nine
# banks; the size check allows 1.5 times this
cells = 38000

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.35
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.37]

# functional port budgets, outside the block
[[timing.port]]
name = "fp_*"
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

[[timing.port]]
name = "ln_*"
modes = ["func"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]

[[timing.port]]
name = "bypass_in*"
modes = ["func"]
input_ns = [0.0, 6.2]

[[timing.port]]
name = "bypass_out*"
modes = ["func"]
output_ns = [0.0, 6.2]

[[timing.port]]
name = "px_*"
modes = ["func"]
input_ns = [0.0, 6.2]
output_ns = [0.0, 6.2]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# scan shift: half of the shift period outside the block
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# every port, every mode
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# throughput, latency and bypass latency, from the workload run's FIGURE lines
[[goal]]
figure = "bench_cycles_per_pixel"
max = 6.0

[[goal]]
figure = "bench_latency_cycles"
max = 24

[[goal]]
figure = "bench_bypass_latency_cycles"
min = 2
max = 2

# outline frozen at the derivative's RTL freeze: 44% utilization, about
# 1.6:1, long side east-west (die 3368.58 x 2216.80 um)
[[goal]]
figure = "die_area_um2"
min = 7460000
max = 7470000
