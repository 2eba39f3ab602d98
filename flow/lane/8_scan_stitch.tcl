# Lane scan stitching

source [file join [file dirname [info script]] settings.tcl]
source $::env(FLOW_DIR)/common/open.tcl

set block [ord::get_db_block]

# Collect the scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set count [llength $flops]
puts "scan stitch: $count flops into $scan_chains chains"

# Cut the lane into one stripe a chain, west to east, each within one flop of the others
set flops [lsort -integer -index 1 $flops]
proc chain_start {chain count chains} {
  return [expr {$chain * ($count / $chains) + min($chain, $count % $chains)}]
}

# Order one stripe as a U: down its west half and up its east half, row band by row band
# Both ends of a chain then lie near the north edge, where the scan ports are.
set band [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
proc band_order {members band descending} {
  set keyed {}
  foreach member $members {
    set row [expr {[lindex $member 2] / $band}]
    set x [lindex $member 1]
    set x [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $x $member]
  }
  set keyed [lsort -integer -index 1 $keyed]
  if {$descending} {
    set keyed [lsort -integer -decreasing -index 0 $keyed]
  } else {
    set keyed [lsort -integer -index 0 $keyed]
  }
  return [lmap entry $keyed {lindex $entry 2}]
}

# Join each chain from its scan_in port through the flops to its scan_out port
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set stripe [lrange $flops [chain_start $chain $count $scan_chains] \
    [expr {[chain_start [expr {$chain + 1}] $count $scan_chains] - 1}]]
  set half [expr {[llength $stripe] / 2}]
  set order [concat \
    [band_order [lrange $stripe 0 [expr {$half - 1}]] $band 1] \
    [band_order [lrange $stripe $half end] $band 0]]

  set previous [[$block findBTerm scan_in\[$chain\]] getNet]
  foreach member $order {
    set inst [lindex $member 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]"]
      $output connect $previous
    }
  }

  # Move the scan_out port from its tie-off onto the last flop
  set port [$block findBTerm scan_out\[$chain\]]
  $port disconnect
  $port connect $previous
  puts [format "chain %d: %d flops, %s to %s" $chain [llength $order] \
    [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}

# Drop the buffers and tie cells that drove the scan outputs low, and their empty nets
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIELO|TIEHI|BUF)} [[$inst getMaster] getName]]} continue
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      puts "scan stitch: removed [$inst getName] ([[$inst getMaster] getName])"
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

source $::env(FLOW_DIR)/common/save.tcl
