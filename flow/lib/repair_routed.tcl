proc repair_routed {edits drc_file} {
  set block [ord::get_db_block]
  set cells_before [llength [$block getInsts]]
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }
  global_route -start_incremental
  set clock_pins [clock_net_pins]
  uplevel #0 $edits
  detailed_placement
  # The edits may have taken cells out
  foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement
  global_route -end_incremental
  filler_placement $::fill_cells
  uplevel #0 {source flow/lib/supplies.tcl}
  if {$::clock_first_route} {
    reroute_after_edits $clock_pins $drc_file
  } else {
    detailed_route -output_drc $drc_file -droute_end_iter 64 -or_seed 1
  }
  return [expr {[llength [$block getInsts]] - $cells_before}]
}
