source flow/lib/load.tcl

# TIMING-DRIVEN PLACEMENT
# Starts from the first placement, which the scan chains were stitched to
global_placement -timing_driven -routability_driven -skip_initial_place \
  -density $place_density -random_seed $place_seed

# REPAIR
# Scan enable and test mode sit under case analysis, and their trees are built all the same
estimate_parasitics -placement
repair_design -case_ports
source flow/lib/supplies.tcl

# LEGAL PLACEMENT
# Improvement moves cells after the repair, so slews are repaired once more behind it
detailed_placement
improve_placement -random_seed $place_seed
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
source flow/lib/supplies.tcl
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min

write_stage
