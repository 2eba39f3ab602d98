# Tile: which paths hold repair pads, by the kind of their start and end

# Opens a stage, times it on extracted wires if it is routed or on estimates if it is placed, and
# classes every path whose hold slack at either corner lies under HOLD_BELOW_PS by where it starts
# and ends: a lane pin, a top register, a clock gate or a port.
set clock_tree_built 1
source [file join $::env(FLOW_DIR) tile settings.tcl]
source $::env(FLOW_DIR)/common/open.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(HOLD_ROUTED)] && $::env(HOLD_ROUTED)} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
  global_route
  estimate_parasitics -global_routing
}
set below [expr {$::env(HOLD_BELOW_PS) / 1.0}]

proc kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  if {$ref eq $::lane_master} {
    return lane
  }
  if {[string match ICG* $ref]} {
    return gate
  }
  return register
}
set table [dict create]
set worst [dict create]
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max [expr {$below}]] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set slack [get_property $path slack]
    set key "[kind $start] -> [kind $end], $corner"
    dict incr table $key
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack [get_full_name $start] [get_full_name $end]]
    }
  }
}
puts [format "hold classes: paths under %.1f ps of hold slack" $below]
dict for {key count} $table {
  lassign [dict get $worst $key] slack start end
  puts [format "hold classes: %-36s %6d  worst %7.1f ps  %s -> %s" $key $count $slack $start $end]
}
