# UNITS
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

# QUERIES
proc insts_of_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Standard-cell area as it will stand once every flop has its scan twin
proc cell_area_after_scan {} {
  source scripts/scan_map.tcl
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[dict exists $scan_map $name]} {
      set master [$db findMaster [dict get $scan_map $name]]
    }
    set area [expr {$area + [master_area $master]}]
  }
  return $area
}

proc macro_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
  }
  return $area
}

# The buffers that buffer_ports put on the input ports are kept through every later repair,
# which could otherwise fold one into the logic behind it and leave the port unbuffered.
# Output buffers stay free, so that repair can size them for the wire to their pins.
proc keep_port_buffers {} {
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^input[0-9]+$} [$inst getName]]} {
        set_dont_touch [$inst getName]
        incr kept
      }
    }
  }
  puts "port buffers kept: $kept"
}

# Hold uncertainty at the clock pins of memories and hardened blocks
proc block_hold_uncertainty {uncertainty} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  set_clock_uncertainty -hold $uncertainty $pins
  puts "hold uncertainty $uncertainty ns at [llength $pins] block clock pins"
}

# CLOCK ARRIVALS
# Late arrival of the rising clock edge at a pin, in one corner
proc late_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no rising arrival at [get_full_name $pin] in $corner"
  }
  return $late
}

# Mean, earliest and latest late arrival over a clock's flops, counted from the input of the
# first cell behind its port, so that a level's own latency can be added to the arrival at
# its pin one level up
proc flop_latency {clock corner} {
  set block [ord::get_db_block]
  set root [lindex [[[$block findBTerm $clock] getNet] getITerms] 0]
  set start [late_arrival [get_pins [[$root getInst] getName]/[[$root getMTerm] getName]] $corner]
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} continue
    lappend arrivals [expr {[late_arrival $pin $corner] - $start}]
  }
  set arrivals [lsort -real $arrivals]
  return [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals 0] [lindex $arrivals end]]
}

# Setup uncertainty at the clock pins of hardened blocks. Their views carry the block's
# internal paths without the grade's derates, which the top cannot apply to a timing check, so
# the spread of the derates over those paths is added here for the flow's repairs.
proc block_setup_uncertainty {uncertainty} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] getName] in $::hardened_blocks} {
      lappend pins $pin
    }
  }
  if {[llength $pins]} {
    set_clock_uncertainty -setup $uncertainty $pins
    puts "setup uncertainty $uncertainty ns at [llength $pins] hardened block clock pins"
  }
}

# PARASITICS
# One extraction with the kit's nominal rules, read at the slow corner with 12% more and at
# the fast corner with 12% less capacitance, as the sign-off reads its corners
proc corner_parasitics {dir} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $dir/nominal.spef
  set file [open $dir/nominal.spef]
  set spef [read $file]
  close $file
  set header_end [string first "*NAME_MAP" $spef]
  if {$header_end < 0 || ![regexp -line {^\*C_UNIT 1 PF$} [string range $spef 0 $header_end]]} {
    error "parasitics: no plain C_UNIT line in $dir/nominal.spef"
  }
  foreach {corner scale} {slow 1.12 fast 0.88} {
    regsub -line {^\*C_UNIT 1 PF$} [string range $spef 0 $header_end-1] "*C_UNIT $scale PF" header
    set file [open $dir/$corner.spef w]
    puts -nonewline $file $header
    puts -nonewline $file [string range $spef $header_end end]
    close $file
    read_spef -corner $corner $dir/$corner.spef
    file delete $dir/$corner.spef
  }
  file delete $dir/nominal.spef
}

# OUTPUT
proc write_stage {} {
  write_def $::env(FLOW_OUT)
  puts "wrote $::env(FLOW_OUT)"
}
