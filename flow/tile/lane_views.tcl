# Lane views from a placed lane

read_db $::env(STAGE_IN)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
set_thread_count $::env(NUM_THREADS)

# Time the lane on its placed wires
# scan_en is left free, as in the flow, so that the scan ports keep their arcs. Behind a clock
# tree the clock is propagated, so that the view carries the lane's insertion delay and the
# small load of the tree's root in place of every clock pin.
set clock_loads [llength [[[ord::get_db_block] findNet clk] getITerms]]
set ::clock_tree_built [expr {$clock_loads <= 16}]
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
puts "lane views: clk drives $clock_loads pins, clock [expr {$::clock_tree_built ? {propagated} : {ideal}}]"

# Write this corner's timing view, and the abstract once
set top [[ord::get_db_block] getName]
write_timing_model -library_name ${top}_$::env(VIEW_CORNER) -cell_name $top \
  $::env(VIEW_DIR)/${top}_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$top.lef
}
puts "lane views: $::env(VIEW_CORNER) corner written to $::env(VIEW_DIR)"
