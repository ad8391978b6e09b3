# EDITS
# Sizes and buffers only, so the logic stays as proved. Setup and hold keep margins for the
# difference between this extraction and sign-off's.
repair_timing -setup -skip_pin_swap -setup_margin 0.1
repair_timing -hold -hold_margin 0.05
