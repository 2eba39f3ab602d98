# Lane constraints, functional mode

# Core clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their arcs take 10% in place of 5%, and so do their
# setup checks.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay -cell_check [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# Mode
# Functional mode holds scan_en low, which also closes the test enable of every clock gate.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# Delays count from the mean clock arrival at the lane's registers. Each is the worst flat figure
# over the eight lanes with 20 ps to spare. A negative minimum is an outside register that
# captures after the lane's mean arrival, so the lane must hold its output that much longer.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Reset
set_input_delay {*}$outside -max 315 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Nonzero stream
set_input_delay {*}$outside -max 690 [get_ports {nz_valid nz_data*}]
set_input_delay {*}$outside -min 0 [get_ports {nz_valid nz_data*}]
set_output_delay {*}$outside -max 705 [get_ports nz_ready]
set_output_delay {*}$outside -min 0 [get_ports nz_ready]

# Result stream
set_input_delay {*}$outside -max 550 [get_ports rs_ready]
set_input_delay {*}$outside -min 0 [get_ports rs_ready]
set_output_delay {*}$outside -max 740 [get_ports {rs_valid rs_data*}]
set_output_delay {*}$outside -min -25 [get_ports {rs_valid rs_data*}]

# Gather requests
set_input_delay {*}$outside -max 680 [get_ports gq_credit]
set_input_delay {*}$outside -min 0 [get_ports gq_credit]
set_output_delay {*}$outside -max 765 [get_ports {gq_valid gq_lane* gq_bank gq_addr* gq_tag*}]
set_output_delay {*}$outside -min 0 [get_ports {gq_valid gq_lane* gq_bank gq_addr* gq_tag*}]

# Gather service of the x store
set_input_delay {*}$outside -max 745 [get_ports {gs_valid* gs_addr*}]
set_input_delay {*}$outside -min 0 [get_ports {gs_valid* gs_addr*}]
set_output_delay {*}$outside -max 745 [get_ports {gs_data* gs_write_wait*}]
set_output_delay {*}$outside -min 0 [get_ports {gs_data* gs_write_wait*}]

# Gather responses
set_input_delay {*}$outside -max 760 [get_ports {gr_valid gr_tag* gr_data*}]
set_input_delay {*}$outside -min 0 [get_ports {gr_valid gr_tag* gr_data*}]

# Level sync
set_input_delay {*}$outside -max 360 [get_ports {lv_release lv_finish}]
set_input_delay {*}$outside -min 0 [get_ports {lv_release lv_finish}]
set_output_delay {*}$outside -max 635 [get_ports {lv_done lv_last}]
set_output_delay {*}$outside -min 0 [get_ports {lv_done lv_last}]

# Configuration and status
set_input_delay {*}$outside -max 435 [get_ports {cfg_start cfg_mode}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_start cfg_mode}]
set_output_delay {*}$outside -max 645 [get_ports st_error*]
set_output_delay {*}$outside -min -15 [get_ports st_error*]

# Scan
set_input_delay {*}$outside -max 625 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 730 [get_ports scan_out*]
set_output_delay {*}$outside -min -55 [get_ports scan_out*]
