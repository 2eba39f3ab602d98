# Tile functional mode

# Core clock
create_clock -name clk -period 1176 -waveform {0 588} [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AXI4-Lite clock
# clk_axi is clk divided by 2 outside the tile. It is created on its own port
# with its rising edge at 0, so every transfer with clk is timed as a
# single-cycle path of clk.
create_clock -name clk_axi -period 2352 -waveform {0 1176} [get_ports clk_axi]
set_clock_uncertainty -setup 35 [get_clocks clk_axi]
set_clock_uncertainty -hold 8 [get_clocks clk_axi]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan shift off
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the top's registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival clk_axi]

# Nonzero streams
set_input_delay {*}$core -max 590 [get_ports {nz_valid[*] nz_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {nz_valid[*] nz_data[*]}]
set_output_delay {*}$core -max 590 [get_ports {nz_ready[*]}]
set_output_delay {*}$core -min 0 [get_ports {nz_ready[*]}]

# Result stream
set_input_delay {*}$core -max 530 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max 530 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data[*]}]

# AXI4-Lite port and its reset
set axi_inputs [get_ports {axi_rst_n axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$axi -max 940 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 940 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Core reset and interrupt
set_input_delay {*}$core -max 590 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_output_delay {*}$axi -max 590 [get_ports irq]
set_output_delay {*}$axi -min 0 [get_ports irq]

# Scan ports
# Chains 0 to 34 run on clk and chain 35 on clk_axi.
set core_scan_in [get_ports scan_en]
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_in {*}[get_ports "scan_in\[$chain\]"]
  lappend core_scan_out {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 590 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 590 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$axi -max 590 [get_ports {scan_in[35]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$axi -max 590 [get_ports {scan_out[35]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[35]}]
