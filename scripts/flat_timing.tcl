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

# Clock arrival at every rising-edge flop of a clock, midway between early and late
# A flop counts if its name starts with inside and with none of the prefixes in outside.
proc register_arrivals {clock {inside ""} {outside {}}} {
  set found {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {$inside ne "" && [string first $inside $name] != 0} continue
    set skipped 0
    foreach prefix $outside {
      if {[string first $prefix $name] == 0} {
        set skipped 1
        break
      }
    }
    if {$skipped} continue
    if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    with_output_to_variable text [list report_arrival $pin]
    if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
      dict set found $name [expr {($early + $late) / 2.0}]
    }
  }
  return $found
}

proc mean_of {arrivals what} {
  if {![dict size $arrivals]} {
    fail "no clocked flop in $what"
  }
  return [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
}

# Mean clock arrival at a block's flops, 0 for ideal clocks
proc mean_arrival {prefix propagated} {
  if {!$propagated} {
    return 0.0
  }
  return [mean_of [register_arrivals clk $prefix] "'$prefix'"]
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

# List the clocks that an SDC's port budgets count from
proc budget_clocks {text sdc} {
  set calls [lsort -unique [regexp -all -inline -- {\[at_mean_arrival \w+\]} $text]]
  if {![llength $calls]} {
    fail "$sdc counts no port budget from at_mean_arrival"
  }
  return [lmap call $calls {list $call [lindex [regexp -inline {(\w+)\]$} $call] 1]}]
}

# Write a copy of an SDC whose port budgets count from registers chosen here
# at_mean_arrival picks its register while the SDC is read, before the parasitics, and linked flat
# it counts the lanes' registers into the tile's mean. The copy names the register nearest the
# mean over the block's own registers on the extracted tree, as sign-off finds it. The design must
# be timed with the SDC and the parasitics already read.
proc referenced_copy {sdc copy outside} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set references {}
  set found {}
  foreach pair [budget_clocks $text $sdc] {
    lassign $pair call clock
    set own [register_arrivals $clock "" $outside]
    set own_mean [mean_of $own "$sdc on $clock"]
    set all_mean [mean_of [register_arrivals $clock] "$sdc on $clock"]
    set nearest [lindex [lsort -real -index 1 [lmap {pin time} $own {list $pin [expr {abs($time - $own_mean)}]}]] 0 0]
    dict set references $call "\[list -clock $clock -reference_pin \[get_pins {[string map {[ \\[ ] \\]} $nearest]}\]\]"
    lappend found [list $clock $own_mean $all_mean [dict size $own] $nearest]
    puts [format "flat timing: %s, %s mean %.1f over %d own registers, %.1f over all, reference %s" \
      [file tail $sdc] $clock $own_mean [dict size $own] $all_mean $nearest]
  }
  set channel [open $copy w]
  puts -nonewline $channel [string map $references $text]
  close $channel
  return $found
}

# Lane alone, with its own constraints, as the reference for its budget
read_verilog $::env(FLAT_LANE_NETLIST)
link_design trsv_lane
set lane_clock [get_nets -quiet clk]
set lane_tree [tree_built $lane_clock]
set ::clock_tree_built $lane_tree
read_sdc $::env(FLAT_LANE_SDC)
read_spef $::env(FLAT_LANE_SPEF)

# Link the lane again under the copy of its SDC
if {$lane_tree} {
  set_propagated_clock [all_clocks]
  set lane_sdc [file rootname $::env(FLAT_REPORT)]_lane.sdc
  referenced_copy $::env(FLAT_LANE_SDC) $lane_sdc {}
  read_verilog $::env(FLAT_LANE_NETLIST)
  link_design trsv_lane
  read_sdc $lane_sdc
  read_spef $::env(FLAT_LANE_SPEF)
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
# Linking consumes the netlists read before it, so both are read again each time.
proc link_tile {} {
  read_verilog $::env(FLAT_LANE_NETLIST)
  read_verilog $::env(FLAT_TILE_NETLIST)
  link_design trsv_tile
}

proc read_tile_parasitics {lanes} {
  read_spef $::env(FLAT_TILE_SPEF)
  foreach lane $lanes {
    read_spef -path $lane $::env(FLAT_LANE_SPEF)
  }
}

link_tile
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
set lane_prefixes [lmap lane $lanes {string cat $lane /}]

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

# Link the tile again under a copy of its SDC that counts from the top's own registers
# Sign-off times the tile with each lane as a macro, so the lanes' registers stay out of its mean.
set tile_sdc $::env(FLAT_TILE_SDC)
puts $report "section tile_clock_mean"
if {$tile_tree} {
  read_sdc $tile_sdc
  read_tile_parasitics $lanes
  set_propagated_clock [all_clocks]
  set tile_sdc [file rootname $::env(FLAT_REPORT)]_tile.sdc
  foreach line [referenced_copy $::env(FLAT_TILE_SDC) $tile_sdc $lane_prefixes] {
    puts $report [join $line { }]
  }
  link_tile
} else {
  set channel [open $tile_sdc]
  foreach pair [budget_clocks [read $channel] $tile_sdc] {
    puts $report "[lindex $pair 1] - - 0 -"
  }
  close $channel
}
puts $report "end tile_clock_mean"

read_sdc $tile_sdc

# The SRAMs have a typical view only, so their arcs take 10% in place of 5%, and their setup checks
# 10% more, as in the lane. Their hold checks keep the library's figure, since an early check
# derate would shorten them.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay -cell_check [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

read_tile_parasitics $lanes
if {$tile_tree} {
  set_propagated_clock [all_clocks]
}

# Worst paths
puts $report "section worst"
puts $report "setup_wns [captured {report_worst_slack -max -digits 4} {worst slack max (\S+)}]"
puts $report "setup_tns [captured {report_tns -max -digits 4} {tns max (\S+)}]"
puts $report "hold_wns [captured {report_worst_slack -min -digits 4} {worst slack min (\S+)}]"
puts $report "hold_tns [captured {report_tns -min -digits 4} {tns min (\S+)}]"

# Worst hold slack at an SRAM input, over every SRAM of every lane
set sram_hold 1e30
set sram_hold_pin ""
set sram_pins 0
foreach cell [get_cells -hierarchical *] {
  if {![string match fakeram_256x* [get_property $cell ref_name]]} continue
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} continue
    incr sram_pins
    foreach edge {rise fall} {
      set hold [get_property $pin slack_min_$edge]
      if {![string is double -strict $hold] && ![regexp {^-?INF$} $hold]} {
        fail "unreadable hold slack '$hold' at [get_full_name $pin]"
      }
      if {[string is double -strict $hold] && abs($hold) < 1e9 && $hold < $sram_hold} {
        set sram_hold $hold
        set sram_hold_pin [get_full_name $pin]
      }
    }
  }
}
if {$sram_hold_pin eq ""} {
  fail "no timed SRAM input among $sram_pins"
}
puts "flat timing: worst SRAM hold slack $sram_hold at $sram_hold_pin, over $sram_pins SRAM inputs"
puts $report "sram_hold_wns $sram_hold"
puts $report "sram_hold_pin $sram_hold_pin"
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
