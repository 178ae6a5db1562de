# CLOCK
create_clock -name core_clk -period 941 [get_ports core_clk]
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
# Scan shift is off in functional operation, which also opens every clock gate to its enable
set_case_analysis 0 [get_ports scan_en]

# LOADS AND DRIVERS
set_load 6 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# PORT BUDGETS
# Every bank input goes straight into a flop and every output comes straight from one. The top keeps
# 700 ps of each cycle for its spine crossing and the bank keeps the rest (213 ps after uncertainty).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set outside_max 700
set outside_min 0

# RESET
# The reset fans out to every flop without a register at the pin. Its top register stands at the bank's
# column, so the top keeps only 200 ps and the bank's reset tree gets the rest of the cycle.
set_input_delay {*}$outside -max 200 [get_ports core_rst_n]
set_input_delay {*}$outside -min $outside_min [get_ports core_rst_n]

# SCAN
# Static in functional operation, as at the top: a token 100 ps outside, so a chain's far end does not
# bind the functional clock, and the shift budgets hold the chains in shift mode
set_input_delay {*}$outside -max 100 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# REQUEST AND MAINTENANCE IN
set_input_delay {*}$outside -max $outside_max [get_ports {req_in_* maint_op* maint_node* maint_frame* maint_perm* maint_inject_*}]
set_input_delay {*}$outside -min $outside_min [get_ports {req_in_* maint_op* maint_node* maint_frame* maint_perm* maint_inject_*}]

# REQUEST OUT
set_output_delay {*}$outside -max $outside_max [get_ports {req_out_*}]
set_output_delay {*}$outside -min $outside_min [get_ports {req_out_*}]

# RESPONSE IN
set_input_delay {*}$outside -max $outside_max [get_ports {rsp_in_*}]
set_input_delay {*}$outside -min $outside_min [get_ports {rsp_in_*}]

# RESPONSE OUT
set_output_delay {*}$outside -max $outside_max [get_ports {rsp_out_*}]
set_output_delay {*}$outside -min $outside_min [get_ports {rsp_out_*}]

# TOKENS, MISSES AND STATUS
set_input_delay {*}$outside -max $outside_max [get_ports {miss_ready}]
set_input_delay {*}$outside -min $outside_min [get_ports {miss_ready}]
set_output_delay {*}$outside -max $outside_max [get_ports {replay_post complete_post cq_credit miss_valid miss_tag[*] miss_set[*]}]
set_output_delay {*}$outside -min $outside_min [get_ports {replay_post complete_post cq_credit miss_valid miss_tag[*] miss_set[*]}]
set_output_delay {*}$outside -max $outside_max [get_ports {ecc_* init_done maint_busy}]
set_output_delay {*}$outside -min $outside_min [get_ports {ecc_* init_done maint_busy}]
