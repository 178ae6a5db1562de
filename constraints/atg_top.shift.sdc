# CLOCKS
# Both clocks run at the tester's shift rate with their rising edges together
create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and register file inside the banks have a typical view only. They appear when both levels are
# timed flat, and carry twice the cell derate there; against the bank's own views nothing matches.
set typical_only [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_128x64}]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_check $typical_only
}

# MODE
# Scan shift: reset synchronisers bypassed, chains shifting and clock gates open through their test enable
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# LOADS AND DRIVERS
set_load 6 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# SLEW
# The banks' timing views carry no slew limit on their pins, and their checks ignore the input slew, so a
# long spine wire could end at a bank pin in any slew. Every pin is held to the cells' own limit.
set_max_transition 320 [current_design]

# PORT BUDGETS
# Half of the shift cycle outside on every port. The AXI port, the cfg reset and chain 39 belong to cfg_clk.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]
set cfg_in [get_ports {cfg_rst_n axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready scan_in[39]}]
set cfg_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] scan_out[39]}]
set core_in [delete_from_list [all_inputs -no_clocks] $cfg_in]
set core_out [delete_from_list [all_outputs] $cfg_out]
set_input_delay {*}$core -max 2500 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 2500 $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$cfg -max 2500 $cfg_in
set_input_delay {*}$cfg -min 0 $cfg_in
set_output_delay {*}$cfg -max 2500 $cfg_out
set_output_delay {*}$cfg -min 0 $cfg_out
