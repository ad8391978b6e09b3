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
# Repair leaves the buffer trees alone that carry a tie cell's constant to the reset pins of
# flops without a reset, and sign-off read 0.817 ns of slew behind a sg13g2_buf_1 of one of
# them. Every buffer and inverter in such a tree takes at least size 4.
set pending {}
foreach tie [concat [insts_of_master sg13g2_tiehi] [insts_of_master sg13g2_tielo]] {
  foreach iterm [$tie getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}
set resized 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || ![regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind size]} continue
    if {$size < 4} {
      $inst setPlacementStatus PLACED
      replace_cell [$inst getName] sg13g2_${kind}_4
      incr resized
    }
    lappend pending [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
  }
}
puts "eco: $resized buffers of constant trees resized"

# EDITS
# Sizes and buffers only, so the logic stays as proved. Slew and load keep 30% in hand,
# since sign-off takes maximum RC at the slow corner (nine pins over 0.8 ns with 20%).
# Setup keeps 0.5 ns: sign-off read a cfg_* path to u_lane3 0.37 ns slower than this
# extraction.
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -skip_pin_swap -setup_margin 0.5
repair_timing -hold -hold_margin 0.05
