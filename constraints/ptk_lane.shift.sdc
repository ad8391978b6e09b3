# CORE CLOCK
set core_period 40.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# MODE
# Shift mode: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset synchronizers are bypassed, so the port reset reaches every flop
set_case_analysis 1 [get_ports test_mode]

# DRIVERS
# Kept in this file, so that the lane's timing views can be written without them
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports core_clk]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {lane_rst_n in_valid in_data* out_credit cfg_* scan_en test_mode scan_in*}]

# GRADE, LOADS AND PORT BUDGETS
set data_share 0.25
set scan_share 0.25
source constraints/ptk_lane.ports.sdc

# RESET
# In shift mode the tester drives the lane reset like its other inputs, and the bypassed
# synchronizer hands it to every flop, so recovery and removal are checked at each of them
set_input_delay {*}$outside -max [expr {$scan_share * $core_period}] $reset_input
set_input_delay {*}$outside -min 0.0 $reset_input
