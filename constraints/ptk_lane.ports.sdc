# GRADE
source build/grade/ptk_lane.sdc

# LOADS
set reset_input [get_ports lane_rst_n]
set data_inputs [get_ports {in_valid in_data* out_credit cfg_*}]
set data_outputs [get_ports {in_credit out_valid out_data* lane_ready lane_error}]
set scan_inputs [get_ports {scan_en test_mode scan_in*}]
set scan_outputs [get_ports scan_out*]
set_load 0.020 [all_outputs]

# PORT BUDGETS
# Both ends of every lane port are registers of the dealer or merger, a few hundred um away
# in the top's strips, so the share outside is the wire and its repeaters. 60% is a first
# estimate until the top's placement gives the real arrivals.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max [expr {$data_share * $core_period}] $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max [expr {$data_share * $core_period}] $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# SCAN PORTS
set_input_delay {*}$outside -max [expr {$scan_share * $core_period}] $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max [expr {$scan_share * $core_period}] $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs
