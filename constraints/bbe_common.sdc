# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.030 [all_outputs]
set_max_fanout 8 [current_design]

# RESETS
# rst_n and presetn are asserted asynchronously and released through a synchronizer in their own domain
# (or reach the registers directly when test_mode bypasses it). The assertion path is bounded to one clk
# period instead of being timed against a clock, and its hold check has no meaning.
set_max_delay 7.407 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK DOMAIN CROSSINGS
# clk and pclk are asynchronous. Every path between them is a handshake bit into a two-flop synchronizer or
# a holding register that the handshake keeps stable while it is sampled. Each is bounded to one clk period,
# so that the data settles before the synchronized request or acknowledge can select it, and hold is dropped.
set_max_delay 7.407 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 7.407 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
