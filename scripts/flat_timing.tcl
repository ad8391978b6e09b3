# INPUTS
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL input $name is not given"
    exit 1
  }
  return $::env($name)
}

proc input {name} {
  foreach path [setting $name] {
    if {![file readable $path] || [file size $path] == 0} {
      puts "FAIL input $name: $path is missing or empty"
      exit 1
    }
  }
  return $::env($name)
}

set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set out [setting FLAT_OUT]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
file mkdir $out

# LIBRARIES AND NETLISTS
foreach library [input FLAT_LIBS] {
  read_liberty $library
}
# The lane is read last, so that its netlist replaces any empty ptk_lane module in the top's
read_verilog [input FLAT_TOP_NETLIST]
read_verilog [input FLAT_LANE_NETLIST]
link_design ptk_top

# PARASITICS
# Each lane's SPEF is read below its instance, and the timer joins it to the top's net at
# the lane port.
read_spef [input FLAT_TOP_SPEF]
set lane_spef [input FLAT_LANE_SPEF]
foreach lane $lanes {
  read_spef -path $lane $lane_spef
}

# A driver without parasitics passes only where its net has no load
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set annotation [open $out/annotation.rpt]
set unannotated 0
foreach line [split [read $annotation] \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pins [get_pins -of_objects [get_nets -of_objects [get_pins $name]]]
  if {[llength $pins] > 1} {
    if {[incr unannotated] <= 20} {
      puts "no parasitics on $name"
    }
  }
}
close $annotation
if {$unannotated > 0} {
  puts "FAIL parasitics: $unannotated drivers with loads have none"
  exit 1
}

# CONSTRAINTS
# The SDC is read as after the clock tree, so its port budgets count from the mean arrival
set clock_tree_built 1
read_sdc [input FLAT_SDC]
set_propagated_clock [all_clocks]

# SLACK
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 3 > $out/hold.rpt
report_checks -path_delay max -format end -group_path_count 50 > $out/setup_ends.rpt
report_checks -path_delay min -format end -group_path_count 50 > $out/hold_ends.rpt

set results [open $out/results.tsv w]
puts $results "unannotated\t$unannotated"
puts $results [format "setup_wns\t%.4f" [worst_slack -max]]
puts $results [format "setup_tns\t%.4f" [total_negative_slack -max]]
puts $results [format "hold_wns\t%.4f" [worst_slack -min]]
puts $results [format "hold_tns\t%.4f" [total_negative_slack -min]]

# LANE BOUNDARIES
# Every path through a lane port, into the lane, out of it or from lane to lane. One search
# a side gives the worst paths, and each lane's worst is picked from them.
set lane_ports [get_pins u_lane*/*]
foreach delay {max min} {
  foreach path [find_timing_paths -path_delay $delay -through $lane_ports -group_path_count 1000 \
      -endpoint_path_count 1] {
    puts $results [format "crossing\t%s\t%.4f\t%s\t%s" $delay [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
report_checks -path_delay max -through $lane_ports -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap} -digits 3 > $out/crossing_setup.rpt
report_checks -path_delay min -through $lane_ports -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap} -digits 3 > $out/crossing_hold.rpt

# CLOCK ARRIVALS
# Late and early arrival of the rising edge at every register and memory clock pin
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    puts $results [format "sink\t%s\t%s\t%s\t%.4f\t%.4f" $name [get_full_name $pin] \
      [get_property [get_cells -of_objects $pin] ref_name] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}

# A lane's clock pin is timed at the cells on its core_clk port net inside the lane
foreach lane $lanes {
  foreach pin [get_pins -of_objects [get_nets $lane/core_clk]] {
    if {[get_property $pin direction] ne "input"} continue
    puts $results [format "lane_pin\tcore_clk\t%s\t%s\t%.4f\t%.4f" [get_full_name $pin] \
      [get_property [get_cells -of_objects $pin] ref_name] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}
close $results
puts "flat timing $mode $corner complete"
