source flow/ptk_top/session.tcl

read_db $build/1_floorplan.odb
read_sdc $sdc_func
source flow/lib/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build/reports
file mkdir $reports

# FIRST PLACEMENT
# Wire length alone, enough to stitch the scan chains by location
global_placement -density $place_density -random_seed $place_seed

# SCAN CHAINS
source scripts/scan_stitch.tcl
stitch_chains $scan_chains $sync_first_stage $build/2_place.chains

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -skip_initial_place -density $place_density -random_seed $place_seed

# REPAIR
# Scan enable and test mode sit under case analysis, and their trees are built all the same
estimate_parasitics -placement
repair_design -case_ports
source flow/lib/supplies.tcl

# LEGAL PLACEMENT
# Improvement moves the repair buffers apart again, so slews and setup are repaired behind it
detailed_placement
improve_placement -random_seed $place_seed
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -skip_pin_swap
source flow/lib/supplies.tcl
detailed_placement
check_placement

# RESULTS
write_db $build/2_place.odb
write_def $build/2_place.def
write_verilog $build/2_place.v

# TIMING
source flow/ptk_top/report.tcl
