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

# CLOCK NETS FIRST
# Where the design asks for it, the nets above the leaves are routed alone on the clock
# layers ahead of the global route and held while the rest are routed. Routed with the rest,
# a third of them had pieces on Metal2 and Metal3 beside their pins.
source flow/lib/route_layers.tcl
if {$clock_first_route} {
  set clock_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getNonDefaultRule] ne "NULL"} {
      lappend clock_nets $net
    }
  }
  route_clock_pass $clock_nets $reports/route_drc_clock.rpt
  set clock_pins [clock_net_pins]
}

# GLOBAL ROUTE
adjust_route_layers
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
if {$clock_first_route} {
  route_around_clock_nets $clock_pins $reports/route_drc.rpt
} else {
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -or_seed 1
}
check_antennas -report_file $reports/antenna.rpt

write_verilog [file rootname $::env(FLOW_OUT)].v
write_stage

# TIMING ON EXTRACTED WIRES
# Extraction drops the router's patches, so the stage is written first
corner_parasitics $reports
source flow/lib/route_report.tcl
