# CLOCKS
set core_period 8.333
set smp_period 25.0
set ring_period 50.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name smp_clk -period $smp_period [get_ports smp_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [get_clocks {core_clk smp_clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk smp_clk ring_clk}]

# MODE
# Functional mode: scan shift off and the reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test bypasses off
set_case_analysis 0 [get_ports test_mode]

# PORT BUDGETS
set sample_budget 10.0
set result_budget 3.75
set ring_budget 25.0
set scan_share 0.25
source constraints/ptk_top.ports.sdc

# GRADE
source build/grade/ptk_top.sdc

# CROSSINGS
source constraints/ptk_top.crossings.sdc

# RESETS
# The reset ports are asynchronous. Each assertion acts at once, and each release reaches
# its domain through a reset synchronizer (or the two-flop core copy), so only the delay to
# those first stages is bounded. Each port is given its own domain's clock, so that every
# path from it is timed.
set reset_ports [get_ports {core_rst_n smp_rst_n ring_rst_n}]
set_input_delay {*}[at_mean_arrival core_clk] 0.0 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival smp_clk] 0.0 [get_ports smp_rst_n]
set_input_delay {*}[at_mean_arrival ring_clk] 0.0 [get_ports ring_rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports  ;# asynchronous inputs
