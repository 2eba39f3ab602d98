# Lane constraint, supply and placement checks

source $::env(FLOW_DIR)/common/libraries.tcl
read_db $::env(STAGE_IN)
set failures 0

# Read the mode's constraints and stop on any warning, such as a name that matches nothing
puts "check: constraints $::env(CHECK_SDC)"
with_output_to_variable messages {
  read_sdc $::env(CHECK_SDC)
}
puts -nonewline $messages
if {[regexp -nocase {warning|error} $messages]} {
  puts "FAIL: the constraints do not read cleanly"
  incr failures
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Find unconstrained endpoints, ports without delays and unclocked registers
# Time the design once beforehand, so that only the findings of the check are read.
puts "check: timing setup"
report_worst_slack -max
with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock \
    -multiple_clock -loops -generated_clocks
}
puts -nonewline $report
if {[regexp -line {^Warning} $report]} {
  puts "FAIL: the constraints leave paths or registers untimed"
  incr failures
}

# Every supply pin on its net, and each supply net whole
puts "check: supplies"
set block [ord::get_db_block]
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {$open_pins < 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  puts "FAIL: $open_pins supply pins are not on a supply net"
  incr failures
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net}]} {
    puts "FAIL: supply net $net is not whole"
    incr failures
  }
}

# Every macro fixed inside the core, on the manufacturing grid and clear of the others
puts "check: macros"
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "FAIL: macro $name is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL: macro $name lies outside the core"
    incr failures
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    puts "FAIL: macro $name is off the manufacturing grid"
    incr failures
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      puts "FAIL: macros $name and $other overlap"
      incr failures
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Every cell legal in the rows
puts "check: placement"
if {[catch {check_placement -verbose}]} {
  puts "FAIL: placement is not legal"
  incr failures
}

if {$failures > 0} {
  error "check: $failures failures"
}
puts "check: passed"
