# Tile static drop estimate

source [file join [file dirname [info script]] settings.tcl]
source $::env(FLOW_DIR)/common/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Give the upper mesh its resistance
foreach layer {M8 M9} {
  set_layer_rc -layer $layer -resistance $mesh_resistance -capacitance 0.15
}

# Write the bump sites of each rail
# The array is centred on the die, and its sites alternate between VDD and
# VSS along both axes.
set columns [expr {int(floor($die_width / $bump_pitch))}]
set rows [expr {int(floor($die_height / $bump_pitch))}]
set x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
foreach net {VDD VSS} volts [list $slow_supply 0.0] parity {0 1} {
  set file [open $::env(IR_DIR)/$net.vsrc w]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      if {($column + $row) % 2 == $parity} {
        puts $file [format "%.3f, %.3f, %.1f, %.3f" \
          [expr {$x0 + $column * $bump_pitch}] [expr {$y0 + $row * $bump_pitch}] $bump_size $volts]
      }
    }
  }
  close $file
}
puts [format "ir: %d x %d bump sites at %.1f um, from (%.1f, %.1f)" $columns $rows $bump_pitch $x0 $y0]

# Charge each lane with its assumed power
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power $lane_power_w -corner slow
  }
}

# Solve both rails at the slow corner
estimate_parasitics -placement
report_power -corner slow
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $slow_supply : 0.0}] -corner slow
  analyze_power_grid -net $net -corner slow -vsrc $::env(IR_DIR)/$net.vsrc \
    -voltage_file $::env(IR_DIR)/$net.voltage.csv
}

# Hold the worst pin of each rail to the top's share of the drop
set failed 0
set summary {}
foreach net {VDD VSS} {
  set file [open $::env(IR_DIR)/$net.voltage.csv]
  gets $file
  set worst 0.0
  set where ""
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst pin layer x y volts
    set drop [expr {$net eq "VDD" ? $slow_supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where "$inst at ($x, $y)"
    }
  }
  close $file
  set percent [expr {100.0 * $worst / $slow_supply}]
  lappend summary [format "ir: %s worst drop %.2f mV, %.2f%% of %.2f V, at %s" \
    $net [expr {1000 * $worst}] $percent $slow_supply $where]
  puts [lindex $summary end]
  if {$percent > $drop_limit_pct} {
    incr failed
  }
}
if {$failed} {
  error "ir: the drop exceeds the top's share of $drop_limit_pct%"
}
set file [open $::env(IR_DIR)/drop.txt w]
puts $file [join $summary \n]
close $file
