source flow/lib/load.tcl
set reports [file rootname $::env(FLOW_OUT)]_reports
file mkdir $reports

# CLOCKS
source flow/$design_name/clock.tcl
set ::clock_tree_built 1
read_sdc $sdc_func
foreach port $scan_controls {
  unset_case_analysis [get_ports $port]
  set_false_path -from [get_ports $port]
}

# GLOBAL ROUTE
source flow/lib/route_layers.tcl
global_route -congestion_report_file $reports/congestion.rpt

# ANTENNAS ON THE GLOBAL ROUTES
# Diodes go in while the rows still have room, ahead of the fill
set diodes [repair_antennas $antenna_diode -ratio_margin $antenna_margin]
puts "antenna diodes $diodes"
source flow/lib/supplies.tcl
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

# FILL
# Plain fill only: the kit's decoupling cells break rule M1.b
filler_placement $fill_cells
source flow/lib/supplies.tcl
check_placement

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -or_seed 1
check_antennas -report_file $reports/antenna.rpt

write_verilog [file rootname $::env(FLOW_OUT)].v
write_stage

# TIMING ON EXTRACTED WIRES
# Extraction drops the router's patches, so the stage is written first
corner_parasitics $reports
source flow/lib/route_report.tcl
