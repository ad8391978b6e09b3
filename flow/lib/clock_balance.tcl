source flow/lib/load.tcl
set reports [file rootname $::env(FLOW_OUT)]_reports
file mkdir $reports

# CLOCKS
source flow/$design_name/clock.tcl
set ::clock_tree_built 1
read_sdc $sdc_func
source $clock_trunk_script
trunk_recover
set lane_latency [read_lane_latency $::env(LANE_LATENCY)]
source flow/lib/route_layers.tcl
set clock_pins [clock_net_pins]

# BALANCE ON EXTRACTED WIRES
# Edits are timed on this flow's extraction, with each clock pin's difference under the
# sign-off's extractor added (calibrate_arrivals). Only the edited cells may move. Fill comes
# out first and goes back once they have places.
# Every round routes only its own nets and those held nets beside them that must make room.
# Routing the whole clock network again gave long nets half or twice their resistance and
# moved whole branches by up to 0.13 ns, so each round after the first starts from the wires
# that the one before left, and runs only where the top's flops have left the window
# (trunk_balance).
set round $::env(BALANCE_ROUND)
set calibration [calibrate_arrivals $::env(FLOW_IN) $reports]
set file [open $reports/clock_balance.txt w]
foreach line $calibration {
  puts $file "round $round, $line"
}
if {$round > 1} {
  set excess [window_excess [top_flop_pins]]
  if {$excess <= 0.0} {
    puts $file "round $round: the top's flops are in the window, no edit"
    close $file
    puts "round $round: no edit"
    exit
  }
  puts $file [format "round %d: the top's flops reach %.3f ns out of the window" $round $excess]
}
remove_fillers
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
global_route -start_incremental
set summary [trunk_balance $round]
puts $file "round $round, on the routed wires before the edits, with the edits timed in place:"
foreach line $summary {
  puts $file "  $line"
}
if {$round > 1 && ![llength $::balance_edits]} {
  puts $file "round $round: no edit improves the balance"
  close $file
  puts "round $round: no edit"
  exit
}
# The first round lets the trunk's cells move; later rounds only the cells they edited
set movable [expr {$round == 1 ? [concat $::trunk_cells $::balance_edits] : $::balance_edits}]
foreach name $movable {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach name $locked {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement
global_route -end_incremental
filler_placement $fill_cells
source flow/lib/supplies.tcl

# REROUTE
# A later round is given up where its nets cannot be routed on the clock layers around the
# held ones, since routing the whole network again would move every branch once more
if {$clock_first_route} {
  if {![reroute_after_edits $clock_pins $reports/route_drc.rpt [expr {$round == 1}]]} {
    puts $file "round $round given up: its nets could not be routed on the clock layers around the held ones"
    close $file
    puts "round $round: given up"
    exit
  }
} else {
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -or_seed 1
}
check_antennas -report_file $reports/antenna.rpt
write_verilog [file rootname $::env(FLOW_OUT)].v
write_stage

# RESULT
set calibration [calibrate_arrivals $::env(FLOW_OUT) $reports]
puts $file "round $round, routed again:"
foreach line [concat $calibration [balance_figures [top_flop_pins]]] {
  puts $file "  $line"
}
close $file
set reach_file [open $reports/reach.txt w]
puts $reach_file [format %.4f [widest_reach [top_flop_pins]]]
close $reach_file
source flow/lib/route_report.tcl
puts [read [open $reports/clock_balance.txt]]
