# CLOCKS
create_clock -name core_clk -period 941 [get_ports core_clk]

# cfg_clk is core_clk divided by two in the clock controller and arrives with its rising edges on core_clk's,
# so the 2:1 crossing is timed as synchronous and needs no exception
create_clock -name cfg_clk -period 1882 -waveform {0 941} [get_ports cfg_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The crossing's handoffs are single-cycle at the shared edge. The chip may leave up to 50 ps of skew between
# the two clock pins either way (integration notes, Clocks), which is added to the uncertainty across it.
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks cfg_clk] -setup 78
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks cfg_clk] -hold 58
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks core_clk] -setup 78
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks core_clk] -hold 58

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
# Functional operation: reset synchronisers in use, scan shift off and clock gates on their enables
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# LOADS AND DRIVERS
set_load 4 [get_ports {west_req_ready[*] west_rsp_valid[*] west_rsp_data[*]}]
set_load 10 [get_ports {east_req_valid[*] east_req_data[*] east_rsp_ready[*]}]
set_load 6 [get_ports {fill_req_valid fill_req_window[*] fill_rsp_ready}]
set_load 6 [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_load 6 [get_ports {scan_out[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# SLEW
# The banks' timing views carry no slew limit on their pins, and their checks ignore the input slew, so a
# long spine wire could end at a bank pin in any slew. Every pin is held to the cells' own limit.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# WEST EDGE
# The fabric station abuts the west edge
set west_in [get_ports {west_req_valid[*] west_req_data[*] west_rsp_credit[*]}]
set west_out [get_ports {west_req_ready[*] west_rsp_valid[*] west_rsp_data[*]}]
set_input_delay {*}$core -max 376 $west_in
set_input_delay {*}$core -min 0 $west_in
set_output_delay {*}$core -max 376 $west_out
set_output_delay {*}$core -min 0 $west_out

# EAST EDGE
# The link layer lies across a channel
set east_in [get_ports {east_req_credit[*] east_rsp_valid[*] east_rsp_data[*]}]
set east_out [get_ports {east_req_valid[*] east_req_data[*] east_rsp_ready[*]}]
set_input_delay {*}$core -max 423 $east_in
set_input_delay {*}$core -min 0 $east_in
set_output_delay {*}$core -max 423 $east_out
set_output_delay {*}$core -min 0 $east_out

# FILL PORT
set fill_in [get_ports {fill_req_ready fill_rsp_valid fill_rsp_window[*] fill_rsp_found fill_rsp_node[*] fill_rsp_frame[*] fill_rsp_perm[*]}]
set fill_out [get_ports {fill_req_valid fill_req_window[*] fill_rsp_ready}]
set_input_delay {*}$core -max 470 $fill_in
set_input_delay {*}$core -min 0 $fill_in
set_output_delay {*}$core -max 470 $fill_out
set_output_delay {*}$core -min 0 $fill_out

# AXI4-LITE ON CFG_CLK
set axi_in [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$cfg -max 941 $axi_in
set_input_delay {*}$cfg -min 0 $axi_in
set_output_delay {*}$cfg -max 941 $axi_out
set_output_delay {*}$cfg -min 0 $axi_out

# SCAN AND TEST
# Static in functional operation: the tester neither drives nor samples them at speed, and shift timing
# holds the chains. They keep a token 100 ps outside, so a chain's far end does not bind the functional
# clock. Chain 39 belongs to the cfg domain.
set scan_core_in [delete_from_list [get_ports {scan_en test_mode scan_in[*]}] [get_ports {scan_in[39]}]]
set scan_core_out [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[39]}]]
set_input_delay {*}$core -max 100 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 100 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$cfg -max 100 [get_ports {scan_in[39]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$cfg -max 100 [get_ports {scan_out[39]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[39]}]

# RESETS
# Both resets assert asynchronously and reach only the first stage of their own synchroniser here. A bound
# of one core cycle from the pin, without clock latency, keeps the wire short; hold means nothing for them.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
set_max_delay 941 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
