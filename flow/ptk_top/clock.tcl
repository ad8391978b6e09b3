# CLOCK RULE
# Every clock net above the leaves, on Metal4 and Metal5 at twice width and spacing. At the
# top that includes the nets into the lanes' clock pins.
set clock_rule clock_double
set clock_rule_width {Metal4:Metal5 *2}
set clock_rule_spacing {Metal4:Metal5 *2}
set hardened_blocks {ptk_lane}

# TREES
# core_clk enters at the north centre and reaches the lanes' clock pins in the gaps of their
# north edges. The builder counts each lane's own latency from its timing view, so the top's
# flops come out near the lanes' flops. Leaves hold at most eight sinks for the kit's fanout
# limit, and the slew aim of 0.25 ns gives about 0.2 ns at the clock pins.
# Cells of the tree are asked to stand at most 500 um apart, as the trunk's repeaters do, which
# the builder keeps where the rows allow (its longest reach is about 1,280 um). Left free, it
# drove up to 2 mm of double-width wire from one cell, which the sign-off's extraction gives the
# minimum width's resistance, and the top's clock read 0.08 ns later there than in the timing
# views. With the bound it chose sg13g2_buf_2 for wires of several hundred microns (slew up to
# 0.57 ns), so the tree starts at sg13g2_buf_4.
set clock_tree_options {
  -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  -sink_clustering_size 8 -sink_clustering_max_diameter 100 -max_sink_slew 0.25
  -max_skew 0.15 -apply_ndr none -distance_between_buffers 500
}
set gate_buffer sg13g2_buf_4
set gate_feed_buffer sg13g2_buf_2

# CORE CLOCK TRUNK
# The lanes' clock pins are reached by a trunk of equal branches, and the top's own sinks by
# a delay line and a tree below it (flow/ptk_top/trunk.tcl)
set clock_trunk_script flow/ptk_top/trunk.tcl
set trunk_root_cell sg13g2_buf_16
set trunk_cell sg13g2_buf_16
set trunk_repeater_cell sg13g2_buf_16
set trunk_feed_cell sg13g2_buf_8
set trunk_segment 500.0
set delay_line_cell sg13g2_buf_2
set delay_line_step 0.15          ;# ns at the slow corner, a first guess

# SETTINGS MEMORIES
# Their read path is the tightest at the top: behind a tree of 14 levels, the derates on the
# branches that the memory and its read registers do not share took 0.3 ns more than at the
# global route. Each memory therefore takes its clock four buffers nearer the root.
set advance_memories {u_set*.u_macro 4}
set memory_clock_buffer sg13g2_buf_8

# HOLD
# Detailed routing took up to 0.09 ns of hold from the memories' data pins against the global
# route's estimate. Paths into blocks' clock pins are therefore repaired against 0.15 ns of
# hold uncertainty (the specification's 0.05 and 0.1 for routing), the rest against 0.05.
set hold_margin 0.1
set routed_hold_margin 0.1
set block_hold_uncertainty 0.15

# SETUP INTO THE LANES
# A lane's view holds its internal paths from a pin to its flops without the grade's derates.
# Flat, the late derate on about 2 ns of data path and the early derate on its 1.67 ns of
# clock path cost about 0.26 ns, so paths into the lanes are repaired against the
# specification's 0.25 ns and that spread.
set block_setup_uncertainty 0.52

# LIMITS
set clock_insertion_limit 2.3
set clock_skew_limit 0.25
set clock_pin_slew 0.2

# ROUTED BALANCE
set trim_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set trim_tolerance 0.015
set late_rounds 8
set late_window 0.15               ;# ns behind the latest flop, the flops that count as late
set late_sample_step 20            ;# every 20th flop gives the mean that the late ones are held to
set trim_stages 6                  ;# buffers behind a driver, about 0.11 ns each at the slow corner
set window_early 0.15              ;# ns ahead of the lanes' flops, of the 0.25 allowed
set window_late 0.15
set feed_fast_share 0.4            ;# of a feed trim's slow-corner delay, at the fast corner
set full_rounds 2                  ;# rounds that set every part of the tree, before those that only centre
