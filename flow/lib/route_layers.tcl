# GLOBAL ROUTE ADJUSTMENTS
proc adjust_route_layers {} {
  foreach {layers adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
}

# CLOCK NETS ABOVE THE LEAVES
# Walks the clock network from the clock ports through buffers, inverters and clock gates.
# Returns {net leaf} pairs, where a leaf net reaches a register or memory clock pin. A net
# into a hardened block's clock pin is no leaf, since the block's own tree lies behind it.
proc clock_nets {} {
  set block [ord::get_db_block]
  set blocks [expr {[info exists ::hardened_blocks] ? $::hardened_blocks : {}}]
  set found {}
  set pending {}
  foreach port $::clock_port_names {
    lappend pending [[$block findBTerm $port] getNet]
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master in $blocks} {
        continue
      }
      if {[regexp {^sg13g2_(buf|inv|slgcp)_} $master]} {
        foreach output [$inst getITerms] {
          if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        set leaf 1
      }
    }
    lappend found $net $leaf
  }
  return $found
}

# Gives the double rule to every net above the leaves that lacks it, and returns the counts
# of nets above the leaves and of leaf nets
proc assign_clock_rule {} {
  set rule_nets 0
  set leaf_nets 0
  set assigned 0
  foreach {net leaf} [clock_nets] {
    if {$leaf} {
      incr leaf_nets
      continue
    }
    incr rule_nets
    if {[$net getNonDefaultRule] eq "NULL"} {
      assign_ndr -ndr $::clock_rule -net [$net getName]
      incr assigned
    }
  }
  puts "clock nets: $rule_nets above the leaves, $assigned given rule $::clock_rule, $leaf_nets leaf nets"
  return [list $rule_nets $leaf_nets]
}

# HELD CLOCK NETS
# The clock nets above the leaves keep their wires while other nets are routed around them.
# The router keeps only the layer's own spacing from a held wire, so a thin keep-out frames
# each double-width piece, as far off as a wide wire needs from a blockage, and other wires
# stay the rule's spacing away. The frame is cut where it would come near another clock
# wire or the net's own turns and vias. A net whose pins have changed since its wires were
# laid is left free.
proc clock_net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL"} continue
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient] [[$iterm getMTerm] getName]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# Nets with the rule that are new since the pins were taken, or whose pins have changed
proc changed_clock_nets {routed_pins} {
  set block [ord::get_db_block]
  set changed {}
  dict for {name pins} [clock_net_pins] {
    if {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne $pins} {
      lappend changed [$block findNet $name]
    }
  }
  return $changed
}

proc hold_clock_nets {routed_pins} {
  set block [ord::get_db_block]
  set held {}
  set changed [llength [changed_clock_nets $routed_pins]]
  set shape [odb::dbShape]
  set pieces {}
  dict for {name pins} [clock_net_pins] {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} continue
    if {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne $pins} continue
    $net setWireType FIXED
    lappend held $net
    set rule [$net getNonDefaultRule]
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      set box [$shape getBox]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        lappend pieces [list [$via getBottomLayer] {*}$corners 0] [list [$via getTopLayer] {*}$corners 0]
        continue
      }
      set layer [$shape getTechLayer]
      set layer_rule [$rule getLayerRule $layer]
      set width 0
      if {$layer_rule ne "NULL" && [$layer_rule getSpacing] > [$layer getSpacing] \
          && min([$box dx], [$box dy]) >= [$layer_rule getWidth] && [$box dx] != [$box dy]} {
        set width [$layer_rule getWidth]
      }
      lappend pieces [list $layer {*}$corners $width]
    }
  }

  # Pieces by layer and 5 um bin
  set bin [dbu 5.0]
  set bins [dict create]
  set index 0
  foreach piece $pieces {
    lassign $piece layer x0 y0 x1 y1
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        dict lappend bins "$layer $bx $by" $index
      }
    }
    incr index
  }

  set keep_outs {}
  set own -1
  foreach piece $pieces {
    incr own
    lassign $piece layer x0 y0 x1 y1 width
    if {!$width} continue
    set near [$layer getSpacing $width [dbu 10.0]]
    set far [expr {$near + [dbu 0.01]}]
    # sides along x, then along y, as {x0 y0 x1 y1 axis}
    set frame [list \
      [list [expr {$x0 - $far}] [expr {$y1 + $near}] [expr {$x1 + $far}] [expr {$y1 + $far}] x] \
      [list [expr {$x0 - $far}] [expr {$y0 - $far}] [expr {$x1 + $far}] [expr {$y0 - $near}] x] \
      [list [expr {$x0 - $far}] [expr {$y0 - $far}] [expr {$x0 - $near}] [expr {$y1 + $far}] y] \
      [list [expr {$x1 + $near}] [expr {$y0 - $far}] [expr {$x1 + $far}] [expr {$y1 + $far}] y]]
    foreach side $frame {
      lassign $side sx0 sy0 sx1 sy1 axis
      set spans [list [expr {$axis eq "x" ? [list $sx0 $sx1] : [list $sy0 $sy1]}]]
      for {set bx [expr {($sx0 - $near) / $bin}]} {$bx <= ($sx1 + $near) / $bin} {incr bx} {
        for {set by [expr {($sy0 - $near) / $bin}]} {$by <= ($sy1 + $near) / $bin} {incr by} {
          if {![dict exists $bins "$layer $bx $by"]} continue
          foreach other [dict get $bins "$layer $bx $by"] {
            if {$other == $own} continue
            lassign [lindex $pieces $other] - ox0 oy0 ox1 oy1
            if {$ox0 >= $sx1 + $near || $ox1 <= $sx0 - $near || $oy0 >= $sy1 + $near || $oy1 <= $sy0 - $near} continue
            set cut [expr {$axis eq "x" ? [list [expr {$ox0 - $near}] [expr {$ox1 + $near}]] \
              : [list [expr {$oy0 - $near}] [expr {$oy1 + $near}]]}]
            set kept {}
            foreach span $spans {
              lassign $span a b
              if {[lindex $cut 1] <= $a || [lindex $cut 0] >= $b} {
                lappend kept $span
                continue
              }
              if {[lindex $cut 0] > $a} { lappend kept [list $a [lindex $cut 0]] }
              if {[lindex $cut 1] < $b} { lappend kept [list [lindex $cut 1] $b] }
            }
            set spans $kept
          }
        }
      }
      foreach span $spans {
        lassign $span a b
        if {$axis eq "x"} {
          lappend keep_outs [odb::dbObstruction_create $block $layer $a $sy0 $b $sy1]
        } else {
          lappend keep_outs [odb::dbObstruction_create $block $layer $sx0 $a $sx1 $b]
        }
      }
    }
  }
  puts "clock nets held [llength $held] with [llength $keep_outs] keep-outs, left free $changed"
  return [list $held $keep_outs]
}

proc release_clock_nets {hold} {
  lassign $hold held keep_outs
  foreach shape $keep_outs {
    odb::dbObstruction_destroy $shape
  }
  foreach net $held {
    $net setWireType ROUTED
  }
}

# CLOCK PASS
# The nets with the double rule are routed alone on the clock layers, with every other net
# marked special, which the router leaves as it is. Routed together with the signals, a
# third of them had pieces on Metal2 and Metal3 beside their pins.
proc route_clock_pass {nets drc_file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set routed [dict create]
  foreach net $nets {
    dict set routed $net 1
  }
  set other_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $routed $net]} {
      lappend other_nets $net
    }
  }
  foreach net $other_nets {
    $net setSpecial
  }
  lassign [split $::clock_layers -] clock_bottom clock_top

  # Keep-outs, for this pass only. A double-width wire on the first two Metal5 tracks beside
  # a rail cannot pass the rail's via stack to TopMetal1 (a 0.62 um pad) at the double
  # spacing, and the router stepped it aside with a narrow jog. Metal5 is closed within
  # 0.52 um of each rail, which leaves the tracks from 1.26 um.
  set keep_outs {}
  set rail_band [dbu 0.52]
  set core [$block getCoreArea]
  set rails {}
  foreach row [$block getRows] {
    lappend rails [[$row getBBox] yMin] [[$row getBBox] yMax]
  }
  foreach y [lsort -integer -unique $rails] {
    lappend keep_outs [odb::dbObstruction_create $block [$tech findLayer Metal5] \
      [$core xMin] [expr {$y - $rail_band}] [$core xMax] [expr {$y + $rail_band}]]
  }

  # The router kept a port's wire at the default width along the die's edge on Metal5, so
  # Metal5 is closed for 2 um from the north and south edges.
  set die [$block getDieArea]
  set edge_band [dbu 2.0]
  lappend keep_outs [odb::dbObstruction_create $block [$tech findLayer Metal5] \
    [$die xMin] [expr {[$die yMax] - $edge_band}] [$die xMax] [$die yMax]]
  lappend keep_outs [odb::dbObstruction_create $block [$tech findLayer Metal5] \
    [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $edge_band}]]

  # The first track beside a block, 0.42 um off its outline, is too close for the double
  # spacing, and wires there were written narrow. A 0.2 um ring on both clock layers closes
  # that track, with a gap of 2 um either side of each clock pin of the block.
  set ring [dbu 0.2]
  set gap [dbu 2.0]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set gaps {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getNonDefaultRule] eq "NULL"} continue
      set pin [$iterm getBBox]
      lappend gaps [list [expr {[$pin xMin] - $gap}] [expr {[$pin yMin] - $gap}] \
        [expr {[$pin xMax] + $gap}] [expr {[$pin yMax] + $gap}]]
    }
    set sides [list \
      [list [expr {$x0 - $ring}] $y1 [expr {$x1 + $ring}] [expr {$y1 + $ring}]] \
      [list [expr {$x0 - $ring}] [expr {$y0 - $ring}] [expr {$x1 + $ring}] $y0] \
      [list [expr {$x0 - $ring}] $y0 $x0 $y1] \
      [list $x1 $y0 [expr {$x1 + $ring}] $y1]]
    foreach side $sides {
      set pieces [list $side]
      foreach cut $gaps {
        lassign $cut cx0 cy0 cx1 cy1
        set kept {}
        foreach piece $pieces {
          lassign $piece px0 py0 px1 py1
          if {$cx1 <= $px0 || $cx0 >= $px1 || $cy1 <= $py0 || $cy0 >= $py1} {
            lappend kept $piece
          } elseif {$px1 - $px0 > $py1 - $py0} {
            if {$cx0 > $px0} { lappend kept [list $px0 $py0 $cx0 $py1] }
            if {$cx1 < $px1} { lappend kept [list $cx1 $py0 $px1 $py1] }
          } else {
            if {$cy0 > $py0} { lappend kept [list $px0 $py0 $px1 $cy0] }
            if {$cy1 < $py1} { lappend kept [list $px0 $cy1 $px1 $py1] }
          }
        }
        set pieces $kept
      }
      foreach piece $pieces {
        foreach layer [list $clock_bottom $clock_top] {
          lappend keep_outs [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$piece]
        }
      }
    }
  }
  puts "clock pass: [llength $nets] nets, [llength $keep_outs] keep-outs"

  detailed_route -output_drc $drc_file -droute_end_iter 64 -or_seed 1 \
    -bottom_routing_layer $clock_bottom -top_routing_layer $clock_top
  foreach shape $keep_outs {
    odb::dbObstruction_destroy $shape
  }
  foreach net $other_nets {
    $net clearSpecial
  }
  # The pass leaves its layer limits in the design
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# ROUTE AROUND HELD CLOCK NETS
# The signals are routed with the clock nets held, and a second call with every net free
# only checks the route
proc route_around_clock_nets {routed_pins drc_file} {
  set hold [hold_clock_nets $routed_pins]
  lassign [split $::signal_layers -] signal_bottom signal_top
  detailed_route -output_drc $drc_file -droute_end_iter 64 -or_seed 1 \
    -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top
  release_clock_nets $hold
  detailed_route -output_drc $drc_file -droute_end_iter 64 -or_seed 1 \
    -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top
}

proc destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Whether a net has a piece below the clock layers, or a narrow one on them, farther than
# 1.95 um from its pins, the reach that the clock-net report allows for pin access. A narrow
# piece counts once it is longer than wide, since the report counts a taper of 0.11 um.
proc clock_net_faulty {net} {
  return [expr {[llength [clock_net_faults $net 1]] > 0}]
}

# The boxes of those pieces, up to limit of them (0 for all), or the pins of a net left unrouted
proc clock_net_faults {net {limit 0}} {
  set reach [dbu 1.95]
  set lowest [[[ord::get_db_tech] findLayer [lindex [split $::clock_layers -] 0]] getRoutingLevel]
  set rule [$net getNonDefaultRule]
  set windows {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
  if {[$net getWire] eq "NULL"} {
    return [expr {[llength $windows] > 1 ? $windows : {}}]
  }
  set faults {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getRoutingLevel] >= $lowest} continue
    } else {
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] >= $lowest} {
        set layer_rule [expr {$rule eq "NULL" ? "NULL" : [$rule getLayerRule $layer]}]
        if {$layer_rule eq "NULL" || min([$box dx], [$box dy]) >= [$layer_rule getWidth] \
            || [$box dx] == [$box dy]} continue
      }
    }
    set near 0
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend faults [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$limit && [llength $faults] >= $limit} break
    }
  }
  return $faults
}

# Routed clock nets with a piece within radius um of a box
proc clock_nets_near {boxes radius} {
  set block [ord::get_db_block]
  set reach [dbu $radius]
  set near {}
  set shape [odb::dbShape]
  foreach name [dict keys [clock_net_pins]] {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    set found 0
    while {!$found && [$shapes next $shape]} {
      set box [$shape getBox]
      foreach fault $boxes {
        lassign $fault x0 y0 x1 y1
        if {[$box xMax] >= $x0 - $reach && [$box xMin] <= $x1 + $reach \
            && [$box yMax] >= $y0 - $reach && [$box yMin] <= $y1 + $reach} {
          set found 1
          break
        }
      }
    }
    if {$found} {
      lappend near $net
    }
  }
  return $near
}

# REROUTE AFTER EDITS
# Nets above the leaves that the edits made or whose pins they changed take the rule and get
# a clock pass of their own. Left to the reroute among the signals, they came out on Metal2
# and Metal3. Among the signals' wires, held as special nets, the pass found pins shut in and
# went round the signals' Metal4 and Metal5 on Metal3, so every signal net is routed again
# behind it, as in the route stage. The unchanged clock nets keep their wires, framed as in
# the signal route, so that the new ones keep the double spacing from them. Without
# whole_network, a net left off the clock layers ends the reroute, and it returns 0.
proc reroute_after_edits {routed_pins drc_file {whole_network 1}} {
  assign_clock_rule
  set changed [changed_clock_nets $routed_pins]
  if {[llength $changed]} {
    set clock_drc [file rootname $drc_file]_clock.rpt
    set signals {}
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial] && [$net getNonDefaultRule] eq "NULL"} {
        lappend signals $net
      }
    }
    destroy_wires [concat $changed $signals]
    set hold [hold_clock_nets [clock_net_pins]]
    route_clock_pass $changed $clock_drc
    release_clock_nets $hold

    # Where a net still left the clock layers, the held clock nets round it were in the way.
    # The edited nets are routed once more, the faulty ones first, with the rest of the network
    # held, since routing the whole network again moves long nets' resistance and whole
    # branches with it. Only where that and the passes below fail is the whole clock network
    # routed again in one pass, as in the route stage. A second pass of the faulty nets with
    # the clock nets in their boxes left two long nets on Metal2.
    set faulty [lmap net $changed {expr {[clock_net_faulty $net] ? $net : [continue]}}]
    if {[llength $faulty]} {
      set others [lmap net $changed {expr {$net in $faulty ? [continue] : $net}}]
      destroy_wires $changed
      puts "clock pass again: [llength $faulty] nets first\
        ([join [lmap net $faulty {$net getName}] {, }]), then the other [llength $others]"
      set hold [hold_clock_nets [clock_net_pins]]
      route_clock_pass $faulty $clock_drc
      release_clock_nets $hold
      set hold [hold_clock_nets [clock_net_pins]]
      route_clock_pass $others $clock_drc
      release_clock_nets $hold
      set faulty [lmap net $changed {expr {[clock_net_faulty $net] ? $net : [continue]}}]
    }

    # The held nets beside the faulty pieces are then let go with their wires, which the
    # router moves only where the faulty nets need the room, and the faulty nets are routed
    # again among them. The ring of nets let go grows from 5 um to 400 um round the faults.
    # At the top's clock stage the first round's 36 nets left the clock layers in four
    # places beside the held trunk nets, and rings of up to 60 um closed them.
    foreach radius {5 20 60 150 400} {
      if {![llength $faulty]} break
      set boxes {}
      foreach net $faulty {
        lappend boxes {*}[clock_net_faults $net]
      }
      set near [clock_nets_near $boxes $radius]
      set near [lmap net $near {expr {$net in $changed ? [continue] : $net}}]
      puts "clock pass within $radius um: [llength $faulty] faulty nets, [llength $near] held nets let go\
        ([join [lmap net $near {$net getName}] {, }])"
      set changed [concat $changed $near]
      destroy_wires $faulty
      set free [lmap net $changed {$net getName}]
      set hold [hold_clock_nets [dict remove [clock_net_pins] {*}$free]]
      route_clock_pass $changed $clock_drc
      release_clock_nets $hold
      set faulty [lmap net $changed {expr {[clock_net_faulty $net] ? $net : [continue]}}]
    }
    if {[llength $faulty] && !$whole_network} {
      puts "clock pass: [llength $faulty] nets off the clock layers\
        ([join [lmap net $faulty {$net getName}] {, }]), no pass of the whole network"
      return 0
    }
    if {[llength $faulty]} {
      set changed [lmap net [[ord::get_db_block] getNets] \
        {expr {![$net isSpecial] && [$net getNonDefaultRule] ne "NULL" ? $net : [continue]}}]
      destroy_wires $changed
      puts "second clock pass: [llength $faulty] nets off the clock layers\
        ([join [lmap net $faulty {$net getName}] {, }]), every clock net routed again"
      route_clock_pass $changed $clock_drc
    }

    # Nets that the whole pass still leaves with pieces off the clock layers or narrow are
    # routed first and alone, with the rest of the network behind them
    set faulty [lmap net $changed {expr {[clock_net_faulty $net] ? $net : [continue]}}]
    if {[llength $faulty]} {
      set others [lmap net $changed {expr {$net in $faulty ? [continue] : $net}}]
      destroy_wires $changed
      puts "third clock pass: [llength $faulty] nets first\
        ([join [lmap net $faulty {$net getName}] {, }]), then the other [llength $others]"
      route_clock_pass $faulty $clock_drc
      set hold [hold_clock_nets [clock_net_pins]]
      route_clock_pass $others $clock_drc
      release_clock_nets $hold
    }
    set faulty [lmap net $changed {expr {[clock_net_faulty $net] ? $net : [continue]}}]
    puts "clock nets off the clock layers after the clock pass: [llength $faulty] of [llength $changed]\
      ([join [lmap net $faulty {$net getName}] {, }])"
    adjust_route_layers
    global_route
  }
  route_around_clock_nets [clock_net_pins] $drc_file
  return 1
}
