# Tile static drop estimate

source [file join [file dirname [info script]] settings.tcl]

# Read the layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(TYPICAL_LIBS) {
  read_liberty $lib
}
read_def $::env(IR_DEF)
read_sdc $::env(SDC_FILE)
set_thread_count $::env(NUM_THREADS)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Give every layer and cut its resistance
# The platform's RC file gives wire resistance per um at each layer's default
# width, in kilohms. The solver wants ohms a square and ohms a cut. The kit
# states none for M8 and M9, which take the value of M7.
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

# Write the feed points of each rail
# Bumps stand on a 50 um array centred on the die, VDD and VSS alternating
# along both axes. Each feeds, at its own height, the M9 straps of its rail
# that lie wholly under its pad.
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set columns [expr {int(floor($die_width / $bump_pitch))}]
set rows [expr {int(floor($die_height / $bump_pitch))}]
set x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
foreach net_name {VDD VSS} volts [list $drop_supply 0.0] parity {0 1} {
  set straps {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
  }
  set straps [lsort -unique $straps]
  set file [open $::env(IR_DIR)/$net_name.vsrc w]
  set count 0
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      if {($column + $row) % 2 != $parity} continue
      set x [expr {$x0 + $column * $bump_pitch}]
      set y [expr {$y0 + $row * $bump_pitch}]
      foreach strap $straps {
        lassign $strap left right
        if {$left >= $x - $bump_size / 2 && $right <= $x + $bump_size / 2} {
          puts $file [format "%.3f, %.3f, %.3f, %.3f" [expr {($left + $right) / 2}] $y [expr {$right - $left}] $volts]
          incr count
        }
      }
    }
  }
  close $file
  puts "ir: $net_name fed at $count points under [expr {$columns * $rows / 2}] bumps"
}

# Charge each lane with its own sign-off run's power where it is given
if {[info exists ::env(LANE_POWER_MW)] && $::env(LANE_POWER_MW) ne ""} {
  set lane_power_w [expr {$::env(LANE_POWER_MW) / 1000.0}]
  puts "ir: each lane draws $::env(LANE_POWER_MW) mW, from the lane's sign-off run"
} else {
  puts "ir: each lane draws the assumed [expr {1000 * $lane_power_w}] mW"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power $lane_power_w
  }
}

# Solve both rails
# The top's own cells draw their vectorless power at the typical corner.
report_power
foreach net_name {VDD VSS} {
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $drop_supply : 0.0}]
  analyze_power_grid -net $net_name -vsrc $::env(IR_DIR)/$net_name.vsrc \
    -voltage_file $::env(IR_DIR)/$net_name.voltage.csv
}

# Hold the worst pin of each rail to the top's share of the drop
set failed 0
set summary {}
foreach net_name {VDD VSS} {
  set file [open $::env(IR_DIR)/$net_name.voltage.csv]
  gets $file
  set worst 0.0
  set where ""
  set lines 0
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst pin layer x y volts
    incr lines
    set drop [expr {$net_name eq "VDD" ? $drop_supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where "$inst at ($x, $y)"
    }
  }
  close $file
  if {$lines == 0} {
    error "ir: the solver gave no voltages for $net_name"
  }
  set percent [expr {100.0 * $worst / $drop_supply}]
  lappend summary [format "ir: %s worst drop %.2f mV, %.2f%% of %.2f V, at %s" \
    $net_name [expr {1000 * $worst}] $percent $drop_supply $where]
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
