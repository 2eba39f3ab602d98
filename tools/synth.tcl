# Synthesis

set results $::env(SYNTH_RESULTS)
set reports $::env(SYNTH_REPORTS)
file mkdir $results $reports
set_thread_count $::env(NUM_THREADS)

# Read the slow corner, cells first and the macros last
foreach lib $::env(SYNTH_LIBS) { read_liberty $lib }
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }

# Bar flops without a scan twin, latches and the smallest sizes
set_dont_use $::env(SYNTH_DONT_USE)

# Keep registers by name so that equivalence and sign-off pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Build
synthesize -effort $::env(SYNTH_EFFORT) -stages $results/stages
write_netlist $results/$::env(TOP).v

# Report
report_results > $reports/results.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_cell_usage -flat > $reports/cells.txt
report_checks -path_count 10 > $reports/paths.txt
report_self_check > $reports/self_check.txt
