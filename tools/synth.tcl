# SETTINGS
set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out
set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# The slow standard cells come first and set the units; macro views follow
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
if {[info exists env(SYNTH_TECH_LEF)] && $env(SYNTH_TECH_LEF) ne ""} {
  read_lef -tech $env(SYNTH_TECH_LEF)
}
set_dont_use $env(SYNTH_DONT_USE)

# REGISTERS
# Registers keep their names and polarity, so that the sign-off rtl check and eqcheck
# pair them with the RTL; constant and equal ones stay as well.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$env(SYNTH_RESETS) ne ""} {
  set_reset_inputs $env(SYNTH_RESETS)
}

# SOURCES
set files {}
set list [open $env(SYNTH_FILES)]
foreach line [split [read $list] "\n"] {
  set line [string trim [regsub {//.*|#.*} $line ""]]
  if {$line ne ""} {
    lappend files $line
  }
}
close $list
set blackboxes {}
foreach module $env(SYNTH_BLACKBOX) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$files

# CONSTRAINTS
foreach dir $env(SYNTH_SDC_DIRS) {
  lappend sdc_dirs -read_dir $dir
}
read_sdc {*}$sdc_dirs $env(SYNTH_SDC)

# CLOCK GATES AND RESET SELECTS
# Instantiated gates are kept by default; dont_touch also keeps one whose enable is constant,
# and keeps the test-mode reset selects from being merged with the logic around them
foreach master [list $env(SYNTH_CLOCK_GATE) $env(SYNTH_RESET_MUX)] {
  set kept [get_cells -hierarchical -filter "ref_name == $master"]
  if {[llength $kept]} {
    set_dont_touch $kept
  }
}

# BUILD
synthesize -stages $out/stages

# RESULTS
write_netlist $out/$top.v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 10 > $out/paths.rpt
write_register_record $out/registers.tsv
