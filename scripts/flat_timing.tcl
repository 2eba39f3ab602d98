# Flat timing of the tile with its lanes

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report [open $::env(FLAT_REPORT) w]
puts "flat timing: $mode mode, $corner corner, parasitics $::env(FLAT_PARASITICS)"

# Stop on anything that can't be read or measured
proc fail {message} {
  puts "FAIL: flat timing: $message"
  exit 1
}

# The command is passed whole, because some timers run the captured body in a frame of their own.
proc captured {command pattern} {
  with_output_to_variable text $command
  if {![regexp $pattern $text -> value] || ![string is double -strict $value]} {
    fail "no number in the output of '$command': [string trim $text]"
  }
  return $value
}

# Read the cells first, so that their time unit holds, then the SRAMs
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach lib $::env(FLAT_MACRO_LIBS) {
  read_liberty $lib
}
with_output_to_variable units { report_units }
if {![regexp {time 1(ps|ns)} $units -> time_unit]} {
  fail "unknown time unit: [string trim $units]"
}
set to_ns [expr {$time_unit eq "ps" ? 0.001 : 1.0}]
puts $report "unit_ns $to_ns"
puts $report "mode $mode"
puts $report "corner $corner"
puts $report "parasitics [string map {{ } _} $::env(FLAT_PARASITICS)]"

# A clock tree exists once no clock port drives the registers straight
proc tree_built {nets} {
  foreach net $nets {
    set loads 0
    foreach pin [get_pins -quiet -of_objects $net] {
      if {![get_property $pin is_hierarchical]} {
        incr loads
      }
    }
    if {$loads > 16} {
      puts "flat timing: [get_full_name $net] drives $loads pins, no clock tree"
      return 0
    }
  }
  return 1
}

# Mean clock arrival at a block's flops, midway between early and late, 0 for ideal clocks
proc mean_arrival {prefix propagated} {
  if {!$propagated} {
    return 0.0
  }
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {$prefix ne "" && [string first $prefix $name] != 0} continue
    if {$prefix eq "" && [regexp {/.*/} $name]} continue
    if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    with_output_to_variable text [list report_arrival $pin]
    if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    fail "no clocked flop under '$prefix'"
  }
  return [expr {$sum / $count}]
}

# Arrival, required time and slack at a port's boundary cells, relative to the mean clock arrival
# Inputs are measured at the first cells inside the block, outputs at the cell that drives the port.
proc boundary {net_name direction mean} {
  set net [get_nets -quiet $net_name]
  if {[llength $net] != 1} {
    fail "no single net $net_name"
  }
  set pins {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    fail "no $direction cell pin on $net_name"
  }
  set late_arrival -1e30
  set early_arrival 1e30
  set late_required 1e30
  set early_required -1e30
  set setup_slack 1e30
  set hold_slack 1e30
  foreach pin $pins {
    foreach edge {rise fall} {
      set late [get_property $pin arrival_max_$edge]
      set early [get_property $pin arrival_min_$edge]
      set setup [get_property $pin slack_max_$edge]
      set hold [get_property $pin slack_min_$edge]
      foreach value [list $late $early $setup $hold] {
        if {![string is double -strict $value] && ![regexp {^-?INF$} $value]} {
          fail "unreadable figure '$value' at [get_full_name $pin]"
        }
      }
      if {[string is double -strict $late] && abs($late) < 1e9 && [string is double -strict $setup] && abs($setup) < 1e9} {
        set late_arrival [expr {max($late_arrival, $late)}]
        set late_required [expr {min($late_required, $late + $setup)}]
        set setup_slack [expr {min($setup_slack, $setup)}]
      }
      if {[string is double -strict $early] && abs($early) < 1e9 && [string is double -strict $hold] && abs($hold) < 1e9} {
        set early_arrival [expr {min($early_arrival, $early)}]
        set early_required [expr {max($early_required, $early - $hold)}]
        set hold_slack [expr {min($hold_slack, $hold)}]
      }
    }
  }
  set figures {}
  foreach {value untimed} [list $late_arrival -1e30 $early_arrival 1e30 $late_required 1e30 $early_required -1e30] {
    lappend figures [expr {$value == $untimed ? "-" : $value - $mean}]
  }
  foreach value [list $setup_slack $hold_slack] {
    lappend figures [expr {$value == 1e30 ? "-" : $value}]
  }
  return $figures
}

# Lane alone, with its own constraints, as the reference for its budget
read_verilog $::env(FLAT_LANE_NETLIST)
link_design trsv_lane
set lane_clock [get_nets -quiet clk]
set lane_tree [tree_built $lane_clock]
set ::clock_tree_built $lane_tree
read_sdc $::env(FLAT_LANE_SDC)
read_spef $::env(FLAT_LANE_SPEF)
if {$lane_tree} {
  set_propagated_clock [all_clocks]
}

# Time the lane before any pin figure is read, because sta crashed on a pin property read first.
report_worst_slack -max
set lane_mean [mean_arrival "" $lane_tree]
set ports {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  lappend ports [get_full_name $port] [get_property $port direction]
}
puts "flat timing: lane alone, [expr {[llength $ports] / 2}] port bits, mean clock arrival $lane_mean"
puts $report "section lane_reference"
foreach {port direction} $ports {
  puts $report "$port $direction [join [boundary $port $direction $lane_mean] { }]"
}
puts $report "end lane_reference"

# Tile with every lane linked flat
# Linking consumes the netlists read before it, so both are read again.
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TILE_NETLIST)
link_design trsv_tile
set lanes {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "trsv_lane"} {
    lappend lanes [get_full_name $cell]
  }
}
if {![llength $lanes]} {
  fail "trsv_tile holds no trsv_lane"
}
puts "flat timing: [llength $lanes] lanes, [llength [get_cells -hierarchical *]] cells"

set clock_nets [get_nets -quiet {clk clk_axi}]
foreach lane $lanes {
  lappend clock_nets {*}[get_nets -quiet $lane/clk]
}
set tile_tree [tree_built $clock_nets]
set ::clock_tree_built $tile_tree
puts $report "clocks [expr {$tile_tree ? "propagated" : "ideal"}]"
if {!$tile_tree} {
  puts "flat timing: clocks ideal until the clock trees are built"
}
read_sdc $::env(FLAT_TILE_SDC)

# The SRAMs have a typical view only, so their arcs and checks take 10% in place of 5%, as in the lane.
set_timing_derate -early 0.90 -cell_delay -cell_check [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay -cell_check [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

read_spef $::env(FLAT_TILE_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(FLAT_LANE_SPEF)
}
if {$tile_tree} {
  set_propagated_clock [all_clocks]
}

# Worst paths
puts $report "section worst"
puts $report "setup_wns [captured {report_worst_slack -max -digits 4} {worst slack max (\S+)}]"
puts $report "setup_tns [captured {report_tns -max -digits 4} {tns max (\S+)}]"
puts $report "hold_wns [captured {report_worst_slack -min -digits 4} {worst slack min (\S+)}]"
puts $report "hold_tns [captured {report_tns -min -digits 4} {tns min (\S+)}]"
puts $report "end worst"
report_checks -path_delay max -group_path_count 8 -format end
report_checks -path_delay min -group_path_count 8 -format end
report_checks -path_delay max -digits 1

# Every lane port at every lane
puts $report "section clock_mean"
set means {}
foreach lane $lanes {
  dict set means $lane [mean_arrival $lane/ $tile_tree]
  puts $report "$lane [dict get $means $lane]"
}
puts $report "end clock_mean"

puts $report "section lane_ports"
foreach lane $lanes {
  foreach {port direction} $ports {
    puts $report "$lane $port $direction [join [boundary $lane/$port $direction [dict get $means $lane]] { }]"
  }
  puts "flat timing: $lane measured"
}
puts $report "end lane_ports"
close $report
puts "flat timing: wrote $::env(FLAT_REPORT)"
