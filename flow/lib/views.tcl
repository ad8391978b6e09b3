# HAND-OFF NETLIST, PARASITICS AND CONSTRAINTS
set platform $::env(PLATFORM_DIR)
set level $::env(VIEW_LEVEL)
set out $::env(VIEW_DIR)
file mkdir $out
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}

# PARASITICS
# One extraction with the kit's nominal rules gives the typical SPEF. The slow and fast SPEFs
# scale its resistance and capacitance by the same factors as the flow's wire values (rc.tcl),
# through the units in the header, so that every reader applies them.
if {$::env(VIEW_STEP) eq "parasitics"} {
  read_def $::env(VIEW_DEF)
  write_verilog $out/$level.v
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/${level}_typ.spef

  set spef_file [open $out/${level}_typ.spef]
  set spef [read $spef_file]
  close $spef_file
  set header_end [string first "*NAME_MAP" $spef]
  set header [string range $spef 0 $header_end-1]
  if {$header_end < 0 || ![regexp -line {^\*R_UNIT 1 OHM$} $header] || ![regexp -line {^\*C_UNIT 1 PF$} $header]} {
    error "views: the typical SPEF has no plain R_UNIT and C_UNIT lines"
  }
  foreach {corner scale} {slow 1.11 fast 0.89} {
    regsub -line {^\*R_UNIT 1 OHM$} $header "*R_UNIT $scale OHM" scaled
    regsub -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT $scale PF" scaled
    set spef_file [open $out/${level}_$corner.spef w]
    puts -nonewline $spef_file $scaled
    puts -nonewline $spef_file [string range $spef $header_end end]
    close $spef_file
  }
  exit
}

# CONSTRAINTS
# The three corners are loaded together, as a multi-corner session of the integrator reads the
# one file of a mode. The port budgets then count from the register that lies nearest the mean
# clock arrival at every corner.
set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(VIEW_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $library
  }
}
read_def $::env(VIEW_DEF)
foreach corner $corners {
  read_spef -corner $corner $out/${level}_$corner.spef
}

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set writer [info exists ::env(VIEW_SDC_OUT)]
if {$writer} {
  set_propagated_clock [all_clocks]
}

set slacks {}
foreach corner $corners {
  dict set slacks $corner [list [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
set results [open $::env(VIEW_RESULTS) w]
dict for {corner pair} $slacks {
  puts $results [format "%s setup %.4f hold %.4f" $corner {*}$pair]
}
close $results

# The writer names each corner's library in the driving cells and the memories' derates. Those
# names are taken out, and the derates that each corner's library repeated are kept once.
if {$writer} {
  set sdc_out $::env(VIEW_SDC_OUT)
  write_sdc $sdc_out.raw
  set raw_file [open $sdc_out.raw]
  set lines {}
  set seen {}
  foreach line [split [read $raw_file] \n] {
    if {[string match "# libraries:*" $line]} continue
    regsub {set_driving_cell -library \S+ } $line {set_driving_cell } line
    regsub -all {get_lib_cells \{[^/\}]+/} $line "get_lib_cells \{*/" line
    if {[string match set_timing_derate* $line]} {
      if {[dict exists $seen $line]} continue
      dict set seen $line 1
    }
    lappend lines $line
  }
  close $raw_file
  file delete $sdc_out.raw
  set text [join $lines \n]
  foreach pattern {{^\s*source\s} {^[^#].*build/} {^[^#].*/opt/signoff}} {
    if {[regexp -line $pattern $text]} {
      error "views: the written SDC still holds a line that matches '$pattern'"
    }
  }
  set sdc_file [open $sdc_out w]
  puts -nonewline $sdc_file $text
  close $sdc_file
}

# READ BACK
# The written SDC, read alone, must give every corner's worst setup and hold slack of the
# mode's own SDC within 1 ps.
if {[info exists ::env(VIEW_REFERENCE)]} {
  set reference_file [open $::env(VIEW_REFERENCE)]
  set failed 0
  foreach line [split [string trim [read $reference_file]] \n] {
    lassign $line corner - setup - hold
    lassign [dict get $slacks $corner] setup_back hold_back
    foreach check {setup hold} expected [list $setup $hold] found [list $setup_back $hold_back] {
      set verdict [expr {abs($found - $expected) <= 0.001 ? "PASS" : "FAIL"}]
      if {$verdict eq "FAIL"} { incr failed }
      puts [format "%s sdc read back %s %s %s: %.4f ns against %.4f ns" $verdict $level $corner $check $found $expected]
    }
  }
  close $reference_file
  if {$failed} {
    puts "FAIL sdc read back $level: $failed of 6 slacks differ by more than 1 ps"
    exit 1
  }
}
