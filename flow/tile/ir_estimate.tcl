# Tile static drop estimate

source [file join [file dirname [info script]] settings.tcl]
source $::env(FLOW_DIR)/common/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Give every layer and cut its sheet resistance
# The platform's RC file gives wire resistance per um at each layer's default
# width, in kilohms, and the session keeps it in those units, which leaves the
# metals near zero against the cuts. The solver wants ohms a square and ohms a
# cut, so each is converted back. The kit states none for M8 and M9, which
# take the value of M7.
set tech [ord::get_db_tech]
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
foreach {line kind layer_name kilohms} [regexp -all -inline -line \
    {^set_layer_rc -(layer|via) (\S+) -resistance (\S+)} $rc_text] {
  set layer [$tech findLayer $layer_name]
  if {$kind eq "via"} {
    $layer setResistance [expr {1000.0 * $kilohms}]
  } else {
    $layer setResistance [expr {1000.0 * $kilohms * [$layer getWidth] / double($dbu)}]
  }
}
foreach layer_name {M8 M9} {
  [$tech findLayer $layer_name] setResistance [[$tech findLayer M7] getResistance]
}
foreach layer_name {M1 M2 M5 M6 M7 M8 M9 V1 V2 V5 V6 V7 V8} {
  puts [format "ir: %s %.3f ohm" $layer_name [[$tech findLayer $layer_name] getResistance]]
}

# Write the bump sites of each rail
# The array is centred on the die, and its sites alternate between VDD and
# VSS along both axes.
set columns [expr {int(floor($die_width / $bump_pitch))}]
set rows [expr {int(floor($die_height / $bump_pitch))}]
set x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
foreach net {VDD VSS} volts [list $drop_supply 0.0] parity {0 1} {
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

# Charge each lane with its own sign-off run's power where it is given
if {[info exists ::env(LANE_POWER_MW)] && $::env(LANE_POWER_MW) ne ""} {
  set lane_power_w [expr {$::env(LANE_POWER_MW) / 1000.0}]
  puts "ir: each lane draws $::env(LANE_POWER_MW) mW, from the lane's sign-off run"
} else {
  puts "ir: each lane draws the assumed [expr {1000 * $lane_power_w}] mW"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power $lane_power_w -corner slow
  }
}

# Solve both rails at the slow corner
estimate_parasitics -placement
report_power -corner slow
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $drop_supply : 0.0}] -corner slow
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
    set drop [expr {$net eq "VDD" ? $drop_supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where "$inst at ($x, $y)"
    }
  }
  close $file
  set percent [expr {100.0 * $worst / $drop_supply}]
  lappend summary [format "ir: %s worst drop %.2f mV, %.2f%% of %.2f V, at %s" \
    $net [expr {1000 * $worst}] $percent $drop_supply $where]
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
