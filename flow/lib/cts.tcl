source flow/lib/load.tcl
set reports [file rootname $::env(FLOW_OUT)]_reports
file mkdir $reports
estimate_parasitics -placement

# TREE
source flow/$design_name/clock.tcl
create_ndr -name $clock_rule -width $clock_rule_width -spacing $clock_rule_spacing

# BUFFERS AHEAD OF CLOCK GATES
# The router takes a net that reaches a gate's clock pin for a leaf net and lets it use the
# signal layers. Each gate therefore gets a buffer of its own beside its clock pin, so that
# the nets of the tree above it reach buffers alone and keep to the clock layers.
foreach gate [insts_of_master sg13g2_slgcp_1] {
  set location [[$gate findITerm CLK] getAvgXY]
  insert_buffer -buffer_cell $gate_feed_buffer -load_pins [get_pins [$gate getName]/CLK] \
    -location [list [microns [lindex $location 1]] [microns [lindex $location 2]]] -buffer_name gate_feed
}

# A block with a trunk of its own takes the pins that the trunk feeds off the clock, so that
# the tree builder works on the other sinks alone
if {[info exists clock_trunk_script]} {
  source $clock_trunk_script
  trunk_detach
}
clock_tree_synthesis {*}$clock_tree_options

# ROOTS AT THE PORTS
# Each tree's first buffer is moved beside its clock pin, so that the port's own wire, which
# the router cannot give the double rule at the pin, stays a few microns long
set core [[ord::get_db_block] getCoreArea]
foreach port $clock_port_names {
  set bterm [[ord::get_db_block] findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  foreach iterm [[$bterm getNet] getITerms] {
    set root [$iterm getInst]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$root getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$root getMaster] getHeight])}]
    $root setLocation $x $y
    puts "clock root [$root getName] moved beside port $port"
  }
}

# EARLIER MEMORY CLOCKS
# A memory listed in advance_memories takes its clock from the tree a few buffers nearer the
# root, through a buffer of its own beside its clock pin. Its read path then gains that time,
# and its address and write data, which have time to spare, lose it.
if {![info exists advance_memories]} {
  set advance_memories {}
}
foreach {pattern levels} $advance_memories {
  foreach inst [insts_of_master *] {
    if {![string match $pattern [$inst getName]]} continue
    set clock_pin [$inst findITerm A_CLK]
    set net [$clock_pin getNet]
    for {set level 0} {$level < $levels} {incr level} {
      set driver [[$net getFirstOutput] getInst]
      set net [[$driver findITerm A] getNet]
    }
    $clock_pin disconnect
    $clock_pin connect $net
    set box [$inst getBBox]
    set pin_xy [$clock_pin getAvgXY]
    set x [microns [lindex $pin_xy 1]]
    set y [expr {[microns [$box yMax]] + 2.0}]
    insert_buffer -buffer_cell $memory_clock_buffer -load_pins [get_pins [$inst getName]/A_CLK] \
      -location [list $x $y] -buffer_name memory_clock -net_name memory_clock
    puts "[$inst getName]: clock taken $levels buffers nearer the root, from [$net getName]"
  }
}

# BUFFERS BEHIND CLOCK GATES
# A gate that still drives a register directly gets a buffer of its own
set gate_buffers 0
foreach gate [insts_of_master sg13g2_slgcp_1] {
  set net [[$gate findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && \
        ![regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
      insert_buffer -buffer_cell $gate_buffer -net [$net getName] -buffer_name gate_buffer
      incr gate_buffers
      break
    }
  }
}
puts "clock gates [llength [insts_of_master sg13g2_slgcp_1]], buffers added behind gates $gate_buffers"

# TRUNK
if {[info exists clock_trunk_script]} {
  trunk_build 0
  set lane_latency [read_lane_latency $::env(LANE_LATENCY)]
  delay_line_balance {estimate_parasitics -placement}
}

# RULE ABOVE THE LEAVES
source flow/lib/route_layers.tcl
lassign [assign_clock_rule] rule_nets leaf_nets

# TIMING BEHIND THE TREE
# Port budgets count from the tree's mean arrival from now on. Scan controls are left free
# so that shift paths get hold repair as well.
set ::clock_tree_built 1
read_sdc $sdc_func
foreach port $scan_controls {
  unset_case_analysis [get_ports $port]
  set_false_path -from [get_ports $port]
}
block_hold_uncertainty $block_hold_uncertainty
if {[info exists block_setup_uncertainty]} {
  block_setup_uncertainty $block_setup_uncertainty
}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

set cells_before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_buffers [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
puts "hold repair added $hold_buffers cells"
repair_timing -setup

# LEGAL PLACEMENT
source flow/lib/supplies.tcl
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
# Insertion delay and clock-pin slew over each clock's flops, one line per corner. Memories
# and hardened blocks are left out of the spread and listed on their own.
proc pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  return [expr {($early + $late) / 2.0}]
}

proc pin_slew {pin corner} {
  with_output_to_variable text [list report_slews -scenes $corner -digits 4 $pin]
  return [tcl::mathfunc::max {*}[regexp -all -inline {[0-9]+\.[0-9]+} $text]]
}

# Standard cells only, without memories
proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {$area + [master_area $master]}]
  }
  return $area
}

set summary [open $reports/clock.txt w]
foreach clock $clock_port_names {
  set sinks {}
  set block_pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} {
      lappend block_pins $pin
    } else {
      lappend sinks $pin
    }
  }
  foreach corner {slow fast} {
    set arrivals [lsort -real [lmap pin $sinks {pin_arrival $pin $corner}]]
    set slews [lsort -real [lmap pin $sinks {pin_slew $pin $corner}]]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $summary [format "%s %s insertion over %d flops: min %.3f mean %.3f max %.3f ns, spread %.3f ns" \
      $clock $corner [llength $arrivals] [lindex $arrivals 0] $mean [lindex $arrivals end] \
      [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    puts $summary [format "%s %s clock-pin slew: max %.3f ns, median %.3f ns" \
      $clock $corner [lindex $slews end] [lindex $slews [expr {[llength $slews] / 2}]]]
    foreach pin $block_pins {
      puts $summary [format "%s %s block clock %s: %.3f ns" $clock $corner [get_full_name $pin] [pin_arrival $pin $corner]]
    }
  }
}
set clock_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    incr clock_buffers
  }
}
puts $summary "clock buffers $clock_buffers"
puts $summary "clock gates [llength [insts_of_master sg13g2_slgcp_1]], buffers added behind gates $gate_buffers"
puts $summary "clock nets above the leaves $rule_nets (rule $clock_rule, layers $clock_layers), leaf nets $leaf_nets"
puts $summary "hold repair cells $hold_buffers"
puts $summary [format "cell area %.0f um2 in %d cells" [cell_area] [llength [[ord::get_db_block] getInsts]]]
foreach corner {slow fast} {
  puts $summary [format "%s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
close $summary
report_clock_skew > $reports/skew.rpt
report_clock_latency > $reports/latency.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -digits 3 > $reports/setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -digits 3 > $reports/hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
puts [read [open $reports/clock.txt]]

write_stage
