# CLOCKS
# All three clocks shift at 25 MHz
set core_period 40.0
set smp_period 40.0
set ring_period 40.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name smp_clk -period $smp_period [get_ports smp_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [get_clocks {core_clk smp_clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk smp_clk ring_clk}]

# MODE
# Shift mode: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset synchronizers are bypassed, so the port resets reach every flop
set_case_analysis 1 [get_ports test_mode]

# PORT BUDGETS
# The tester drives and samples every port at a quarter of the shift period
set sample_budget [expr {0.25 * $smp_period}]
set result_budget [expr {0.25 * $core_period}]
set ring_budget [expr {0.25 * $ring_period}]
set scan_share 0.25
source constraints/ptk_top.ports.sdc

# GRADE
source build/grade/ptk_top.sdc

# CROSSINGS
source constraints/ptk_top.crossings.sdc

# RESETS
# The tester holds the three reset ports high while the chains shift, and asserts and
# releases them only with scan_en low and the clocks stopped. Timed as inputs here, ring_rst_n
# and smp_rst_n reached core_clk flops through the bypassed synchronizers that carry them into
# the core domain, launched at their own trees' mean arrival (0.40 ns at the fast corner)
# against core flops clocked at 1.25 ns, and the removal checks took five delay cells on the
# core reset's path.
set_case_analysis 1 [get_ports {core_rst_n smp_rst_n ring_rst_n}]
