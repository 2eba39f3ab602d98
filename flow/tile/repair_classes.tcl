# Tile: which nets the design-rule repair at global route buffers, and why

# Reads a clock-tree stage, routes it globally as 11_global_route does, and classes every signal
# net before the repair: into a lane pin, routed over a lane, on a port, long, or other, with its
# worst slew at the slow corner against the Liberty limit and against the edge that the repair's
# noise margin asks. It then runs the same repair_design and counts, class by class, the nets whose
# loads it changed and the buffers it added. REPAIR_HOOK names a hook to run ahead of the repair.

set clock_tree_built 1
source [file join $::env(FLOW_DIR) tile settings.tcl]
source $::env(FLOW_DIR)/common/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route
estimate_parasitics -global_routing

# Lane outlines, less the 2 um along each lane's spine edge where its pins are met
set lane_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} continue
  set box [$inst getBBox]
  lappend lane_boxes [list [$box xMin] [expr {[$box yMin] + 2 * $dbu}] [$box xMax] [expr {[$box yMax] - 2 * $dbu}]]
}
proc over_lane {net} {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    foreach lane $::lane_boxes {
      lassign $lane x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        return 1
      }
    }
  }
  return 0
}

# Class every signal net, and note its loads
set noise_edge [expr {[info exists ::env(NOISE_EDGE_PS)] ? $::env(NOISE_EDGE_PS) : 71.263}]
set classes [dict create]
set before [dict create]
set over_limit 0
set over_edge 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] + [llength [$net getBTerms]] < 2} continue
  set into_lane 0
  set xs {}
  set ys {}
  foreach iterm $iterms {
    if {[[[$iterm getInst] getMaster] getName] eq $lane_master} {
      set into_lane 1
    }
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set length [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) +
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
  if {$into_lane} {
    set class "into a lane"
  } elseif {[over_lane $net]} {
    set class "over a lane"
  } elseif {[llength [$net getBTerms]]} {
    set class "port"
  } elseif {$length > 100} {
    set class "spine, over 100 um"
  } else {
    set class "spine, 100 um or less"
  }
  # Worst slew at the net's pins, slow corner, against the Liberty limit and the noise edge
  set worst 0.0
  set limit 1e30
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
    set slew [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {[string is double -strict $slew] && $slew > $worst} {set worst $slew}
    if {[string is double -strict $fall] && $fall > $worst} {set worst $fall}
  }
  set breaks_limit [expr {$worst > 320.0}]
  set breaks_edge [expr {$worst > $noise_edge}]
  incr over_limit $breaks_limit
  incr over_edge $breaks_edge
  dict set classes [$net getName] [list $class $length $worst $breaks_edge]
  dict set before [$net getName] [lsort [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}
puts [format "repair classes: %d signal nets, %d over the 320 ps Liberty limit, %d over the %.1f ps edge" \
  [dict size $classes] $over_limit $over_edge $noise_edge]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Repair as 11_global_route does
set cells_before [llength [$block getInsts]]
global_route -start_incremental
if {[info exists ::env(REPAIR_HOOK)] && $::env(REPAIR_HOOK) ne ""} {
  run_hook $::env(REPAIR_HOOK)
}
repair_design
set added [expr {[llength [$block getInsts]] - $cells_before}]

# Count the nets whose loads changed, and the buffers behind each
set table [dict create]
foreach name [dict keys $classes] {
  lassign [dict get $classes $name] class length worst breaks_edge
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set loads [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
  set changed [expr {$loads ne [dict get $before $name]}]
  set key $class
  foreach {field value} [list nets 1 repaired $changed edge $breaks_edge repaired_edge [expr {$changed && $breaks_edge}] \
      length $length] {
    dict set table $key $field [expr {([dict exists $table $key $field] ? [dict get $table $key $field] : 0) + $value}]
  }
}
puts "repair classes: $added cells added by the repair"
puts [format "%-24s %8s %8s %12s %12s %10s" class nets repaired "over edge" "rep.+edge" "mean um"]
foreach key [lsort [dict keys $table]] {
  puts [format "%-24s %8d %8d %12d %12d %10.1f" $key [dict get $table $key nets] [dict get $table $key repaired] \
    [dict get $table $key edge] [dict get $table $key repaired_edge] \
    [expr {[dict get $table $key length] / [dict get $table $key nets]}]]
}
