# Lane constraints, scan shift mode

# Shift clock on the core clock port
create_clock -name clk -period 10000 [get_ports clk]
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
# Shift mode holds scan_en high, which selects every flop's scan input and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# Delays count from the mean clock arrival at the lane's registers. Only the scan ports carry data
# while shifting; the other ports keep the same bound, so that no path is left untimed. scan_en
# crosses the spine unregistered to every lane and is given 5.715 ns, and the outputs with a
# negative minimum keep the functional one.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Inputs
set shift_inputs [get_ports {rst_n nz_valid nz_data* rs_ready gq_credit gs_valid* gs_addr* gr_valid gr_tag* gr_data*
  lv_release lv_finish cfg_start cfg_mode scan_in*}]
set_input_delay {*}$outside -max 4000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_input_delay {*}$outside -max 5715 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Outputs
set shift_outputs [get_ports {nz_ready gq_valid gq_lane* gq_bank gq_addr* gq_tag* gs_data* gs_write_wait* lv_done lv_last}]
set_output_delay {*}$outside -max 4000 $shift_outputs
set_output_delay {*}$outside -min 0 $shift_outputs
set_output_delay {*}$outside -max 4000 [get_ports {rs_valid rs_data*}]
set_output_delay {*}$outside -min -25 [get_ports {rs_valid rs_data*}]
set_output_delay {*}$outside -max 4000 [get_ports st_error*]
set_output_delay {*}$outside -min -15 [get_ports st_error*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min -55 [get_ports scan_out*]
