# Error interrupt ECO on the routed tile

set clock_tree_built 1
source $::env(FLOW_DIR)/tile/settings.tcl
source $::env(FLOW_DIR)/common/open.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set db [ord::get_db]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Time the start layout on its own extraction
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
puts "eco: start layout"
report_worst_slack -max
report_worst_slack -min

# Note every net's pins and their places, to find the nets that the ECO touches
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set places {}
    foreach iterm [$net getITerms] {
      lappend places [[$iterm getInst] getName]/[[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]
    }
    foreach bterm [$net getBTerms] {
      lappend places [$bterm getName]
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}
set before [net_pins $block]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
}

# Patch commands
set eco_cells {}
set eco_registers {}
proc eco_net {name} {
  odb::dbNet_create $::block $name
}
proc eco_cell {name master} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name ($master)"
  }
  $inst setLocation {*}$::eco_anchor
  $inst setPlacementStatus PLACED
  lappend ::eco_cells $name
}
proc eco_register {name master synthesized} {
  eco_cell $name $master
  lappend ::eco_registers $name
  puts "eco: register $name as $master, synthesized as $synthesized"
}
proc eco_connect {inst pin kind net} {
  set iterm [[$::block findInst $inst] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  set target [$::block findNet $net]
  if {$target eq "NULL"} {
    error "eco: no net $net for $inst/$pin"
  }
  $iterm connect $target
}
proc eco_remove {name} {
  set inst [$::block findInst $name]
  puts "eco: remove $name ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
}

# Apply the patch, with the router following each change
global_route -start_incremental
source $::env(ECO_PATCH)
puts "eco: [llength $eco_cells] cells added"

# Place each new cell at the centre of what it connects to
proc centre {inst places} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
    foreach other [$net getITerms] {
      set name [[$other getInst] getName]
      if {$name eq [$inst getName]} continue
      if {[dict exists $places $name]} {
        lassign [dict get $places $name] x y
      } else {
        lassign [[$other getInst] getLocation] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return $::eco_anchor
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set places [dict create]
foreach name $eco_cells {
  dict set places $name $eco_anchor
}
for {set round 0} {$round < 12} {incr round} {
  foreach name $eco_cells {
    dict set places $name [centre [$block findInst $name] $places]
  }
}

# Hang each new register on the clk_axi leaf, scan enable and chain of the nearest scan flop
proc nearest_flop {x y} {
  set best ""
  set best_distance 1e18
  foreach inst [$::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $::eco_cells [$inst getName]] >= 0} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || ![string match *clk_axi* [$clock getName]]} continue
    lassign [$inst getLocation] flop_x flop_y
    set distance [expr {hypot($flop_x - $x, $flop_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Follow a chain from a net through buffers and inverters to the next scan input
proc next_scan_input {start} {
  set nets [list $start]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set master [[$load getInst] getMaster]
      if {[[$load getMTerm] getName] eq "SI"} {
        return $load
      }
      if {[regexp {^(BUF|HB|INV)} [$master getName]]} {
        foreach output [[$load getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

foreach name $eco_registers {
  set inst [$block findInst $name]
  lassign [dict get $places $name] x y
  set neighbour [nearest_flop $x $y]
  [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  set next [next_scan_input [[$neighbour findITerm QN] getNet]]
  if {$next eq ""} {
    error "eco: [$neighbour getName] ends its chain"
  }
  set chain_net [$next getNet]
  $next disconnect
  [$inst findITerm SI] connect $chain_net
  $next connect [[$inst findITerm QN] getNet]
  puts "eco: $name clocked by [[[$inst findITerm CLK] getNet] getName], in the chain after [$neighbour getName] and before [[$next getInst] getName]"
}

# Report each chain of the top as the stitch step does, from its scan input to its scan output
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set flops {}
  set scan_input [next_scan_input [$bterm getNet]]
  while {$scan_input ne ""} {
    set inst [$scan_input getInst]
    if {![string match SDFH* [[$inst getMaster] getName]]} break
    lappend flops $inst
    set scan_input [next_scan_input [[$inst findITerm QN] getNet]]
  }
  if {[llength $flops] == 0} continue
  set clock_net [[[lindex $flops 0] findITerm CLK] getNet]
  set clock [expr {[string match *clk_axi* [$clock_net getName]] ? "clk_axi" : "clk"}]
  puts [format "scan stitch: chain %d on %s, %d flops, %s to %s" $chain $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

# Clear the fill around each new cell
set window_x [expr {4 * [$block getDbUnitsPerMicron]}]
set window_y [expr {[$block getDbUnitsPerMicron] * 27 / 50}]
set cleared 0
foreach name $eco_cells {
  lassign [dict get $places $name] x y
  foreach inst [$block getInsts] {
    if {![string match FILLER_* [$inst getName]]} continue
    set box [$inst getBBox]
    if {[$box xMax] < $x - $window_x || [$box xMin] > $x + $window_x} continue
    if {[$box yMax] < $y - $window_y || [$box yMin] > $y + $window_y} continue
    odb::dbInst_destroy $inst
    incr cleared
  }
}
puts "eco: $cleared fill cells cleared"

# Legalize the new cells with every other cell locked
foreach name $eco_cells {
  set inst [$block findInst $name]
  $inst setLocation {*}[dict get $places $name]
  $inst setPlacementStatus PLACED
}
proc lock_start_cells {status} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name] && [dict get $::start_cells $name] eq "PLACED"} {
      $inst setPlacementStatus $status
    }
  }
}
lock_start_cells LOCKED
detailed_placement
lock_start_cells PLACED
foreach name $eco_cells {
  set inst [$block findInst $name]
  puts "eco: placed $name [[$inst getMaster] getName] at [$inst getLocation]"
}

# Repair hold on the new paths
# The start cells and every net that no new cell touches are kept from the repair, which would
# otherwise take the wires off each net that it tries.
set open_nets [dict create]
foreach name $eco_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set open_nets [[$iterm getNet] getName] 1
    }
  }
}
set kept {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_cells [$inst getName]] < 0 && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $open_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend kept $net
  }
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_cells
foreach object $kept {
  $object setDoNotTouch 0
}
lock_start_cells LOCKED
detailed_placement
lock_start_cells PLACED
check_placement -verbose

# Take the wires off every net whose pins changed or moved, and route those nets again
set after [net_pins $block]
set rerouted 0
dict for {name places} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $places} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "eco: route $name"
  incr rerouted
}
puts "eco: $rerouted nets to route"
global_route -end_incremental
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
run_hook finish_route

# Fill the rows again
filler_placement $filler_masters
global_connect
check_placement -verbose

# Save before extraction, which drops the router's patches
source $::env(FLOW_DIR)/common/save.tcl

# Report timing on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach name [lsearch -all -inline $eco_cells eco*_*] {
  report_checks -through [get_pins -of_objects [get_cells $name]] -path_delay min_max -format end
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
source $::env(FLOW_DIR)/tile/clock_check.tcl
