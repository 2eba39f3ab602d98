# Lane scan flops

source [file join [file dirname [info script]] settings.tcl]
source $::env(FLOW_DIR)/common/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each flop with its scan twin under the same name
# The twins have two more pins, which the database can't swap in place, so each flop is made anew.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"

# Stop on any flop without a twin
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF|^DHL|^DLL} [[$inst getMaster] getName]]} {
    puts "no scan twin: [$inst getName] ([[$inst getMaster] getName])"
    incr plain
  }
}
if {$plain > 0} {
  error "scan swap: $plain flops have no scan twin"
}

source $::env(FLOW_DIR)/common/save.tcl
