# Crossings between clk and pclk, and the asynchronous resets

# clk and pclk come from unrelated sources. Configuration crosses by a
# request and acknowledge handshake, with its words held still while the
# request is high, and status bits cross as levels into synchronizers. Each
# path is bounded by one core period, so that a word settles before the
# synchronized request can take it, and hold is not checked across.
set_max_delay 12.35 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 12.35 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# rst_n and presetn are asserted asynchronously and released through a
# synchronizer of their own domain. The bound keeps the assertion within one
# core period at every register that they reach, also through the test-mode
# bypass. Their release is timed from the synchronizer, so hold is not
# checked from the ports.
set_max_delay 12.35 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
