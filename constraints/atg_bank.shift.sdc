# CLOCK
create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and register file views exist at the typical corner only, so they carry twice the cell derate.
# Their checks are only made longer, since a shorter hold check would help.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_check $typical_only

# MODE
# The chains shift on every edge, and the clock gates pass the clock through their test enable
set_case_analysis 1 [get_ports scan_en]

# LOADS AND DRIVERS
set_load 6 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# PORT BUDGETS
# Half of the shift cycle outside the bank on every port
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 2500 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
