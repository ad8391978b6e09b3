kind = "block"
kit = "ihp-sg13g2"
cells = 28000                      # twice the top's own estimate of 14,000

[limits]
ir_drop_pct = 1.5                  # half of the 3% rail budget; the lanes take the other half

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_slew_ns = 0.8                  # data nets at the slow corner; clock nets are held to 0.4 in the SDC
max_delay_ns = 8.333               # crossings and asynchronous inputs, one core period

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["smp_clk"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["core_clk", "smp_clk", "ring_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["func", "shift"]
uncertainty_ns = [0.05, 0.25]

# PORTS
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["core_clk", "smp_clk", "ring_clk"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_chirp_cycles"      # core cycles per chirp, sustained; 10 kHz at 120 MHz
max = 12000

[[goal]]
figure = "bench_latency_cycles"    # sample accepted at a lane to displacement out, no contention
max = 96

# OUTLINE
[[goal]]
figure = "die_area_um2"            # frozen outline, 7,530.72 x 1,515.78 um, from lanes sized for 52%
max = 11450000
