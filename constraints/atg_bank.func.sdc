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
set_max_transition 320 [current_design]

# PORT BUDGETS
# Written by scripts/publish_budgets.py from the flat timing of run F13; do not edit. Each pin
# group's worst over the eight placements at both corners, 5 ps further out for inputs, 15 ps for output
# maximums, 75 ps for the scan ports' maximums and 40 ps for output minimums, never less than the
# plan's share that the sign-off configuration states.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# RESET
set_input_delay {*}$outside -max 208 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# SCAN
set_input_delay {*}$outside -max 100 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 591 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 529 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# REQUEST AND MAINTENANCE IN
set_input_delay {*}$outside -max 700 [get_ports {maint_frame[*]}]
set_input_delay {*}$outside -min 0 [get_ports {maint_frame[*]}]
set_input_delay {*}$outside -max 700 [get_ports {maint_inject_bit_a[*]}]
set_input_delay {*}$outside -min 0 [get_ports {maint_inject_bit_a[*]}]
set_input_delay {*}$outside -max 700 [get_ports {maint_inject_bit_b[*]}]
set_input_delay {*}$outside -min 0 [get_ports {maint_inject_bit_b[*]}]
set_input_delay {*}$outside -max 700 [get_ports {maint_inject_mode[*]}]
set_input_delay {*}$outside -min 0 [get_ports {maint_inject_mode[*]}]
set_input_delay {*}$outside -max 700 [get_ports {maint_node[*]}]
set_input_delay {*}$outside -min 0 [get_ports {maint_node[*]}]
set_input_delay {*}$outside -max 700 [get_ports {maint_op[*]}]
set_input_delay {*}$outside -min 0 [get_ports {maint_op[*]}]
set_input_delay {*}$outside -max 700 [get_ports {maint_perm[*]}]
set_input_delay {*}$outside -min 0 [get_ports {maint_perm[*]}]
set_input_delay {*}$outside -max 700 [get_ports {req_in_agent[*]}]
set_input_delay {*}$outside -min 0 [get_ports {req_in_agent[*]}]
set_input_delay {*}$outside -max 700 [get_ports {req_in_attr[*]}]
set_input_delay {*}$outside -min 0 [get_ports {req_in_attr[*]}]
set_input_delay {*}$outside -max 700 [get_ports {req_in_kind[*]}]
set_input_delay {*}$outside -min 0 [get_ports {req_in_kind[*]}]
set_input_delay {*}$outside -max 700 [get_ports {req_in_lane[*]}]
set_input_delay {*}$outside -min 0 [get_ports {req_in_lane[*]}]
set_input_delay {*}$outside -max 701 [get_ports {req_in_offset[*]}]
set_input_delay {*}$outside -min 0 [get_ports {req_in_offset[*]}]
set_input_delay {*}$outside -max 700 [get_ports {req_in_opcode[*]}]
set_input_delay {*}$outside -min 0 [get_ports {req_in_opcode[*]}]
set_input_delay {*}$outside -max 700 [get_ports {req_in_requester[*]}]
set_input_delay {*}$outside -min 0 [get_ports {req_in_requester[*]}]
set_input_delay {*}$outside -max 700 [get_ports req_in_requester_valid]
set_input_delay {*}$outside -min 0 [get_ports req_in_requester_valid]
set_input_delay {*}$outside -max 700 [get_ports {req_in_set[*]}]
set_input_delay {*}$outside -min 0 [get_ports {req_in_set[*]}]
set_input_delay {*}$outside -max 700 [get_ports {req_in_tag[*]}]
set_input_delay {*}$outside -min 0 [get_ports {req_in_tag[*]}]
set_input_delay {*}$outside -max 700 [get_ports {req_in_txn[*]}]
set_input_delay {*}$outside -min 0 [get_ports {req_in_txn[*]}]
set_input_delay {*}$outside -max 700 [get_ports req_in_valid]
set_input_delay {*}$outside -min 0 [get_ports req_in_valid]
set_input_delay {*}$outside -max 700 [get_ports {req_in_wait[*]}]
set_input_delay {*}$outside -min 0 [get_ports {req_in_wait[*]}]

# REQUEST OUT
set_output_delay {*}$outside -max 565 [get_ports {req_out_data[*]}]
set_output_delay {*}$outside -min -13 [get_ports {req_out_data[*]}]
set_output_delay {*}$outside -max 725 [get_ports {req_out_lane[*]}]
set_output_delay {*}$outside -min 0 [get_ports {req_out_lane[*]}]
set_output_delay {*}$outside -max 712 [get_ports req_out_valid]
set_output_delay {*}$outside -min 0 [get_ports req_out_valid]
set_output_delay {*}$outside -max 651 [get_ports {req_out_wait[*]}]
set_output_delay {*}$outside -min 0 [get_ports {req_out_wait[*]}]

# RESPONSE IN
set_input_delay {*}$outside -max 700 [get_ports {rsp_in_index[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rsp_in_index[*]}]
set_input_delay {*}$outside -max 700 [get_ports rsp_in_kind]
set_input_delay {*}$outside -min 0 [get_ports rsp_in_kind]
set_input_delay {*}$outside -max 700 [get_ports {rsp_in_lane[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rsp_in_lane[*]}]
set_input_delay {*}$outside -max 700 [get_ports {rsp_in_status[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rsp_in_status[*]}]
set_input_delay {*}$outside -max 700 [get_ports {rsp_in_user[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rsp_in_user[*]}]
set_input_delay {*}$outside -max 700 [get_ports rsp_in_valid]
set_input_delay {*}$outside -min 0 [get_ports rsp_in_valid]
set_input_delay {*}$outside -max 700 [get_ports {rsp_in_wait[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rsp_in_wait[*]}]

# RESPONSE OUT
set_output_delay {*}$outside -max 583 [get_ports {rsp_out_data[*]}]
set_output_delay {*}$outside -min -60 [get_ports {rsp_out_data[*]}]
set_output_delay {*}$outside -max 735 [get_ports {rsp_out_lane[*]}]
set_output_delay {*}$outside -min -22 [get_ports {rsp_out_lane[*]}]
set_output_delay {*}$outside -max 723 [get_ports rsp_out_valid]
set_output_delay {*}$outside -min -20 [get_ports rsp_out_valid]
set_output_delay {*}$outside -max 694 [get_ports {rsp_out_wait[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rsp_out_wait[*]}]

# TOKENS AND MISSES
set_output_delay {*}$outside -max 281 [get_ports complete_post]
set_output_delay {*}$outside -min -96 [get_ports complete_post]
set_output_delay {*}$outside -max 225 [get_ports cq_credit]
set_output_delay {*}$outside -min -83 [get_ports cq_credit]
set_input_delay {*}$outside -max 700 [get_ports miss_ready]
set_input_delay {*}$outside -min 0 [get_ports miss_ready]
set_output_delay {*}$outside -max 445 [get_ports {miss_set[*]}]
set_output_delay {*}$outside -min -14 [get_ports {miss_set[*]}]
set_output_delay {*}$outside -max 515 [get_ports {miss_tag[*]}]
set_output_delay {*}$outside -min -14 [get_ports {miss_tag[*]}]
set_output_delay {*}$outside -max 667 [get_ports miss_valid]
set_output_delay {*}$outside -min 0 [get_ports miss_valid]
set_output_delay {*}$outside -max 302 [get_ports replay_post]
set_output_delay {*}$outside -min -95 [get_ports replay_post]

# STATUS
set_output_delay {*}$outside -max 179 [get_ports ecc_double]
set_output_delay {*}$outside -min -65 [get_ports ecc_double]
set_output_delay {*}$outside -max 150 [get_ports {ecc_set[*]}]
set_output_delay {*}$outside -min -122 [get_ports {ecc_set[*]}]
set_output_delay {*}$outside -max 187 [get_ports ecc_valid]
set_output_delay {*}$outside -min -58 [get_ports ecc_valid]
set_output_delay {*}$outside -max 150 [get_ports {ecc_way[*]}]
set_output_delay {*}$outside -min -122 [get_ports {ecc_way[*]}]
set_output_delay {*}$outside -max 334 [get_ports init_done]
set_output_delay {*}$outside -min -31 [get_ports init_done]
set_output_delay {*}$outside -max 241 [get_ports maint_busy]
set_output_delay {*}$outside -min -32 [get_ports maint_busy]
