# Tile scan flops

source [file join [file dirname [info script]] settings.tcl]
source $::env(FLOW_DIR)/common/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Tell the chain-end registers by name
proc chain_end {name} {
  foreach pattern $::chain_end_registers {
    if {[string match $pattern [string map [list "\\" ""] $name]]} {
      return 1
    }
  }
  return 0
}

# Rebuild each of the top's flops as its scan twin, keeping name and nets
# The twin has SI and SE as well, so the master cannot be swapped in place.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} continue
  set name [$inst getName]
  if {[chain_end $name]} {
    incr kept
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops, $kept chain-end registers kept as they are"

# Stop unless every lane chain has its two end registers for each of its four chains
if {$kept != 2 * 4 * $lane_count} {
  error "scan swap: [expr {2 * 4 * $lane_count}] chain-end registers expected, $kept found"
}

# Stop on any other sequential cell
set left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(DFF|DHL|DLL|SDF)} [$master getName]]} continue
  if {[string match SDFH* [$master getName]]} continue
  if {[chain_end [$inst getName]]} continue
  puts "scan swap: no twin for [$inst getName] ([$master getName])"
  incr left
}
if {$left > 0} {
  error "scan swap: $left sequential cells have no scan twin"
}

source $::env(FLOW_DIR)/common/save.tcl
