# Lane placement

source [file join [file dirname [info script]] settings.tcl]
source $::env(FLOW_DIR)/common/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the lanes by master, keyed by their index in g_lane
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    if {![regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      error "lanes: no lane index in [$inst getName]"
    }
    dict set lanes $index [$inst getName]
  }
}
if {[dict size $lanes] != $lane_count} {
  error "lanes: found [dict size $lanes] instances of $lane_master, expected $lane_count"
}

# Place two rows of four, west to east
# Lanes 0 to 3 form the lower row in R0 and lanes 4 to 7 the upper row in
# MX, so that every spine edge faces the spine and the east-west bit order
# is the same in both rows.
set lane [[ord::get_db] findMaster $lane_master]
set lane_width [expr {[$lane getWidth] / double($dbu)}]
set lane_height [expr {[$lane getHeight] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set column_pitch [expr {ceil(($lane_width + $channel_width) / $column_step) * $column_step}]
foreach index [lsort -integer [dict keys $lanes]] {
  set x [expr {($index % 4) * $column_pitch}]
  if {$index < 4} {
    set y 0.0
    set orientation R0
  } else {
    set y [expr {$die_height - $lane_height}]
    set orientation MX
  }
  place_macro -macro_name [dict get $lanes $index] -orientation $orientation -location [list $x $y]
  puts [format "lanes: lane %d at (%.3f, %.3f) %s" $index $x $y $orientation]
}

# Block everything outside the spine rows
# The global placer spreads over the core and would put cells into the
# channels, which have no rows.
set rows [$block getRows]
set spine_bottom [expr {[tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]] / double($dbu)}]
set spine_top [expr {[tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] yMax}]] / double($dbu)}]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
create_blockage -region [list 0 0 $die_width $spine_bottom]
create_blockage -region [list 0 $spine_top $die_width $die_height]

source $::env(FLOW_DIR)/common/save.tcl
