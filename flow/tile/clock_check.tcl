# Tile clock checks

source [file join [file dirname [info script]] port_registers.tcl]

# Measure every register's clock arrival at each corner, as the port budgets do
# Port registers must lie within the bar of the mean of all the top's registers, as sign-off holds
# them, and the mean is what the integration notes take as the tile's insertion delay.
set arrivals [::clock_arrival::sinks clk]
set port_pins [port_clock_pins]
set clock_failed 0
set period [get_property [get_clocks clk] period]
set skew_limit [expr {max($port_skew_share * $period, $port_skew_least)}]
dict for {corner pins} $arrivals {
  set all {}
  set port {}
  dict for {pin latency} $pins {
    lappend all $latency
    if {[lsearch -sorted -exact $port_pins [get_full_name $pin]] >= 0} {
      lappend port $latency
    }
  }
  if {![llength $port]} {
    puts "clock check: FAIL no port register found at $corner"
    incr clock_failed
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set port_mean [expr {[tcl::mathop::+ {*}$port] / [llength $port]}]
  set port_min [tcl::mathfunc::min {*}$port]
  set port_max [tcl::mathfunc::max {*}$port]
  set port_skew [expr {max($port_max - $mean, $mean - $port_min)}]
  puts [format "clock check: %s, %d registers, mean %.1f ps, %.1f to %.1f ps" $corner [llength $all] $mean \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
  puts [format "clock check: %s, %d port registers, mean %.1f ps, %.1f to %.1f ps, %.1f ps from the mean of all" \
    $corner [llength $port] $port_mean $port_min $port_max $port_skew]
  if {$port_skew > $skew_limit} {
    puts [format "clock check: FAIL port registers %.1f ps from the mean, over %.1f ps" $port_skew $skew_limit]
    incr clock_failed
  }
}

# Report the H-tree's taps, each as the mean of its early and late arrival at the tap buffer's
# output, and the spread of the top's registers at each corner
proc tap_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}
dict for {corner pins} $arrivals {
  set taps {}
  foreach column {0 1 2 3} {
    set pin [get_pins -quiet clk_tap_$column/Y]
    if {![llength $pin]} continue
    set at [tap_arrival $pin $corner]
    if {$at eq ""} {
      puts "clock check: FAIL no arrival at clk_tap_$column/Y at $corner"
      incr clock_failed
      continue
    }
    lappend taps [format "%.1f" $at]
  }
  if {[llength $taps]} {
    puts [format "clock check: %s, taps at %s ps, %.1f ps apart" $corner [join $taps {, }] \
      [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]]
  }
  set axi [dict get [::clock_arrival::sinks clk_axi] $corner]
  puts [format "clock check: %s, clk_axi registers at %.1f ps, %+.1f ps from the mean of clk's" $corner \
    [::clock_arrival::mean $axi] [expr {[::clock_arrival::mean $axi] - [::clock_arrival::mean $pins]}]]
  set all [dict values $pins]
  puts [format "clock check: %s, top registers from %.1f to %.1f ps, %.1f ps apart" $corner \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
}

# Hold the clock pins to the slew limit
# The flow has no typical corner, so the limit is held at the slow one, which is stricter.
set worst_slew 0.0
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} continue
  set slew [get_property $pin slew_max_rise]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
}
puts [format "clock check: worst clock pin slew %.1f ps at %s" $worst_slew $worst_slew_pin]
if {$worst_slew > $clock_slew_limit} {
  puts "clock check: FAIL clock pin slew over $clock_slew_limit ps"
  incr clock_failed
}

# Hold into the lanes
set worst_hold 1e30
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $lane_master" *] -filter "direction == input"] {
  set slack [get_property $pin slack_min]
  if {[string is double -strict $slack] && $slack < $worst_hold} {
    set worst_hold $slack
    set worst_hold_pin [get_full_name $pin]
  }
}
puts [format "clock check: worst hold slack into the lanes %.1f ps at %s" $worst_hold $worst_hold_pin]
if {$worst_hold < 0} {
  puts "clock check: FAIL hold into the lanes"
  incr clock_failed
}
puts "clock check: $clock_failed failed"
