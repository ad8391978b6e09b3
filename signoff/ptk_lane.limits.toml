kind = "block"
kit = "ihp-sg13g2"
cells = 36000                      # twice the partition estimate of 18,000

[limits]
ir_drop_pct = 1.5                  # half of the 3% rail budget; the top takes the other half

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 0.8                  # data nets at the slow corner; clock nets are held to 0.4 in the SDC

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["func", "shift"]
uncertainty_ns = [0.05, 0.25]

# OUTLINE
[[goal]]
figure = "die_area_um2"            # frozen outline, 1,842.72 x 1,088.64 um, sized for 52%
max = 2010000
