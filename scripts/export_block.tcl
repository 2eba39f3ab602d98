# Block netlist and parasitics

source $::env(FLOW_DIR)/common/libraries.tcl
read_db $::env(STAGE_IN)
puts "export: [[ord::get_db_block] getName] from $::env(STAGE_IN)"

# Estimate parasitics from the placement, one file a corner
if {[info exists ::env(EXPORT_SPEF)] && $::env(EXPORT_SPEF) ne ""} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(EXPORT_SPEF)
  puts "export: placement parasitics $::env(EXPORT_SPEF)"
}

# Write the netlist last, without the physical-only cells, so that it stands for a complete export
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(EXPORT_NETLIST)
puts "export: netlist $::env(EXPORT_NETLIST)"
