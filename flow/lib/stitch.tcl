source flow/lib/load.tcl
source scripts/scan_stitch.tcl

# SCAN CHAINS
stitch_chains $scan_chains $sync_first_stage [file rootname $::env(FLOW_OUT)].chains
source flow/lib/supplies.tcl

write_stage
