# SUPPLY NETS
source flow/lib/supplies.tcl
set_voltage_domain -name CORE -power VDD -ground VSS

# STRIPS
# Rails feed TopMetal1 directly. The Metal5 straps of the strips run midway between two
# rails. At 1.4 um they came 0.18 um from the Metal5 pads of the rails' via stacks to
# TopMetal1, under the 0.24 um that wide Metal5 needs, so they are 1.2 um wide.
define_pdn_grid -name top -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid top -layer $rail_layer -width $rail_width -followpins
set midway [expr {$row_height / 2.0 - $strip_strap_width / 2.0}]
add_pdn_stripe -grid top -layer Metal5 -width $strip_strap_width -pitch $strip_strap_pitch -offset $midway \
  -spacing [expr {5 * $row_height - $strip_strap_width}]
foreach {layer width pitch} $core_straps {
  add_pdn_stripe -grid top -layer $layer -width $width -pitch $pitch -offset [expr {$pitch / 4.0}]
}
foreach layers $core_connects {
  add_pdn_connect -grid top -layers $layers
}

# LANES
# A lane brings its grid up to its TopMetal1 pins; the top only lands on them
define_pdn_grid -name lanes -macro -cells $lane_master
foreach layers $lane_connects {
  add_pdn_connect -grid lanes -layers $layers
}

# SETTINGS MACROS
# Straps cross each memory's upright supply pins on the layer above them
define_pdn_grid -name settings -macro -cells $macro_master -grid_over_boundary
foreach {layer width pitch} $macro_straps {
  add_pdn_stripe -grid settings -layer $layer -width $width -pitch $pitch -offset $midway
}
foreach layers $macro_connects {
  add_pdn_connect -grid settings -layers $layers
}

pdngen -failed_via_report $build/pdn_failed_vias.rpt

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
