# Lane pin placement

source [file join [file dirname [info script]] settings.tcl]
source $::env(FLOW_DIR)/common/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the ports into the crossbar's bit order
# West to east: scan, nz_, rs_, gq_, gs_ inputs, then clock and reset at the middle, then gs_
# outputs, gr_, lv_, cfg_ and st_. Within a prefix, inputs come before outputs and bits rise.
proc port_key {bterm} {
  set name [$bterm getName]
  set bit 0
  regexp {^(.*)\[(\d+)\]$} $name -> name bit
  set direction [expr {[$bterm getIoType] eq "INPUT" ? 0 : 1}]
  return [list $direction $name $bit [$bterm getName]]
}
# Sort by bit, then name, then direction; lsort is stable, so direction leads.
proc ports_in_order {block prefix {direction ""}} {
  set keys {}
  foreach bterm [$block getBTerms] {
    if {[string match $prefix* [$bterm getName]] && ($direction eq "" || [$bterm getIoType] eq $direction)} {
      lappend keys [port_key $bterm]
    }
  }
  set keys [lsort -integer -index 2 $keys]
  set keys [lsort -index 1 $keys]
  set keys [lsort -integer -index 0 $keys]
  return [lmap key $keys {lindex $key 3}]
}

set west [concat \
  [ports_in_order $block scan_] [ports_in_order $block nz_] [ports_in_order $block rs_] \
  [ports_in_order $block gq_] [ports_in_order $block gs_ INPUT]]
set middle {clk rst_n}
set east [concat \
  [ports_in_order $block gs_ OUTPUT] [ports_in_order $block gr_] [ports_in_order $block lv_] \
  [ports_in_order $block cfg_] [ports_in_order $block st_]]

# Stop on a port that no group takes
set placed [concat $west $middle $east]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    error "pins: port [$bterm getName] belongs to no group of the bit order"
  }
}

# Span the logic between the b/1/d banks, clear of their channels
set bank_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend bank_edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
set bank_edges [lsort -integer $bank_edges]
set span_left [expr {[lindex $bank_edges 1] / double($dbu) + $macro_channel}]
set span_right [expr {[lindex $bank_edges 2] / double($dbu) - $macro_channel}]

# List the free M5 tracks, away from the M5 straps
set layer [[ord::get_db_tech] findLayer $pin_layer]
set pitch [expr {[$layer getPitchX] / double($dbu)}]
set keepout [expr {[$layer getSpacing] / double($dbu) + [$layer getWidth] / 2.0 / $dbu}]
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] eq $layer} {
        lappend straps [expr {[$wire xMin] / double($dbu) - $keepout}] [expr {[$wire xMax] / double($dbu) + $keepout}]
      }
    }
  }
}
set tracks {}
set grid [$block findTrackGrid $layer]
foreach x [$grid getGridX] {
  set x [expr {$x / double($dbu)}]
  if {$x < $span_left || $x > $span_right} continue
  set free 1
  foreach {low high} $straps {
    if {$x > $low && $x < $high} {
      set free 0
      break
    }
  }
  if {$free} {
    lappend tracks $x
  }
}

# Spread each half evenly over its tracks, clock and reset at the middle
set centre [expr {[llength $tracks] / 2}]
set gap [expr {int(ceil($pin_gap / $pitch))}]
set west_tracks [lrange $tracks 0 [expr {$centre - $gap - 1}]]
set east_tracks [lrange $tracks [expr {$centre + $gap + 1}] end]
if {[llength $west] > [llength $west_tracks] || [llength $east] > [llength $east_tracks]} {
  error "pins: [llength $placed] ports need more than the [llength $tracks] free $pin_layer tracks"
}
proc spread {ports tracks} {
  set step [expr {double([llength $tracks]) / [llength $ports]}]
  set spots {}
  for {set i 0} {$i < [llength $ports]} {incr i} {
    lappend spots [lindex $ports $i] [lindex $tracks [expr {int(($i + 0.5) * $step)}]]
  }
  return $spots
}
set spots [concat [spread $west $west_tracks] \
  clk [lindex $tracks [expr {$centre - 1}]] rst_n [lindex $tracks [expr {$centre + 1}]] \
  [spread $east $east_tracks]]

# Place the pins on the north edge
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set width [expr {[$layer getWidth] / double($dbu)}]
foreach {name x} $spots {
  place_pin -pin_name $name -layer $pin_layer -location [list $x [expr {$die_top - $pin_length / 2}]] \
    -pin_size [list $width $pin_length]
}
puts [format "pins: %d on %s from x %.3f to %.3f, clk at %.3f" [llength $placed] $pin_layer \
  [lindex $spots 1] [lindex $spots end] [lindex $tracks [expr {$centre - 1}]]]

source $::env(FLOW_DIR)/common/save.tcl
