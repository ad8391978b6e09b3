set_clock_uncertainty -setup 0.3000 core_clk
