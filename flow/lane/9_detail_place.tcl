# Lane detailed placement

source [file join [file dirname [info script]] settings.tcl]
source $::env(FLOW_DIR)/common/open.tcl

# Buffer the ports and repair slew, load and fanout, the scan enable's tree among them
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
repair_design
repair_timing -setup

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 1

# Report the worst setup and hold slack at each interface's ports, for the port budget
foreach prefix {rst_n nz_ rs_ gq_ gs_ gr_ lv_ cfg_ st_ scan_} {
  foreach direction {input output} {
    set ports [get_ports -quiet -filter "direction == $direction" $prefix*]
    if {[llength $ports] == 0} continue
    set slacks {}
    foreach delay {max min} {
      set paths [find_timing_paths [expr {$direction eq "input" ? "-from" : "-to"}] $ports -path_delay $delay]
      lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "-"}]
    }
    puts [format "ports %-7s %-6s %3d  setup %7s  hold %7s" $prefix $direction [llength $ports] {*}$slacks]
  }
}
run_hook report

source $::env(FLOW_DIR)/common/save.tcl
