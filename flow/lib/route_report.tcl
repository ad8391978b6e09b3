# Standard cells only, without memories and fill
proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {$area + [master_area $master]}]
  }
  return $area
}

set summary [open $reports/timing.txt w]
foreach corner {slow fast} {
  puts $summary [format "%s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
puts $summary [format "cell area %.0f um2" [cell_area]]
close $summary

# Each clock's latency behind its port, which the level above balances its own flops to
set latency [open $reports/clock_latency.txt w]
foreach clock $clock_port_names {
  foreach corner {slow fast} {
    lassign [flop_latency $clock $corner] mean earliest latest
    puts $latency [format "%s %s mean %.4f min %.4f max %.4f" $clock $corner $mean $earliest $latest]
  }
}
close $latency

report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -fields {fanout} -digits 3 > $reports/setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -digits 3 > $reports/hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
report_clock_latency > $reports/latency.rpt
report_wire_length -summary -detailed_route > $reports/wires.txt
puts [read [open $reports/timing.txt]]
