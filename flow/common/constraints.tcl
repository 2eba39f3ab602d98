# Constraints and parasitics

read_sdc $::env(SDC_FILE)

# Leave scan_en free in the flow, so that shift paths get hold repair and the enable gets its
# buffer tree; sign-off holds it by case analysis in each mode. It changes only between shift and
# capture, so it is given the eight cycles that one 10 ns shift cycle spans, counted in cycles of
# the launching clock so that registers on a slower clock keep their hold check at the launch edge.
unset_case_analysis [get_ports scan_en]
set_multicycle_path -setup -start 8 -from [get_ports scan_en]
set_multicycle_path -hold -start 7 -from [get_ports scan_en]

# Keep the cells that crowd routing, and the scan and clock-gate cells, out of repair
set_dont_use $::env(DONT_USE)

source $::env(PLATFORM_DIR)/setRC.tcl
