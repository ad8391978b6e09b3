# PORT GROUPS
set clock_ports [get_ports {core_clk smp_clk ring_clk}]
set sample_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid s_axis_tlast}]
set sample_outputs [get_ports s_axis_tready]
set result_inputs [get_ports m_axis_tready]
set result_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set ring_inputs [get_ports {ring_in_data* ring_in_valid}]
set ring_outputs [get_ports {ring_out_data* ring_out_valid}]
set test_inputs [get_ports {scan_en test_mode}]

# Chains 0 to 9 shift on core_clk (the lanes' eight and the top's two), 10 on smp_clk, 11 on ring_clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set smp_scan_inputs [get_ports {scan_in[10]}]
set smp_scan_outputs [get_ports {scan_out[10]}]
set ring_scan_inputs [get_ports {scan_in[11]}]
set ring_scan_outputs [get_ports {scan_out[11]}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [delete_from_list [all_inputs] $clock_ports]
set_load 0.020 [all_outputs]

# SAMPLE LINK
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival smp_clk]
set_input_delay {*}$outside -max $sample_budget $sample_inputs
set_input_delay {*}$outside -min 0.0 $sample_inputs
set_output_delay {*}$outside -max $sample_budget $sample_outputs
set_output_delay {*}$outside -min 0.0 $sample_outputs

set_input_delay {*}$outside -max [expr {$scan_share * $smp_period}] $smp_scan_inputs
set_input_delay {*}$outside -min 0.0 $smp_scan_inputs
set_output_delay {*}$outside -max [expr {$scan_share * $smp_period}] $smp_scan_outputs
set_output_delay {*}$outside -min 0.0 $smp_scan_outputs

# RESULT STREAM
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max $result_budget $result_inputs
set_input_delay {*}$outside -min 0.0 $result_inputs
set_output_delay {*}$outside -max $result_budget $result_outputs
set_output_delay {*}$outside -min 0.0 $result_outputs

set_input_delay {*}$outside -max [expr {$scan_share * $core_period}] [concat $core_scan_inputs $test_inputs]
set_input_delay {*}$outside -min 0.0 [concat $core_scan_inputs $test_inputs]
set_output_delay {*}$outside -max [expr {$scan_share * $core_period}] $core_scan_outputs
set_output_delay {*}$outside -min 0.0 $core_scan_outputs

# REGISTER RING
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max $ring_budget $ring_inputs
set_input_delay {*}$outside -min 0.0 $ring_inputs
set_output_delay {*}$outside -max $ring_budget $ring_outputs
set_output_delay {*}$outside -min 0.0 $ring_outputs

set_input_delay {*}$outside -max [expr {$scan_share * $ring_period}] $ring_scan_inputs
set_input_delay {*}$outside -min 0.0 $ring_scan_inputs
set_output_delay {*}$outside -max [expr {$scan_share * $ring_period}] $ring_scan_outputs
set_output_delay {*}$outside -min 0.0 $ring_scan_outputs
