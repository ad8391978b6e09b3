source flow/ptk_top/session.tcl

read_db $build/$::env(ECO_FROM).odb
read_sdc $sdc_func
source flow/lib/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc $sdc_func

# EDITS
# A script of netlist edits (insert_buffer, replace_cell, size changes) named by ECO_EDITS
source $::env(ECO_EDITS)

# LEGAL PLACEMENT
# Cells that were not touched stay where they are
set moved {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend moved $inst
  }
}
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
check_placement

# RESULTS
write_db $build/$::env(ECO_FROM)_eco.odb
write_def $build/$::env(ECO_FROM)_eco.def
set reports $build/reports_eco
file mkdir $reports
source flow/ptk_top/report.tcl
