# Lane views from a placed lane

read_db $::env(STAGE_IN)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
set_thread_count $::env(NUM_THREADS)

# Time the lane on its placed wires
# scan_en is left free, as in the flow, so that the scan ports keep their arcs.
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write this corner's timing view, and the abstract once
set top [[ord::get_db_block] getName]
write_timing_model -library_name ${top}_$::env(VIEW_CORNER) -cell_name $top \
  $::env(VIEW_DIR)/${top}_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$top.lef
}
puts "lane views: $::env(VIEW_CORNER) corner written to $::env(VIEW_DIR)"
