# CLOCK RULE
# Every clock net above the leaves, on Metal4 and Metal5 at twice width and spacing
set clock_rule clock_double
set clock_rule_width {Metal4:Metal5 *2}
set clock_rule_spacing {Metal4:Metal5 *2}

# TREE
# The kit's fanout limit of 8 binds the leaves. The slew limit is aimed at 4/5 of its value,
# so 0.25 ns gives about 0.2 ns at the register clock pins. The skew bound keeps the tree
# builder from spending skew on timing. The builder's own rule is left off, because the
# double rule is given to the nets above the leaves once the tree stands.
set clock_tree_options {
  -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
  -sink_clustering_size 8 -sink_clustering_max_diameter 100 -max_sink_slew 0.25
  -max_skew 0.3 -apply_ndr none
}
set gate_buffer sg13g2_buf_4
set gate_feed_buffer sg13g2_buf_2

# HOLD
# Before routing, hold is repaired against the specification's 0.05 ns alone, except at the
# memories' pins: detailed routing took up to 0.09 ns of hold from their data pins against
# the global route's estimate, so these keep 0.15 ns. Once routed and extracted, every end is
# repaired to 0.02 ns more, since that extraction read hold within 0.03 ns of sign-off's.
set hold_margin 0.0
set routed_hold_margin 0.02
set block_hold_uncertainty 0.15

# SETUP ON THE GLOBAL ROUTES
# The global route's estimate reads the long paths 0.1 to 0.25 ns slower than the extraction
# after detailed routing, and a repair to zero on it sized up a third of the lane's cells.
# It therefore stops 0.15 ns short, and the routed repair takes the rest on extracted wires.
set route_setup_margin -0.15

# LIMITS
set clock_insertion_limit 2.0
set clock_skew_limit 0.3
set clock_pin_slew 0.2
