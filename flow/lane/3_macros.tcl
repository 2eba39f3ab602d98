# Lane macro placement

source [file join [file dirname [info script]] settings.tcl]
source $::env(FLOW_DIR)/common/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# Find the SRAMs by master, in name order
proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set banks [macros_of $block $bank_master]
set xstores [macros_of $block $xstore_master]
if {[llength $banks] != 2 || [llength $xstores] != 2} {
  error "macros: expected two $bank_master and two $xstore_master, found [llength $banks] and [llength $xstores]"
}

# Stand the b/1/d banks at the west and east ends, pins facing inward
set bank_width [expr {[[[ord::get_db] findMaster $bank_master] getWidth] / double($dbu)}]
place_macro -macro_name [lindex $banks 0] -orientation MY -location [list $core_left $core_bottom]
place_macro -macro_name [lindex $banks 1] -orientation R0 -location [list [expr {$core_right - $bank_width}] $core_bottom]

# Put the x-store banks back to back at the middle of the south edge, pins facing the logic
# Their shared edge goes on the 0.432 um step, where the site and M5 track grids meet.
set xstore_width [expr {[[[ord::get_db] findMaster $xstore_master] getWidth] / double($dbu)}]
set middle [expr {$core_left + round(($core_right - $core_left) / 2 / 0.432) * 0.432}]
place_macro -macro_name [lindex $xstores 0] -orientation R0 -location [list [expr {$middle - $xstore_width}] $core_bottom]
place_macro -macro_name [lindex $xstores 1] -orientation MY -location [list $middle $core_bottom]

# Keep a channel along each pin edge free in global placement, for the pins' wires and later
# their hold buffers; the blockage is soft, so legalization and repair may still use it.
set core_top [expr {[$core yMax] / double($dbu)}]
foreach name [concat $banks $xstores] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  set top [expr {min([$box yMax] / double($dbu) + $macro_halo, $core_top)}]
  if {[$inst getOrient] eq "MY"} {
    set channel [list $right $core_bottom [expr {$right + $macro_channel}] $top]
  } else {
    set channel [list [expr {$left - $macro_channel}] $core_bottom $left $top]
  }
  create_blockage -region $channel -soft
  puts [format "macro %s %s, channel from (%.3f %.3f) to (%.3f %.3f)" $name [$inst getOrient] {*}$channel]
}

source $::env(FLOW_DIR)/common/save.tcl
