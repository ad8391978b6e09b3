# EDITS
# Sizes and buffers only, so the logic stays as proved. Hold keeps a margin for the
# difference between this extraction and sign-off's.
repair_timing -setup -skip_pin_swap -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
