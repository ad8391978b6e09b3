# SESSION
set design_name $::env(FLOW_BLOCK)
set_thread_count $::env(FLOW_THREADS)
source flow/$design_name/setup.tcl
source flow/lib/util.tcl

# TECHNOLOGY AND CELLS
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# CORNERS
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

# DESIGN
if {[string match *.def $::env(FLOW_IN)]} {
  read_def $::env(FLOW_IN)
  keep_port_buffers
} else {
  read_verilog $::env(FLOW_IN)
  link_design $design
}
read_sdc $sdc_func

# WIRES
source flow/lib/rc.tcl
if {[string match *.def $::env(FLOW_IN)]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
