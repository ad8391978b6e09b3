# EDITS
# Sizes and buffers only, so the logic stays as proved. Slew, load, setup and hold keep
# margins for the difference between this extraction and sign-off's, which takes maximum RC
# at the slow corner.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_pin_swap -setup_margin 0.1
repair_timing -hold -hold_margin $routed_hold_margin
