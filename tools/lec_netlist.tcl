# Netlist for the equivalence check

source $::env(FLOW_DIR)/common/libraries.tcl
read_db $::env(STAGE_IN)

# Take the scan outputs off, as the reference has them removed
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(LEC_NETLIST)
