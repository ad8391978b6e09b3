# TOP STAND-IN
# Until the top has its own extraction, its netlist and parasitics are taken from a DEF,
# with nets estimated from placement. The lanes stay blocks here, because their own SPEF
# is read below each instance in the flat run.
set out $::env(STANDIN_DIR)
file mkdir $out
set_thread_count 4

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_def $::env(STANDIN_DEF)
source flow/lib/rc.tcl

write_verilog $out/top.v
estimate_parasitics -placement -spef_file $out/top.spef
