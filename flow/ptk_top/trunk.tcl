# CORE CLOCK TRUNK
# core_clk reaches the four lanes' clock pins through a trunk of the same cells and wire on
# every branch: a root beside the port, a centre buffer midway between the two branch points,
# a branch buffer midway between each pair of lanes and a feed buffer at each lane's pin, with
# repeaters at equal spacing on the long wires. The tree builder works on the top's own sinks
# alone, with the lanes taken off the clock, and its root is then put behind a delay line from
# the trunk's root, so that the top's flops arrive together with the lanes' flops.

proc pin_x {iterm} {
  return [microns [lindex [$iterm getAvgXY] 1]]
}

proc lane_clock_pins {} {
  set lanes [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
    [insts_of_master $::lane_master]]
  return [lmap lane $lanes {$lane findITerm core_clk}]
}

# Creates a buffer at x y behind the net and returns its output net
proc trunk_buffer {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [dbu [expr {$x - [microns [[$inst getMaster] getWidth]] / 2.0}]] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  lappend ::trunk_cells $name
  return $output
}

# A wire from x0 to x1 with repeaters at equal spacing, ending in a buffer at x1
proc trunk_wire {master name x0 x1 y input} {
  set stages [expr {max(1, int(ceil(abs($x1 - $x0) / $::trunk_segment)))}]
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$x0 + ($x1 - $x0) * $stage / double($stages)}]
    set cell [expr {$stage == $stages ? $master : $::trunk_repeater_cell}]
    set net [trunk_buffer $cell ${name}_$stage $x $y $net]
  }
  return $net
}

# LANES OFF THE CLOCK
proc trunk_detach {} {
  foreach pin [lane_clock_pins] {
    $pin disconnect
  }
}

# TRUNK AND DELAY LINE
proc trunk_build {stages} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set ::trunk_cells {}
  set port_net [[$block findBTerm core_clk] getNet]
  set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
  set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
  set row_top [expr {[microns [$core yMax]] - 2 * $::row_height}]
  set lane_top [microns [[[lindex [insts_of_master $::lane_master] 0] getBBox] yMax]]
  set trunk_y [expr {$lane_top + $::lane_halo + $::row_height}]
  set tree_roots [lmap iterm [$port_net getITerms] {$iterm getInst}]

  set root [trunk_buffer $::trunk_root_cell trunk_root $port_x $row_top $port_net]

  set pins [lane_clock_pins]
  set west_x [expr {([pin_x [lindex $pins 0]] + [pin_x [lindex $pins 1]]) / 2.0}]
  set east_x [expr {([pin_x [lindex $pins 2]] + [pin_x [lindex $pins 3]]) / 2.0}]
  set centre_x [expr {($west_x + $east_x) / 2.0}]
  set centre [trunk_buffer $::trunk_cell trunk_centre $centre_x $trunk_y $root]
  set branches [list [trunk_wire $::trunk_cell trunk_west $centre_x $west_x $trunk_y $centre] \
    [trunk_wire $::trunk_cell trunk_east $centre_x $east_x $trunk_y $centre]]
  set index 0
  set feeding [list [lindex $branches 0] [lindex $branches 0] [lindex $branches 1] [lindex $branches 1]]
  foreach pin $pins branch $feeding branch_x [list $west_x $west_x $east_x $east_x] {
    set feed [trunk_wire $::trunk_feed_cell trunk_feed_$index $branch_x [pin_x $pin] $trunk_y $branch]
    $pin connect $feed
    incr index
  }

  set ::delay_line_roots $tree_roots
  set ::delay_line_place [list $port_x $row_top]
  set ::delay_line {}
  delay_line_stages $stages
  set_dont_touch [get_cells $::trunk_cells]
  puts [format "trunk: lane pins at x %s, branch buffers at x %.1f and %.1f, centre at x %.1f, %d cells,\
    delay line of %d %s ahead of %s" [join [lmap pin $pins {format %.1f [pin_x $pin]}] {, }] $west_x $east_x \
    $centre_x [llength $::trunk_cells] $stages $::delay_line_cell [join [lmap inst $tree_roots {$inst getName}] {, }]]
}

# Takes a buffer out, its loads back on its input net
proc remove_trunk_buffer {name} {
  set inst [[ord::get_db_block] findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Sets the delay line to a number of stages, between the trunk's root and the tree roots
proc delay_line_stages {stages} {
  set block [ord::get_db_block]
  while {[llength $::delay_line] > $stages} {
    remove_trunk_buffer [lindex $::delay_line end]
    set ::delay_line [lrange $::delay_line 0 end-1]
  }
  while {[llength $::delay_line] < $stages} {
    set first [[lindex $::delay_line_roots 0] findITerm A]
    set input [$first getNet]
    lassign $::delay_line_place x y
    set name delay_line_[llength $::delay_line]
    set output [trunk_buffer $::delay_line_cell $name $x $y $input]
    foreach inst $::delay_line_roots {
      [$inst findITerm A] disconnect
      [$inst findITerm A] connect $output
    }
    lappend ::delay_line $name
  }
}

# Mean late arrival over the top's own flops, and over the lanes' flops as their pins' arrival
# and the lane's latency, in one corner
proc arrival_balance {corner} {
  set block [ord::get_db_block]
  set flops {}
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    if {![[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
      lappend flops [balanced_arrival $pin $corner]
    }
  }
  set lanes [lmap pin [lane_clock_pins] {balanced_arrival [get_pins [[$pin getInst] getName]/core_clk] $corner}]
  set top [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  set lane [expr {[tcl::mathop::+ {*}$lanes] / [llength $lanes] + [dict get $::lane_latency $corner]}]
  return [list $top $lane $lanes]
}

# SIGN-OFF EXTRACTION
# The sign-off's extractor reads double-width clock wire at the resistance of the minimum
# width, and put the top's flops up to 0.09 ns later at the slow corner than this flow's
# extraction did. A round therefore extracts its layout with OpenROAD's extractor and the
# kit's rules as well, with capacitance scaled by 1.12 at the slow corner and 0.88 at the fast
# one as in the sign-off's SPEF headers, and adds each clock pin's difference to the arrivals
# that it times its edits with.
proc calibrate_arrivals {def folder} {
  set ::arrival_offsets {}
  set nominal $folder/rcx_nominal.spef
  exec env RCX_DEF=$def RCX_RULES=$::env(PLATFORM_DIR)/rcx_patterns.rules RCX_SPEF=$nominal \
    openroad -no_splash -exit flow/lib/rcx_extract.tcl > $folder/rcx_extract.log 2>@1
  set file [open $nominal]
  set spef [read $file]
  close $file
  set header_end [string first "*NAME_MAP" $spef]
  set header [string range $spef 0 $header_end-1]
  if {$header_end < 0 || ![regexp -line {^\*C_UNIT 1 PF$} $header]} {
    error "calibrate_arrivals: $nominal has no plain C_UNIT line"
  }
  set pins [concat [top_flop_pins] [lmap pin [lane_clock_pins] {get_pins [[$pin getInst] getName]/core_clk}]]
  set reference {}
  foreach {corner scale} {slow 1.12 fast 0.88} {
    regsub -line {^\*C_UNIT 1 PF$} $header "*C_UNIT $scale PF" scaled
    set file [open $folder/rcx_$corner.spef w]
    puts -nonewline $file $scaled
    puts -nonewline $file [string range $spef $header_end end]
    close $file
    read_spef -corner $corner $folder/rcx_$corner.spef
  }
  foreach corner {slow fast} {
    dict set reference $corner [lmap pin $pins {late_arrival $pin $corner}]
  }
  unset spef
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set offsets {}
  foreach corner {slow fast} {
    foreach pin $pins value [dict get $reference $corner] {
      dict set offsets $corner [get_full_name $pin] [expr {$value - [late_arrival $pin $corner]}]
    }
  }
  set ::arrival_offsets $offsets
  file delete $nominal $folder/rcx_slow.spef $folder/rcx_fast.spef
  set lines {}
  foreach corner {slow fast} {
    set values [dict values [dict get $offsets $corner]]
    lappend lines [format "%s: the sign-off's extraction moves the clock pins by %.3f to %+.3f ns, %+.3f ns on the mean" \
      $corner [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]]
  }
  return $lines
}

# A clock pin's late arrival, with its difference under the sign-off's extraction once known
proc balanced_arrival {pin corner} {
  set late [late_arrival $pin $corner]
  if {[info exists ::arrival_offsets] && [dict exists $::arrival_offsets $corner [get_full_name $pin]]} {
    set late [expr {$late + [dict get $::arrival_offsets $corner [get_full_name $pin]]}]
  }
  return $late
}

# The lanes' latency behind their clock pins, from the lane's own routed reports
proc read_lane_latency {path} {
  set latency {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^core_clk (\S+) mean ([-0-9.]+)} $line -> corner mean]} {
      dict set latency $corner $mean
    }
  }
  close $file
  if {![dict exists $latency slow] || ![dict exists $latency fast]} {
    error "trunk: no core_clk latency for both corners in $path"
  }
  return $latency
}

# Sets the delay line's length so that the top's flops meet the lanes' flops at the slow
# corner, on the parasitics at hand
proc delay_line_balance {estimate} {
  {*}$estimate
  lassign [arrival_balance slow] top lane
  set step $::delay_line_step
  for {set round 0} {$round < 4} {incr round} {
    set stages [llength $::delay_line]
    set change [expr {round(($lane - $top) / $step)}]
    if {$change == 0 || $stages + $change < 1} break
    delay_line_stages [expr {$stages + $change}]
    {*}$estimate
    set before $top
    lassign [arrival_balance slow] top lane
    set step [expr {($top - $before) / $change}]
  }
  foreach corner {slow fast} {
    lassign [arrival_balance $corner] top lane pins
    puts [format "delay line %s: %d stages, top flops at %.3f ns, lane flops at %.3f ns, lane pins %s" \
      $corner [llength $::delay_line] $top $lane [join [lmap pin $pins {format %.3f $pin}] {, }]]
  }
}

# ROUTED BALANCE
# On extracted wires the trunk's branches and the strips' trees come out apart from their
# estimates. The lanes' feeds are trimmed to the latest lane pin, the tree buffers above the
# latest of the top's flops are sized up, the delay line is set so that the top's flops centre
# on the lanes' flops, and leaf drivers whose flops lie far from that centre are sized. Each
# edit is tried and timed before it is kept.

# The trunk's cells as the routed database holds them
proc trunk_recover {} {
  set block [ord::get_db_block]
  set ::trunk_cells {}
  set ::delay_line {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(trunk|delay_line)_} $name]} {
      lappend ::trunk_cells $name
    }
  }
  for {set stage 0} {[$block findInst delay_line_$stage] ne "NULL"} {incr stage} {
    lappend ::delay_line delay_line_$stage
  }
  # A line of no stages leaves the tree's roots on the port's net, beside the trunk's root
  if {[llength $::delay_line]} {
    set last [$block findInst [lindex $::delay_line end]]
    set net [[$last findITerm X] getNet]
  } else {
    set last [$block findInst trunk_root]
    set net [[$last findITerm A] getNet]
  }
  set ::delay_line_roots [lmap iterm [$net getITerms] \
    {expr {[$iterm getInst] eq $last ? [continue] : [$iterm getInst]}}]
  set ::delay_line_place [lmap value [$last getLocation] {microns $value}]
}

# The delay line's last cell and its master, empty where the line has no stages
proc line_end {} {
  return [lindex $::delay_line end]
}

proc line_end_master {} {
  if {![llength $::delay_line]} {
    return ""
  }
  return [master_of [line_end]]
}

proc set_line_end_master {master} {
  if {[llength $::delay_line]} {
    swap_master [line_end] $master
  }
}

# The masters that the line's last cell may take at a length
proc line_end_choices {stages} {
  return [expr {$stages > 0 ? $::trim_cells : [list ""]}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc swap_master {name master} {
  [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
}

proc master_of {name} {
  return [[[[ord::get_db_block] findInst $name] getMaster] getName]
}

proc lane_pin_arrivals {corner} {
  return [lmap pin [lane_clock_pins] {balanced_arrival [get_pins [[$pin getInst] getName]/core_clk] $corner}]
}

# Puts a buffer behind a driver, at the driver's place, and returns its name
proc buffer_behind {driver master name} {
  set inst [[ord::get_db_block] findInst $driver]
  set location [lmap value [$inst getLocation] {microns $value}]
  set net [get_full_name [get_nets -of_objects [get_pins $driver/X]]]
  return [get_full_name [insert_buffer -buffer_cell $master -net $net -location $location \
    -buffer_name $name -net_name ${name}_clock]]
}

# Tries each size of a driver with up to trim_stages buffers behind it, and keeps the best by
# the score that the command gives; returns that score
proc trim_driver {driver name score} {
  set best [list [master_of $driver] 0 [{*}$score]]
  set behind {}
  for {set stages 0} {$stages <= $::trim_stages} {incr stages} {
    if {$stages > 0} {
      lappend behind [buffer_behind [expr {$stages == 1 ? $driver : [lindex $behind end]}] \
        $::delay_line_cell ${name}_$stages]
    }
    foreach master $::trim_cells {
      swap_master $driver $master
      set value [{*}$score]
      if {$value < [lindex $best 2] - 1e-4} {
        set best [list $master $stages $value]
      }
    }
  }
  lassign $best master stages value
  while {[llength $behind] > $stages} {
    remove_trunk_buffer [lindex $behind end]
    set behind [lrange $behind 0 end-1]
  }
  swap_master $driver $master
  lappend ::balance_edits $driver {*}$behind
  lappend ::trunk_cells {*}$behind
  return $value
}

proc top_flop_pins {} {
  set block [ord::get_db_block]
  set pins {}
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    if {![[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Earliest and latest late arrival over pins
proc arrival_range {pins corner} {
  set arrivals [lsort -real [lmap pin $pins {balanced_arrival $pin $corner}]]
  return [list [lindex $arrivals 0] [lindex $arrivals end]]
}

# How far pins' arrivals reach out of a window, and their slew over the limit, weighed alike
proc window_miss {pins low high} {
  lassign [arrival_range $pins slow] first last
  set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max_rise}]]
  return [expr {max(0.0, $low - $first) + max(0.0, $last - $high) + 10.0 * max(0.0, $slew - $::clock_pin_slew)}]
}

proc pin_miss {pin target} {
  return [expr {abs([balanced_arrival $pin slow] - $target)}]
}

proc leaf_groups {pins} {
  set groups [dict create]
  foreach pin $pins {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    dict lappend groups [get_full_name $driver] $pin
  }
  return $groups
}

# Tree buffers on a pin's clock path, from the pin up to the delay line or the trunk
proc clock_path_buffers {pin} {
  set block [ord::get_db_block]
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set buffers {}
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set name [$inst getName]
    if {$name in $::trunk_cells} break
    if {[regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} {
      lappend buffers $name
      set iterm [$inst findITerm A]
    } elseif {[$inst findITerm CLK] ne "NULL"} {
      set iterm [$inst findITerm CLK]
    } else {
      break
    }
  }
  return $buffers
}

# How far the latest of the late pins lies behind the mean of a sample of the others
proc late_tail {late sample} {
  set latest [tcl::mathfunc::max {*}[lmap pin $late {balanced_arrival $pin slow}]]
  return [expr {$latest - [mean [lmap pin $sample {balanced_arrival $pin slow}]]}]
}

# The window that the top's flops are balanced into, around the lanes' flops at the slow corner
proc balance_window {} {
  set lane [expr {[mean [lane_pin_arrivals slow]] + [dict get $::lane_latency slow]}]
  return [list $lane [expr {$lane - $::window_early}] [expr {$lane + $::window_late}]]
}

# Arrivals of the lane pins, the lanes' flops and the top's flops at both corners
proc balance_figures {flops} {
  set lines {}
  foreach corner {slow fast} {
    set pins [lane_pin_arrivals $corner]
    set lane [expr {[mean $pins] + [dict get $::lane_latency $corner]}]
    lassign [arrival_range $flops $corner] earliest latest
    lappend lines [format "%s: lane pins %.3f to %.3f ns, lane flops at %.3f ns, top flops %.3f to %.3f ns" \
      $corner [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] $lane $earliest $latest]
  }
  return $lines
}

# How far the top's flops reach out of the window at either corner, in ns
proc window_excess {flops} {
  set excess 0.0
  foreach corner {slow fast} {
    set lane [expr {[mean [lane_pin_arrivals $corner]] + [dict get $::lane_latency $corner]}]
    lassign [arrival_range $flops $corner] earliest latest
    set excess [expr {max($excess, $lane - $::window_early - $earliest, $latest - $lane - $::window_late)}]
  }
  return $excess
}

# LANE FEEDS
# Every lane's feed is trimmed to the latest lane pin. Where the top's latest flop would still
# lie beyond the window, the cell that drives the trunk's centre is trimmed to delay all four
# lanes alike, since the delay line can only delay the top's flops.
proc balance_lane_feeds {flops} {
  set block [ord::get_db_block]
  set pins [lane_pin_arrivals slow]
  set summary [list [format "lane pins before: %s ns" [join [lmap value $pins {format %.3f $value}] {, }]]]
  set target [tcl::mathfunc::max {*}$pins]
  for {set index 0} {$index < [llength $pins]} {incr index} {
    set feed [lindex [lsort -dictionary [lmap inst [$block getInsts] \
      {expr {[string match trunk_feed_${index}_* [$inst getName]] ? [$inst getName] : [continue]}}]] end]
    set pin [get_pins [[[lindex [lane_clock_pins] $index] getInst] getName]/core_clk]
    trim_driver $feed trunk_trim_$index [list pin_miss $pin $target]
  }
  set latest [lindex [arrival_range $flops slow] 1]
  set centred [expr {$latest - $::window_late - [dict get $::lane_latency slow]}]
  if {$centred > [mean [lane_pin_arrivals slow]]} {
    trim_driver [centre_driver] trunk_delay_1 [list lanes_miss $centred]
  }
  set pins [lane_pin_arrivals slow]
  lappend summary [format "lane pins after, the latest %.3f ns and the centre %.3f ns: %s ns" $target $centred \
    [join [lmap value $pins {format %.3f $value}] {, }]]
  return $summary
}

# The cell that drives the trunk's centre buffer, the trunk's root or a buffer behind it
proc centre_driver {} {
  set centre [[ord::get_db_block] findInst trunk_centre]
  return [[[[[$centre findITerm A] getNet] getFirstOutput] getInst] getName]
}

proc lanes_miss {target} {
  return [expr {abs([mean [lane_pin_arrivals slow]] - $target)}]
}

# LATE BRANCHES
# The tree buffers above the latest of the top's flops are sized up, one at a time, while
# that brings the latest closer to the others. Leaf trimming can only delay early flops.
proc balance_late_branches {flops} {
  set sample {}
  for {set index 0} {$index < [llength $flops]} {incr index $::late_sample_step} {
    lappend sample [lindex $flops $index]
  }
  set sized 0
  lassign [arrival_range $flops slow] earliest latest
  set summary [list [format "top flops before sizing late branches: %.3f to %.3f ns" $earliest $latest]]
  for {set round 0} {$round < $::late_rounds} {incr round} {
    set arrivals [lmap pin $flops {list [balanced_arrival $pin slow] $pin}]
    set arrivals [lsort -real -decreasing -index 0 $arrivals]
    set cut [expr {[lindex $arrivals 0 0] - $::late_window}]
    set late [lmap item $arrivals {expr {[lindex $item 0] >= $cut ? [lindex $item 1] : [break]}}]
    set improved 0
    foreach driver [clock_path_buffers [lindex $arrivals 0 1]] {
      set start [master_of $driver]
      set best [list $start [late_tail $late $sample]]
      foreach master [lrange $::trim_cells [expr {[lsearch $::trim_cells $start] + 1}] end] {
        swap_master $driver $master
        set value [late_tail $late $sample]
        # A larger cell is kept only for a gain of 2 ps or more
        if {$value < [lindex $best 1] - 0.002} {
          set best [list $master $value]
        }
      }
      swap_master $driver [lindex $best 0]
      if {[lindex $best 0] ne $start} {
        lappend ::balance_edits $driver
        incr sized
        set improved 1
      }
    }
    if {!$improved} break
  }
  lassign [arrival_range $flops slow] earliest latest
  lappend summary [format "top flops after sizing %d tree buffers: %.3f to %.3f ns" $sized $earliest $latest]
  return $summary
}

# DELAY LINE
# The line's length and its last cell put the latest of the top's flops at the top of the
# window around the lanes' flops
proc balance_delay_line {flops} {
  lassign [balance_window] lane low high
  lassign [arrival_range $flops slow] earliest latest
  set summary [list [format "top flops before: %.3f to %.3f ns, lane flops at %.3f ns, delay line %d stages" \
    $earliest $latest $lane [llength $::delay_line]]]
  set stages [llength $::delay_line]
  set last [line_end_master]
  set best [list $stages $last [expr {abs($latest - $high)}]]
  foreach change {-2 -1 0 1 2} {
    if {$stages + $change < 0} continue
    delay_line_stages [expr {$stages + $change}]
    foreach master [line_end_choices [expr {$stages + $change}]] {
      set_line_end_master $master
      set miss [expr {abs([lindex [arrival_range $flops slow] 1] - $high)}]
      if {$miss < [lindex $best 2]} {
        set best [list [expr {$stages + $change}] $master $miss]
      }
    }
    set_line_end_master $::delay_line_cell
  }
  delay_line_stages [lindex $best 0]
  set_line_end_master [lindex $best 1]
  if {[lindex $best 0] != $stages || [lindex $best 1] ne $last} {
    lappend ::balance_edits [line_end]
  }
  lassign [arrival_range $flops slow] earliest latest
  lappend summary [format "top flops after the line: %.3f to %.3f ns, delay line %d stages, the last %s" \
    $earliest $latest [llength $::delay_line] [lindex $best 1]]
  return $summary
}

# LEAF DRIVERS
# A leaf buffer whose flops reach out of the window is sized, and given buffers behind it
# where it is early, as long as its flops' slew stays in the limit
proc balance_leaves {flops prefix} {
  lassign [balance_window] lane low high
  set trimmed 0
  dict for {leaf sinks} [leaf_groups $flops] {
    if {![regexp {^sg13g2_buf_[0-9]+$} [master_of $leaf]] || $leaf in $::trunk_cells} continue
    if {[window_miss $sinks $low $high] == 0.0} continue
    trim_driver $leaf ${prefix}_$trimmed [list window_miss $sinks $low $high]
    incr trimmed
  }
  lassign [arrival_range $flops slow] earliest latest
  return [list [format "top flops after trimming %d leaf drivers: %.3f to %.3f ns, window %.3f to %.3f ns" \
    $trimmed $earliest $latest $low $high]]
}

# How far the top's flops reach from the lanes' flops, early or late, at either corner
proc widest_reach {flops} {
  set reach 0.0
  foreach corner {slow fast} {
    set lane [expr {[mean [lane_pin_arrivals $corner]] + [dict get $::lane_latency $corner]}]
    lassign [arrival_range $flops $corner] earliest latest
    set reach [expr {max($reach, $lane - $earliest, $latest - $lane)}]
  }
  return $reach
}

# DELAY LINE CENTRING
# On the wires routed again the line's length and its last cell centre the top's flops on
# the lanes' flops at both corners. Only the line's own nets change their pins.
proc balance_centre {flops} {
  set stages [llength $::delay_line]
  set last [line_end_master]
  set best [list $stages $last [widest_reach $flops]]
  set summary [list [format "top flops up to %.3f ns from the lanes' flops, delay line %d stages, the last %s" \
    [lindex $best 2] $stages $last]]
  foreach change {-2 -1 0 1 2} {
    if {$stages + $change < 0} continue
    delay_line_stages [expr {$stages + $change}]
    foreach master [line_end_choices [expr {$stages + $change}]] {
      set_line_end_master $master
      set reach [widest_reach $flops]
      if {$reach < [lindex $best 2] - 1e-4} {
        set best [list [expr {$stages + $change}] $master $reach]
      }
    }
    set_line_end_master $::delay_line_cell
  }
  delay_line_stages [lindex $best 0]
  set_line_end_master [lindex $best 1]
  if {[lindex $best 0] != $stages || [lindex $best 1] ne $last} {
    lappend ::balance_edits [line_end]
  }
  lappend summary [format "top flops up to %.3f ns from the lanes' flops, delay line %d stages, the last %s" \
    [lindex $best 2] [lindex $best 0] [lindex $best 1]]
  return $summary
}

# FEED CENTRING
# With no delay-line stage left, top flops that lie late of the lanes' flops are centred by
# trimming the driver of the trunk's centre. The top's arrivals do not move with it, so the
# delay is chosen from the arrivals at hand, with the fast corner taking its measured share.
proc feed_reach {ranges delay} {
  set reach 0.0
  foreach corner {slow fast} {
    lassign [dict get $ranges $corner] lane earliest latest
    set shift [expr {$corner eq "slow" ? $delay : $::feed_fast_share * $delay}]
    set reach [expr {max($reach, $lane + $shift - $earliest, $latest - $lane - $shift)}]
  }
  return $reach
}

proc balance_feeds_centre {flops round} {
  set ranges {}
  foreach corner {slow fast} {
    set lane [expr {[mean [lane_pin_arrivals $corner]] + [dict get $::lane_latency $corner]}]
    dict set ranges $corner [list $lane {*}[arrival_range $flops $corner]]
  }
  set best [list 0.0 [feed_reach $ranges 0.0]]
  for {set step 1} {$step <= 20} {incr step} {
    set delay [expr {0.01 * $step}]
    set reach [feed_reach $ranges $delay]
    if {$reach < [lindex $best 1] - 0.005} {
      set best [list $delay $reach]
    }
  }
  lassign $best delay reach
  if {$delay == 0.0} {
    return [list "lane feeds kept"]
  }
  set target [expr {[mean [lane_pin_arrivals slow]] + $delay}]
  trim_driver [centre_driver] trunk_delay_$round [list lanes_miss $target]
  return [list [format "lanes %.3f ns later for a reach of %.3f ns: lane pins %s ns, top flops up to %.3f ns from the lanes' flops" \
    $delay $reach [join [lmap value [lane_pin_arrivals slow] {format %.3f $value}] {, }] [widest_reach $flops]]]
}

# The first full_rounds rounds set every part of the tree, the later ones only centre the
# top's flops with the delay line, so that few nets change their pins. The second full
# round works on the wires that the first one's route left, which spread the top's flops
# from 0.30 to 0.41 ns at the slow corner (run record "Top clock stage in rounds").
proc trunk_balance {round} {
  unset_dont_touch [get_cells $::trunk_cells]
  set ::balance_edits {}
  set flops [top_flop_pins]
  set summary {}
  if {$round <= $::full_rounds} {
    lappend summary {*}[balance_late_branches $flops]
    # Trimmed again on the wires that the first round's route left, a lane feed came out
    # 0.08 ns from the others, so the feeds are set in the first round only
    if {$round == 1} {
      lappend summary {*}[balance_lane_feeds $flops]
    }
    lappend summary {*}[balance_delay_line $flops]
    lappend summary {*}[balance_leaves $flops leaf_trim]
  } else {
    lappend summary {*}[balance_centre $flops]
    if {![llength $::delay_line]} {
      lappend summary {*}[balance_feeds_centre $flops $round]
    }
  }
  lappend summary {*}[balance_figures $flops]
  set_dont_touch [get_cells $::trunk_cells]
  return $summary
}
