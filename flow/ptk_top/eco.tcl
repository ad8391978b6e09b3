# DIODES AT THE LANES' INPUTS
# The sign-off antenna check counts each lane input's gate from the lane's abstract, and it
# found three nets into lane pins over the ratio (up to 258 against 200) that the flow's own
# check passed. Every signal input of a lane therefore gets a diode beside its pin, outside
# the lane.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
foreach lane [insts_of_master $lane_master] {
  set box [$lane getBBox]
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set pin_xy [$iterm getAvgXY]
    set x [lindex $pin_xy 1]
    set y [lindex $pin_xy 2]
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y [expr {[$box yMin] - [dbu 6.0]}]
    } else {
      set y [expr {[$box yMax] + [dbu 2.0]}]
    }
    set diode [odb::dbInst_create [ord::get_db_block] $diode_master lane_diode_$diodes]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
  }
}
puts "eco: $diodes diodes beside the lanes' inputs"

# CONSTANT TREES
# Repair builds buffer trees on the nets of tie cells and leaves them alone afterwards, and
# sign-off read up to 0.99 ns of slew on their long branches. Every pin that such a tree
# feeds gets a tie cell of its own beside it, and the tree's buffers and inverters go.
set block [ord::get_db_block]
set tie_cells {1 sg13g2_tiehi 0 sg13g2_tielo}
set tie_pins {1 L_HI 0 L_LO}
set pending {}
foreach {value master} $tie_cells {
  foreach tie [insts_of_master $master] {
    lappend pending [list [[$tie findITerm [dict get $tie_pins $value]] getNet] $value 0]
  }
}
set tree_cells {}
set leaves {}
while {[llength $pending]} {
  lassign [lindex $pending 0] net value depth
  set pending [lrange $pending 1 end]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set kind none
    regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind
    set output "NULL"
    if {$kind ne "none"} {
      set output [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
    }
    # A buffer that drives a port stays, and counts as a pin of the tree
    if {$kind ne "none" && $output ne "NULL" && ![llength [$output getBTerms]]} {
      lappend tree_cells $inst
      lappend pending [list $output [expr {$kind eq "buf" ? $value : !$value}] [expr {$depth + 1}]]
    } elseif {$depth > 0} {
      lappend leaves [list $iterm $value]
    }
  }
}
set index 0
foreach leaf $leaves {
  lassign $leaf iterm value
  set inst [$iterm getInst]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $tie_cells $value]] local_tie_$index]
  set location [$inst getLocation]
  $tie setLocation [lindex $location 0] [lindex $location 1]
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create $block local_tie_net_$index]
  $iterm disconnect
  $iterm connect $net
  [$tie findITerm [dict get $tie_pins $value]] connect $net
  incr index
}
set tree_cells [lsort -unique $tree_cells]
set tree_nets {}
foreach inst $tree_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend tree_nets $net
    }
  }
}
foreach inst $tree_cells {
  odb::dbInst_destroy $inst
}
foreach net [lsort -unique $tree_nets] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      incr loads
    } else {
      lappend drivers [$iterm getInst]
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach inst $drivers {
      if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $leaves] pins behind constant trees tied locally, [llength $tree_cells] tree cells taken out"

# EDITS
# Sizes and buffers only, so the logic stays as proved. Slew and load keep 30% in hand
# (nine pins over 0.8 ns at sign-off with 20%). The wires are read at the sign-off's corner
# capacitances and the paths into the lanes carry their derate spread, so setup keeps a
# margin of 0.2 ns for the rest.
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -skip_pin_swap -setup_margin 0.2

# OUTPUT HOLD
# The port budgets count from the block's mean core_clk arrival, which takes in the lanes'
# flops. At the fast corner those come later than the top's own, so the outputs on core_clk
# are repaired to the hold of a reference that much later.
source $clock_trunk_script
set lane_latency [read_lane_latency $::env(LANE_LATENCY)]
set lane_mean [expr {[mean [lane_pin_arrivals fast]] + [dict get $lane_latency fast]}]
set top_mean [mean [lmap pin [top_flop_pins] {late_arrival $pin fast}]]
set later [expr {max(0.0, $lane_mean - $top_mean)}]
set core_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_output_delay {*}[at_mean_arrival core_clk] -min [expr {-$later}] $core_outputs
puts [format "eco: outputs on core_clk held to %.3f ns behind the top's mean arrival at the fast corner" $later]
repair_timing -hold -hold_margin 0.05
