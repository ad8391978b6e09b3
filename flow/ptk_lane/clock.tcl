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
# Detailed routing took up to 0.09 ns of hold from the memories' data pins against the global
# route's estimate. Paths into blocks' clock pins are therefore repaired against 0.15 ns of
# hold uncertainty (the specification's 0.05 and 0.1 for routing), the rest against 0.05.
set hold_margin 0.1
set block_hold_uncertainty 0.15

# LIMITS
set clock_insertion_limit 2.0
set clock_skew_limit 0.3
set clock_pin_slew 0.2
