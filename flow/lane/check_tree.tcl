# Lane clock tree check

set clock_tree_built 1
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(NUM_THREADS)
set corner $::env(CHECK_CORNER)

# Time one corner on the extracted wires
read_db $::env(STAGE_IN)
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)
set failures 0

# Read a clock pin's rising arrival, midway between early and late
proc arrival {pin} {
  with_output_to_variable text {
    report_arrival $pin
  }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Collect the flops' arrivals and the worst clock pin slew, SRAMs included
set arrivals [dict create]
set worst_slew 0.0
set worst_slew_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set time [arrival $pin]
  if {$time eq ""} {
    puts "FAIL: no rising clock arrival at [get_full_name $pin]"
    incr failures
    continue
  }
  dict set arrivals [get_full_name $pin] $time
}
set times [dict values $arrivals]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set earliest [tcl::mathfunc::min {*}$times]
set latest [tcl::mathfunc::max {*}$times]
puts [format "tree %s: %d flops, arrival %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
  $corner [llength $times] $earliest $latest $mean [expr {$latest - $earliest}]]

# Hold the clock pin slew to its limit
puts [format "tree %s: worst clock pin slew %.1f ps at %s, limit %.1f ps" $corner $worst_slew $worst_slew_pin $clock_pin_slew_limit]
if {$worst_slew > $clock_pin_slew_limit} {
  puts "FAIL: clock pin slew over the limit"
  incr failures
}

# Find the flops on port paths, scan_en aside, since each mode holds it constant
set inputs [get_ports -filter "direction == input" {*}]
set inputs [lsearch -all -inline -not -regexp [lmap port $inputs {get_full_name $port}] {^(clk|scan_en)$}]
set port_flops {}
foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only] {
  lappend port_flops [get_full_name [get_cells -of_objects $pin]]
}
foreach pin [get_fanin -to [get_ports -filter "direction == output" {*}] -startpoints_only] {
  if {[get_property $pin is_port]} continue
  lappend port_flops [get_full_name [get_cells -of_objects $pin]]
}
set port_flops [lsort -unique $port_flops]

# Hold the port flops to the spread about the mean arrival
set worst 0.0
set worst_flop ""
set counted 0
foreach flop $port_flops {
  set key $flop/CLK
  if {![dict exists $arrivals $key]} continue
  incr counted
  set offset [expr {abs([dict get $arrivals $key] - $mean)}]
  if {$offset > $worst} {
    set worst $offset
    set worst_flop $flop
  }
}
puts [format "tree %s: %d port flops, farthest %.1f ps from the mean at %s, limit %.1f ps" \
  $corner $counted $worst $worst_flop $clock_port_spread]
if {$counted == 0} {
  puts "FAIL: no port flops found"
  incr failures
}
if {$worst > $clock_port_spread} {
  puts "FAIL: port flops spread too far about the mean arrival"
  incr failures
}

if {$failures > 0} {
  error "tree check $corner: $failures failures"
}
puts "tree check $corner: passed"
