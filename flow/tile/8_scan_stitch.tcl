# Tile scan stitching

source [file join [file dirname [info script]] settings.tcl]
source $::env(FLOW_DIR)/common/open.tcl

set block [ord::get_db_block]

# Find the clock port behind a clock pin, through buffers and clock gates
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Sort the scan flops by clock, with their placed centres
set domains {clk {} clk_axi {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port_of [$inst findITerm CLK]]
  if {![dict exists $domains $clock]} {
    error "scan stitch: [$inst getName] is clocked from '$clock'"
  }
  set box [$inst getBBox]
  dict lappend domains $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order one band as a U: east along its lower half, back west along its upper half
# Both ends of every chain then lie at the west end, beside the scan ports.
proc u_order {members} {
  set members [lsort -integer -index 2 $members]
  set half [expr {[llength $members] / 2}]
  return [concat \
    [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $members $half end]]]
}

# Join each chain from its scan_in port through its band to its scan_out port
# The flops of a clock are cut into one horizontal band a chain, south to
# north, each within one flop of the others.
foreach {clock chains} [list clk $core_chains clk_axi $axi_chains] {
  set flops [lsort -integer -index 2 [dict get $domains $clock]]
  set short [expr {[llength $flops] / [llength $chains]}]
  set long_chains [expr {[llength $flops] % [llength $chains]}]
  foreach chain $chains {
    set per_chain [expr {$short + ([lsearch $chains $chain] < $long_chains)}]
    set band [lrange $flops 0 [expr {$per_chain - 1}]]
    set flops [lrange $flops $per_chain end]
    set previous [[$block findBTerm scan_in\[$chain\]] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$chain"]
      [$block findBTerm scan_in\[$chain\]] connect $previous
    }
    set order [u_order $band]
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
    set port [$block findBTerm scan_out\[$chain\]]
    $port disconnect
    $port connect $previous
    puts [format "scan stitch: chain %d on %s, %d flops, %s to %s" $chain $clock [llength $order] \
      [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
  }
}

# Drop the tie cells and buffers left driving nothing, and empty nets
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIELO|TIEHI|BUF)} [[$inst getMaster] getName]]} continue
    set net "NULL"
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
