# CROSSINGS
# Each crossing is bounded to one core period of data delay with the clock latency left
# out, so a first synchronizer stage sees its input settle within a period of the fastest
# clock. The three clocks have no phase relation, so no crossing has a hold check.
set crossing_bound 8.333

# SAMPLE FIFOS
# Gray write pointers into the core domain. One bit changes per write, so the synchronizer
# settles on either the old or the new count.
set targets [get_pins {g_channel*.u_fifo.u_wr_pointer_sync.stage1*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks smp_clk] -to $targets
set_false_path -hold -from [get_clocks smp_clk] -to $targets  ;# asynchronous clocks

# Gray read pointers back into the sample domain, for the full and almost-full flags
set targets [get_pins {g_channel*.u_fifo.u_rd_pointer_sync.stage1*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $targets
set_false_path -hold -from [get_clocks core_clk] -to $targets  ;# asynchronous clocks

# FIFO entries read in the core domain. An entry is read only after its write pointer has
# passed the two-flop synchronizer, two core cycles after the entry stopped changing.
set sources [get_cells {g_channel*.u_fifo.g_entry*.entry*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $sources -to [get_clocks core_clk]
set_false_path -hold -from $sources -to [get_clocks core_clk]  ;# asynchronous clocks

# SAMPLE DOMAIN CONTROL
# Bank swap request from the core domain, a level held until it is acknowledged
set targets [get_pins {u_sample_input.u_swap_sync.stage1*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $targets
set_false_path -hold -from [get_clocks core_clk] -to $targets  ;# asynchronous clocks

# Bank swap acknowledge back into the core domain, a level held until the request drops
set targets [get_pins {u_bank_control.u_acknowledge_sync.stage1*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks smp_clk] -to $targets
set_false_path -hold -from [get_clocks smp_clk] -to $targets  ;# asynchronous clocks

# Lane ready flags from the lanes into the sample domain. Each bit rises once after reset
# and is synchronized on its own, so bits that arrive a cycle apart do no harm.
set targets [get_pins {u_sample_input.u_lane_ready_sync.stage1*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $targets
set_false_path -hold -from [get_clocks core_clk] -to $targets  ;# asynchronous clocks

# REGISTER RING
# Access request level from the ring node, held until the acknowledge returns
set targets [get_pins {u_ring_handshake.u_request_sync.stage1*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to $targets
set_false_path -hold -from [get_clocks ring_clk] -to $targets  ;# asynchronous clocks

# Command, address and data of the access. They are loaded on the edge that raises the
# request and stay unchanged until the acknowledge has dropped it, and the core reads them
# only after the request has passed its synchronizer, two core cycles later.
set sources [get_cells {u_ring_node.request_write* u_ring_node.request_address* u_ring_node.request_data*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $sources -to [get_clocks core_clk]
set_false_path -hold -from $sources -to [get_clocks core_clk]  ;# asynchronous clocks

# Acknowledge level back into the ring domain
set targets [get_pins {u_ring_node.u_acknowledge_sync.stage1*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $targets
set_false_path -hold -from [get_clocks core_clk] -to $targets  ;# asynchronous clocks

# Response data and status. They are written on the edge that raises the acknowledge and
# held until the request drops, and the ring node loads them only after the acknowledge
# has passed its synchronizer, two ring cycles later.
set sources [get_cells {u_ring_handshake.response_data* u_ring_handshake.response_error* u_ring_handshake.response_busy*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $sources -to [get_clocks ring_clk]
set_false_path -hold -from $sources -to [get_clocks ring_clk]  ;# asynchronous clocks
