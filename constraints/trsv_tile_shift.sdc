# Tile scan shift mode

# Shift clocks
# Both clock ports carry the 10 ns shift clock with rising edges at 0.
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name clk_axi -period 10000 -waveform {0 5000} [get_ports clk_axi]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the top's registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival clk_axi]

# Ports on clk
# scan_en is left free, so that the enable tree and the capture paths are
# timed against the shift clock as well.
set core_inputs [get_ports {scan_en rst_n nz_valid[*] nz_data[*] res_ready}]
set core_outputs [get_ports {nz_ready[*] res_valid res_data[*]}]
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend core_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Ports on clk_axi
set axi_inputs [get_ports {axi_rst_n axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready scan_in[35]}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] irq scan_out[35]}]
set_input_delay {*}$axi -max 4000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 4000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs
