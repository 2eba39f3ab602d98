# Lane floorplan check

source $::env(FLOW_DIR)/lane/settings.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
  source $::env(CHECK_SETTINGS)
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc um {value} {
  return [expr {$value / double($::dbu)}]
}
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# Flow settings
puts "check: flow settings"
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
if {$min_routing_layer ne "M2" || [lsearch $layers $max_routing_layer] > [lsearch $layers M6]} {
  fail "signal routing runs on $min_routing_layer to $max_routing_layer, not M2 to M6"
}
if {$supply_pin_layer ne "M6"} {
  fail "supply pins are on $supply_pin_layer, not M6"
}
if {$pin_layer ne "M5"} {
  fail "signal pins are on $pin_layer, not M5"
}
if {$core_utilization != 0.53} {
  fail "the floorplan starts at $core_utilization utilization, not 0.53"
}
if {$scan_chains != 4} {
  fail "the lane has $scan_chains scan chains, not 4"
}

# Outline and utilization
# The core is the die less its margin, as the rows are cut round the macros.
puts "check: outline and utilization"
set margin [expr {int(round($core_margin * $dbu))}]
set core [odb::Rect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
$core init [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$width / $height}]
puts [format "outline %.3f x %.3f um, aspect %.2f" $width $height $aspect]
if {$aspect < 1.6 || $aspect > 2.4} {
  fail [format "aspect %.2f is not about twice as wide as deep" $aspect]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {$cell_area / $core_area}]
puts [format "utilization %.1f%% of a %.1f um2 core" [expr {100 * $utilization}] $core_area]
if {$utilization < 0.50 || $utilization > 0.60} {
  fail [format "utilization %.1f%% is outside 50 to 60%%" [expr {100 * $utilization}]]
}

# Macros: places and orientations
puts "check: macros"
set banks {}
set xstores {}
foreach inst $macros {
  set box [$inst getBBox]
  set entry [list [$box xMin] $inst]
  switch [[$inst getMaster] getName] \
    $bank_master { lappend banks $entry } \
    $xstore_master { lappend xstores $entry } \
    default { fail "unexpected macro [$inst getName]" }
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
set xstores [lmap entry [lsort -integer -index 0 $xstores] {lindex $entry 1}]
if {[llength $banks] != 2 || [llength $xstores] != 2} {
  fail "expected two b/1/d banks and two x-store banks"
} else {
  set tolerance [expr {int(0.1 * $dbu)}]
  foreach inst [concat $banks $xstores] orient {MY R0 R0 MY} {
    set box [$inst getBBox]
    puts [format "%s %s at (%.3f %.3f)" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
    if {[$inst getOrient] ne $orient} {
      fail "[$inst getName] is [$inst getOrient], not $orient with its pins facing the logic"
    }
    if {[$box yMin] != [$core yMin]} {
      fail "[$inst getName] does not stand on the south core edge"
    }
    if {[expr {[$box yMin] % int(0.048 * $dbu)}] != 0} {
      fail "[$inst getName] has its M4 pins off the M4 tracks"
    }
  }
  set west [[lindex $banks 0] getBBox]
  set east [[lindex $banks 1] getBBox]
  if {[$west xMin] - [$core xMin] > $tolerance || [$core xMax] - [$east xMax] > $tolerance} {
    fail "the b/1/d banks do not stand at the west and east ends"
  }
  if {[$west dy] < 0.97 * [$core dy]} {
    fail "the b/1/d banks do not span the core's depth"
  }
  set left [[lindex $xstores 0] getBBox]
  set right [[lindex $xstores 1] getBBox]
  if {[$right xMin] - [$left xMax] > $tolerance} {
    fail "the x-store banks do not stand back to back"
  }
  if {abs(([$left xMax] + [$right xMin]) / 2 - ([$core xMin] + [$core xMax]) / 2) > $dbu} {
    fail "the x-store banks are not at the middle of the south edge"
  }
}

# Keep-outs: a halo free of cells round every macro and a channel on its pin edge
puts "check: keep-outs"
set halo [expr {int($macro_halo * $dbu) - 1}]
foreach inst $macros {
  set box [$inst getBBox]
  set crowding 0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
    set other [$cell getBBox]
    if {[$other xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$other xMax] &&
        [$other yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$other yMax]} {
      incr crowding
    }
  }
  if {$crowding > 0} {
    fail "$crowding cells lie within the $macro_halo um halo of [$inst getName]"
  }
  set pin_edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set channel 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage isSoft] && [$area dx] >= int($macro_channel * $dbu) - 1 &&
        ([$area xMin] == $pin_edge || [$area xMax] == $pin_edge)} {
      set channel 1
    }
  }
  if {!$channel} {
    fail "[$inst getName] has no $macro_channel um channel on its pin edge"
  }
}

# Pins: all on the north edge on M5 in the crossbar's bit order, supplies on M6
puts "check: pins"
set order {scan_ nz_ rs_ gq_ gs_ clk gs_ gr_ lv_ cfg_ st_}
set spots {}
set astray {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$net getSigType] in {POWER GROUND}} {
        if {$layer ne $supply_pin_layer} {
          fail "supply pin [$bterm getName] is on $layer"
        }
        continue
      }
      if {$layer ne $pin_layer || [$box yMax] != [$die yMax]} {
        lappend astray [$bterm getName]
      }
      lappend spots [list [$box xMin] [$bterm getName] [$bterm getIoType]]
    }
  }
}
if {[llength $astray] > 0} {
  fail "[llength $astray] pins are not on the north edge on $pin_layer, such as [join [lrange $astray 0 4] {, }]"
}
set groups {}
foreach spot [lsort -integer -index 0 $spots] {
  lassign $spot x name direction
  set group [lindex [regexp -inline {^(scan_|nz_|rs_|gq_|gs_|gr_|lv_|cfg_|st_|clk$|rst_n$)} $name] 1]
  if {$group eq "rst_n"} {
    set group clk
  }
  if {$group ne [lindex $groups end]} {
    lappend groups $group
  }
  if {$group eq "clk"} {
    set clock_x $x
  }
}
if {$groups ne $order} {
  fail "pins run [join $groups { }], not [join $order { }]"
}
set middle [expr {([[[lindex $banks 0] getBBox] xMax] + [[[lindex $banks 1] getBBox] xMin]) / 2}]
if {abs($clock_x - $middle) > 2 * $dbu} {
  fail [format "clk stands %.2f um from the middle of the pin span" [um [expr {$clock_x - $middle}]]]
}

# Scan chains: from each scan_in through the flops to its scan_out
# Buffers and inverters that repair puts on the way are passed through.
puts "check: scan chains"
set repeaters {^(BUF|HB|INV|CKINV)}
proc next_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp $::repeaters $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[next_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}
proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp $::repeaters $master]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} {
          return 1
        }
      }
    }
  }
  return 0
}
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    fail "flop [$inst getName] has no scan input"
  }
}
set lengths {}
array set seen {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    fail "scan_in\[$chain\] is missing"
    continue
  }
  set net [$port getNet]
  set length 0
  while {1} {
    set next [next_loads $net]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      fail "chain $chain forks after $length flops"
      break
    }
    set flop [lindex $next 0]
    if {[info exists seen([$flop getName])]} {
      fail "chain $chain meets [$flop getName] a second time"
      break
    }
    set seen([$flop getName]) $chain
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {![reaches_port $net "scan_out\[$chain\]"]} {
    fail "chain $chain does not end at scan_out\[$chain\]"
  }
  lappend lengths $length
}
puts "chains [join $lengths { }] of $flops scan flops"
if {[array size seen] != $flops} {
  fail "[expr {$flops - [array size seen]}] scan flops are on no chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chains differ in length by more than one flop"
}

# Scan enable: a buffer tree to every scan flop and clock gate
proc enable_tree {net} {
  set pins 0
  set widest 0
  set widest_below 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr widest
    set inst [$iterm getInst]
    if {[regexp $::repeaters [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [enable_tree [$output getNet]] below wide
          incr pins $below
          set widest_below [expr {max($widest_below, $wide)}]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      incr pins
    }
  }
  return [list $pins [expr {max($widest, $widest_below)}]]
}
lassign [enable_tree [[$block findBTerm scan_en] getNet]] enabled widest
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
  }
}
puts "scan_en reaches $enabled enable pins, at most $widest on one net"
if {$enabled != $flops + $gates} {
  fail "scan_en reaches $enabled of the [expr {$flops + $gates}] scan flops and clock gates"
}
if {$widest > $scan_enable_fanout} {
  fail "scan_en has a net of $widest loads, over $scan_enable_fanout, so it has no buffer tree"
}

if {$failures > 0} {
  error "check_floorplan: $failures failures"
}
puts "check_floorplan: passed"
