# Tile clock checks

# List the register clock pins below a clock net, through buffers and clock gates
proc clock_pins_below {pin} {
  set found {}
  foreach end [get_fanout -from $pin -endpoints_only] {
    set cell [get_cells -of_objects $end]
    if {[string match ICG* [get_property $cell ref_name]]} {
      lappend found {*}[clock_pins_below [get_pins -of_objects $cell -filter "direction == output"]]
    } elseif {[get_property $end is_clock]} {
      lappend found [get_full_name $end]
    }
  }
  return $found
}

# Measure every register's clock arrival at each corner, as the port budgets do
set arrivals [::clock_arrival::sinks clk]
set early_pins [clock_pins_below [get_pins clk_early/Y]]
set clock_failed 0
set period [get_property [get_clocks clk] period]
set skew_limit [expr {max($port_skew_share * $period, $port_skew_least)}]
dict for {corner pins} $arrivals {
  set all {}
  set early {}
  set early_names [lsort $early_pins]
  dict for {pin latency} $pins {
    lappend all $latency
    if {[lsearch -sorted -exact $early_names [get_full_name $pin]] >= 0} {
      lappend early $latency
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set early_mean [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
  set early_max [tcl::mathfunc::max {*}$early]
  set early_skew [expr {max($early_max - $early_mean, $early_mean - [tcl::mathfunc::min {*}$early])}]
  puts [format "clock check: %s, %d registers, mean %.1f ps, %.1f to %.1f ps" $corner [llength $all] $mean \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
  puts [format "clock check: %s, %d port registers, mean %.1f ps, latest %.1f ps, %.1f ps from their mean, %.1f ps before the mean of all" \
    $corner [llength $early] $early_mean $early_max $early_skew [expr {$mean - $early_mean}]]
  if {$early_skew > $skew_limit} {
    puts [format "clock check: FAIL port registers spread %.1f ps, over %.1f ps" $early_skew $skew_limit]
    incr clock_failed
  }
  if {[string match *slow* $corner] && $early_max > $early_latency_limit} {
    puts [format "clock check: FAIL port registers reached at %.1f ps, over %.1f ps" $early_max $early_latency_limit]
    incr clock_failed
  }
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
