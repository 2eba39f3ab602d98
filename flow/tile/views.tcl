# Tile timing views

set_thread_count $::env(NUM_THREADS)
set corner $::env(VIEW_CORNER)

# Load one corner only, so that the view keeps its own clock to output
# The cell libraries come first, so that their time unit holds, and the lane's view of the same
# corner last.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_IN)
set top [[ord::get_db_block] getName]

# Read sign-off's extraction of the routed tile
# Only drivers without a load may stay unannotated (unused AXI data bits and the carry outputs
# of some adders), since anything else means the SPEF is not this layout's.
read_spef $::env(VIEW_SPEF)
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "tile views: no annotation report: $annotation"
}
if {$partial} {
  error "tile views: $partial drivers are partly annotated"
}
set loaded {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    error "tile views: unannotated driver $name is neither a pin nor a port"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    lappend loaded $name
  }
}
if {[llength $loaded]} {
  error "tile views: [llength $loaded] loaded drivers lack parasitics, [lindex $loaded 0] first"
}
puts "tile views: $unannotated unannotated drivers, none with a load"

# Read the constraints without driving cells, which would count into every arc
# scan_en is left free, as in the lane's views, so that scan_en and the scan ports keep their
# arcs for the chip's shift mode. The chip holds scan_en by case analysis in the functional mode.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Write this corner's view
write_timing_model -library_name ${top}_$corner -cell_name $top $::env(VIEW_DIR)/${top}_$corner.lib
puts "tile views: $corner written to $::env(VIEW_DIR)"
