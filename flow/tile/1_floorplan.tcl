# Tile floorplan

source [file join [file dirname [info script]] settings.tcl]
source $::env(FLOW_DIR)/common/hooks.tcl
source $::env(FLOW_DIR)/common/libraries.tcl
set_thread_count $::env(NUM_THREADS)

read_verilog $::env(NETLIST)
link_design $::env(TOP)
source $::env(FLOW_DIR)/common/constraints.tcl

# Measure the lane outline
set db [ord::get_db]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set lane [$db findMaster $lane_master]
set lane_width [expr {[$lane getWidth] / double($dbu)}]
set lane_height [expr {[$lane getHeight] / double($dbu)}]

# Size the die around two rows of four lanes and the spine
set column_pitch [expr {ceil(($lane_width + $channel_width) / $column_step) * $column_step}]
set last_column [expr {ceil($lane_width / $column_step) * $column_step}]
set die_width [expr {3 * $column_pitch + $last_column}]
set die_height [expr {2 * $lane_height + $spine_height}]
puts [format "floorplan: lane %.3f x %.3f um, column pitch %.3f um, channel %.3f um" \
  $lane_width $lane_height $column_pitch [expr {$column_pitch - $lane_width}]]

# Make the whole die the core, so that the lanes lie inside it
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]

# Keep rows in the spine alone
# The rows stop at least row_halo short of each lane edge, on the 0.27 um
# row grid from the die origin that the M2 tracks follow.
set block [ord::get_db_block]
foreach lib [$db getLibs] {
  set row_site [$lib findSite $site]
  if {$row_site ne "NULL"} break
}
set row_height [expr {[$row_site getHeight] / double($dbu)}]
set spine_bottom [expr {ceil(($lane_height + $row_halo) / $row_height - 1e-6) * $row_height}]
set spine_top [expr {floor(($die_height - $lane_height - $row_halo) / $row_height + 1e-6) * $row_height}]
foreach row [$block getRows] {
  set y [expr {[[$row getBBox] yMin] / double($dbu)}]
  if {$y < $spine_bottom - 1e-6 || $y + $row_height > $spine_top + 1e-6} {
    odb::dbRow_destroy $row
  }
}
puts [format "floorplan: die %.3f x %.3f um, %d spine rows from y %.3f to %.3f um" \
  $die_width $die_height [llength [$block getRows]] $spine_bottom $spine_top]

# Make the routing tracks
# M2 follows the rows, with its outer tracks 45 nm from each row edge.
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
set_routing_layers -signal $min_routing_layer-$max_routing_layer

report_design_area
source $::env(FLOW_DIR)/common/save.tcl
