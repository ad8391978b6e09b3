# Scan chains stitched by location. Flops are grouped by the clock port that reaches them
# through buffers, inverters and clock gates, so that no chain mixes domains. The flops of
# a domain are split west to east among its chains, and each chain runs down the west half
# of its strip and back up the east half, row by row, so that it ends near where it began.

proc clock_source {inst} {
  set pin [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach input {CLK A} {
      if {[$driver findITerm $input] ne "NULL"} {
        set next [$driver findITerm $input]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set pin $next
  }
  return ""
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "scan_[$inst getName]_q"]
    $q connect $net
  }
  return $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_port_$name"]
    $bterm connect $net
  }
  return $net
}

# Order one strip: down the west half and up the east half, snaking along the rows
proc chain_order {flops} {
  set placed {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend placed [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
  }
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set order {}
  foreach part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] direction {down up} {
    set rows [dict create]
    foreach item $part {
      dict lappend rows [lindex $item 2] $item
    }
    set ys [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} {
      set ys [lreverse $ys]
    }
    set flip 0
    foreach y $ys {
      set row [lsort -integer -index 1 [dict get $rows $y]]
      if {$flip} {
        set row [lreverse $row]
      }
      foreach item $row {
        lappend order [lindex $item 0]
      }
      set flip [expr {!$flip}]
    }
  }
  return $order
}

proc stitch_chains {chains first_stage_patterns report {port_buffer sg13g2_buf_4}} {
  set block [ord::get_db_block]
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
    dict lappend domains [clock_source $inst] $inst
  }
  foreach domain [dict keys $domains] {
    if {$domain ni [lmap chain $chains {lindex $chain 0}]} {
      error "scan_stitch: [llength [dict get $domains $domain]] scan flops on clock '$domain' have no chain"
    }
  }

  set out [open $report w]
  foreach domain [lsort -unique [lmap chain $chains {lindex $chain 0}]] {
    set ports [lmap chain $chains {expr {[lindex $chain 0] eq $domain ? [lrange $chain 1 2] : [continue]}}]
    set flops {}
    foreach inst [dict get $domains $domain] {
      set box [$inst getBBox]
      lappend flops [list $inst [$box xMin]]
    }
    set flops [lmap item [lsort -integer -index 1 $flops] {lindex $item 0}]
    set count [llength $ports]
    set size [expr {([llength $flops] + $count - 1) / $count}]
    set index 0
    foreach pair $ports {
      lassign $pair scan_in scan_out
      set strip [lrange $flops [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
      incr index
      set order [chain_order $strip]

      # A chain never ends on a synchronizer's first stage
      set last [expr {[llength $order] - 1}]
      for {set look $last} {$look > 0} {incr look -1} {
        set name [[lindex $order $look] getName]
        if {![llength [lmap pattern $first_stage_patterns {expr {[string match $pattern $name] ? 1 : [continue]}}]]} break
      }
      if {$look != $last} {
        set keep [lindex $order $look]
        set order [lreplace $order $look $look]
        lappend order $keep
      }

      set previous [port_net $scan_in]
      foreach inst $order {
        set scd [$inst findITerm SCD]
        if {[$scd getNet] ne "NULL"} {
          $scd disconnect
        }
        $scd connect $previous
        set previous [output_net $inst]
      }

      # The RTL drives scan_out with a placeholder, which goes once nothing else reads it.
      # The port gets a buffer of its own, because the last flop's output also feeds logic:
      # on a shared net the chip's load on scan_out would slow that logic, and the block's
      # timing view would carry it into the functional output's arc.
      set bterm [$block findBTerm $scan_out]
      set old [$bterm getNet]
      $bterm disconnect
      set stem [string trim [regsub -all {\W+} $scan_out _] _]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] ${stem}_buffer]
      $buffer setLocation {*}[[lindex $order end] getLocation]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $previous
      if {$old ne "NULL" && [$old getName] eq $scan_out} {
        $old rename ${stem}_placeholder
      }
      set port_net [odb::dbNet_create $block $scan_out]
      [$buffer findITerm X] connect $port_net
      $bterm connect $port_net
      if {$old ne "NULL" && [llength [$old getITerms]] <= 1 && ![llength [$old getBTerms]]} {
        foreach iterm [$old getITerms] {
          set driver [$iterm getInst]
          set loads 0
          foreach pin [$driver getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [$pin getNet] ne $old} {
              incr loads
            }
          }
          if {!$loads && ![[$driver getMaster] isBlock]} {
            odb::dbInst_destroy $driver
          }
        }
        odb::dbNet_destroy $old
      }

      puts $out "chain $scan_in $scan_out $domain [llength $order]"
      foreach inst $order {
        puts $out "  [$inst getName]"
      }
      puts "scan_stitch: $scan_in -> $scan_out on $domain, [llength $order] flops"
    }
  }
  close $out
}
