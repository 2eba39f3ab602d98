# Tile port figures, routed or from its Liberty

set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set figures_file $::env(CHECK_FIGURES)
puts "liberty check: $side side, $corner corner"

proc fail {message} {
  puts "FAIL: liberty check: $message"
  exit 1
}

# Read the routed tile with its lanes' views and sign-off's parasitics, or the view in a wrapper
# The cell libraries come first, so that their time unit holds.
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
if {$side eq "routed"} {
  read_db $::env(CHECK_DESIGN)
  read_spef $::env(CHECK_SPEF)
} elseif {$side eq "liberty"} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(CHECK_DESIGN)
  link_design $::env(CHECK_TOP)
  set instance [get_cells *]
  if {[llength $instance] != 1} {
    fail "the wrapper holds [llength $instance] instances"
  }
  set instance [get_full_name $instance]
} else {
  fail "unknown side $side"
}
with_output_to_variable units { report_units }
if {![regexp {time 1(ps|ns)} $units -> time_unit]} {
  fail "unknown time unit: [string trim $units]"
}
set to_ps [expr {$time_unit eq "ps" ? 1.0 : 1000.0}]

# Count port delays from the clock ports on both sides
# The wrapper holds no register for at_mean_arrival to refer to, so the SDC is read before the
# clock tree counts, and at_mean_arrival names the clock alone on both sides.
unset -nocomplain ::clock_tree_built
read_sdc $::env(CHECK_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# Drop the clock uncertainty, so that the figures are the arcs themselves
# It is the chip's margin, and the view does not hold it.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# Time the design before any pin figure is read
with_output_to_variable text { report_worst_slack -max -digits 3 }
if {![regexp {worst slack max (\S+)} $text -> worst_slack]} {
  fail "no worst slack in '[string trim $text]'"
}
puts "liberty check: worst setup slack $worst_slack without uncertainty"

# Read figures at the port, or at the view's pin in the wrapper, whose nets have no wire
# OpenSTA gives a port object no arrival, so there the port's own pin is read.
proc point {port} {
  if {$::side eq "liberty"} {
    return [get_pins $::instance/$port]
  }
  if {[info commands ::sta::get_port_pin_error] ne ""} {
    return [sta::get_port_pin_error port $port]
  }
  return [get_ports $port]
}

proc number {value} {
  if {[string is double -strict $value] && abs($value) < 1e9} {
    return $value
  }
  if {[regexp {^-?INF$} $value] || ([string is double -strict $value] && abs($value) >= 1e9)} {
    return ""
  }
  fail "unreadable figure '$value'"
}

proc figure {value} {
  return [expr {$value eq "" ? "-" : [format %.2f [expr {$value * $::to_ps}]]}]
}

# Find the slack and capture period of the worst constrained path, or nothing
# The values are read at once, because OpenSTA drops its paths at the next search.
proc worst_path {delay args} {
  set worst {}
  foreach path [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set slack [number [get_property $path slack]]
    if {$slack eq ""} continue
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_property [get_property $path endpoint_clock] period]]
    }
  }
  return $worst
}

# Read a port's arrival, the same for both edges at an input
proc arrival {port side {same 0}} {
  set rise [number [get_property [point $port] arrival_${side}_rise]]
  set fall [number [get_property [point $port] arrival_${side}_fall]]
  if {$same && $rise ne $fall} {
    fail "$port arrives at $rise rising and $fall falling"
  }
  if {$rise eq "" || $fall eq ""} {
    return [expr {$rise eq "" ? $fall : $rise}]
  }
  return [expr {$side eq "max" ? max($rise, $fall) : min($rise, $fall)}]
}

# Input figures
# A path launched at 0 is captured one period of its capture clock later, since every clock
# rises at 0. Setup is that edge less the required time at the port, hold the required time.
# A port counts as timed only where a constrained path starts, because OpenSTA gives an
# unloaded port a slack of its own.
set out [open $figures_file w]
puts $out "side $side"
puts $out "corner $corner"
set inputs 0
foreach port [lsort -dictionary [lmap port [all_inputs -no_clocks] {get_full_name $port}]] {
  set setup ""
  set worst [worst_path max -from [get_ports $port]]
  if {[llength $worst]} {
    lassign $worst slack period
    set setup [expr {$period - [arrival $port max 1] - $slack}]
  }
  set hold ""
  set worst [worst_path min -from [get_ports $port]]
  if {[llength $worst]} {
    set hold [expr {[arrival $port min 1] - [lindex $worst 0]}]
  }
  puts $out "port $port input [figure $setup] [figure $hold] - -"
  incr inputs
}

# Output figures, the arrival at the port after the launching clock's edge at its port
set outputs 0
foreach port [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]] {
  set late ""
  if {[llength [worst_path max -to [get_ports $port]]]} {
    set late [arrival $port max]
  }
  set early ""
  if {[llength [worst_path min -to [get_ports $port]]]} {
    set early [arrival $port min]
  }
  puts $out "port $port output - - [figure $late] [figure $early]"
  incr outputs
}
puts $out "end"
close $out
puts "liberty check: $inputs inputs and $outputs outputs written to $figures_file"
