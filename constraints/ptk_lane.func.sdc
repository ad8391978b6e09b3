# CORE CLOCK
set core_period 8.333
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# MODE
# Functional mode: scan shift off and the reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test bypasses off
set_case_analysis 0 [get_ports test_mode]

# DRIVERS
# Kept in this file, so that the lane's timing views can be written without them
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports core_clk]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {lane_rst_n in_valid in_data* out_credit cfg_* scan_en test_mode scan_in*}]

# GRADE, LOADS AND PORT BUDGETS
set data_share 0.60
set scan_share 0.25
source constraints/ptk_lane.ports.sdc

# RESET
# The lane reset enters the lane's own reset synchronizer, so it is asynchronous here and
# has no input delay. One core period bounds it, and its release is not held to hold.
set_max_delay 8.333 -ignore_clock_latency -from $reset_input
# The synchronizer takes the release at any time, so hold does not apply
set_false_path -hold -from $reset_input
