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

# TOPMETAL1 OVER THE LANES
# The top's signals cross the lanes on TopMetal1, which the lanes use only for their supply
# straps. The top's own TopMetal1 straps are therefore cut back to the strips, the layer's
# spacing clear of each lane, together with their vias over the lane. Cut a strap's width
# clear, they lost the via stacks of the first rails beside the lanes, which left those
# rows fed from their ends (4.5% drop at the first sign-off).
set clear [[[ord::get_db_tech] findLayer TopMetal1] getSpacing]
set lane_boxes {}
foreach lane [insts_of_master $lane_master] {
  set box [$lane getBBox]
  lappend lane_boxes [list [$box xMin] [expr {[$box yMin] - $clear}] [$box xMax] [expr {[$box yMax] + $clear}] \
    [$box yMin] [$box yMax]]
}
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
set cut_straps 0
foreach net_name {VDD VSS} {
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    set straps {}
    set vias {}
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        lappend vias $sbox
      } elseif {[$sbox getTechLayer] eq $top_metal1} {
        lappend straps $sbox
      } elseif {[$sbox xMax] - [$sbox xMin] < [dbu 8.0]} {
        # pads of a via stack under a strap
        lappend vias $sbox
      }
    }
    foreach sbox $straps {
      set x0 [$sbox xMin]
      set x1 [$sbox xMax]
      set y0 [$sbox yMin]
      set y1 [$sbox yMax]
      foreach lane $lane_boxes {
        lassign $lane lx0 ly0 lx1 ly1 inner0 inner1
        if {$x1 <= $lx0 || $x0 >= $lx1 || $y1 <= $ly0 || $y0 >= $ly1} continue
        # Vias of this strap over the lane go with it
        set kept {}
        foreach via $vias {
          set box [$via getBox]
          if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $inner0 && [$box yMax] <= $inner1} {
            odb::dbSBox_destroy $via
          } else {
            lappend kept $via
          }
        }
        set vias $kept
        set shape [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        if {$y0 < $ly0} {
          odb::dbSBox_create $swire $top_metal1 $x0 $y0 $x1 $ly0 $shape
        }
        if {$y1 > $ly1} {
          odb::dbSBox_create $swire $top_metal1 $x0 $ly1 $x1 $y1 $shape
        }
        incr cut_straps
        break
      }
    }
  }
}
puts "pdn: $cut_straps TopMetal1 straps cut back from the lanes"

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
