# INPUTS
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL input $name is not given"
    exit 1
  }
  return $::env($name)
}

proc input {name} {
  foreach path [setting $name] {
    if {![file readable $path] || [file size $path] == 0} {
      puts "FAIL input $name: $path is missing or empty"
      exit 1
    }
  }
  return $::env($name)
}

set side [setting CHECK_SIDE]
set corner [setting CHECK_CORNER]
set out [setting CHECK_OUT]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
file mkdir $out

# DESIGN
# flat: both levels' netlists with the sign-off's parasitics, the lanes below their instances.
# view: a wrapper with the top as one cell of its Liberty view.
foreach library [input CHECK_LIBS] {
  read_liberty $library
}
if {$side eq "view"} {
  read_verilog [input CHECK_WRAPPER]
  link_design ptk_top_wrapper
} else {
  read_verilog [input CHECK_TOP_NETLIST]
  read_verilog [input CHECK_LANE_NETLIST]
  link_design ptk_top
}

if {$side eq "flat"} {
  read_spef [input CHECK_TOP_SPEF]
  set lane_spef [input CHECK_LANE_SPEF]
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }
  report_parasitic_annotation -report_unannotated > $out/annotation.rpt
  set annotation [open $out/annotation.rpt]
  set unannotated 0
  foreach line [split [read $annotation] \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    if {[llength [get_pins -of_objects [get_nets -of_objects [get_pins $name]]]] > 1} {
      incr unannotated
    }
  }
  close $annotation
  if {$unannotated > 0} {
    puts "FAIL parasitics: $unannotated drivers with loads have none"
    exit 1
  }
}

# CONSTRAINTS
# ports: the mode's SDC as before the clock tree, so that every port budget counts from its
# clock's edge at the port and needs no register inside the top. It is written out flat for the
# script to keep the port constraints that both sides read.
if {$side eq "ports"} {
  read_sdc [input CHECK_SDC]
  write_sdc $out/mode.sdc
  puts "top view check $side $corner complete"
  exit
}
read_sdc [input CHECK_PORTS_SDC]

# PORT SLACK
# The worst setup and hold slack from each input and to each output, for each clock at the
# other end
set results [open $out/results.tsv w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  foreach clock [all_clocks] {
    foreach delay {max min} {
      if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -to $clock -path_delay $delay -group_path_count 1]
      } else {
        set paths [find_timing_paths -from $clock -to $port -path_delay $delay -group_path_count 1]
      }
      foreach path $paths {
        puts $results [format "slack\t%s\t%s\t%s\t%s\t%.5f" $name $direction [get_name $clock] $delay \
          [get_property $path slack]]
      }
    }
  }
}

# CLOCK ARRIVALS
# Rising-edge arrival at every register and memory clock pin, early and late
if {$side eq "flat"} {
  foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      puts $results [format "sink\t%s\t%s\t%s\t%.5f\t%.5f" [get_name $clock] [get_full_name $pin] \
        [get_property [get_cells -of_objects $pin] ref_name] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
  }
}
close $results
puts "top view check $side $corner complete"
