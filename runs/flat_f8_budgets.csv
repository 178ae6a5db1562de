# Written by scripts/bank_budgets.py (make check-flat) from the flat timing reports of run F8, both modes at both corners
Mode,Pin group,Direction,Clock,Max (ps),Worst for max,Min (ps),Worst for min,Max slow (ps),Max fast (ps),Min slow (ps),Min fast (ps),Budget max (ps),Budget min (ps),Least setup margin (ps),Least hold margin (ps)
func,core_rst_n,input,core_clk,225,u_bank_4 slow core_rst_n,-12,u_bank_3 fast core_rst_n,224.4,84.6,39.0,-11.6,200,0,-24.4,-11.6
func,maint_frame,input,core_clk,601,u_bank_0 slow maint_frame[8],4,u_bank_6 fast maint_frame[0],600.5,306.0,73.2,4.9,700,0,99.5,4.9
func,maint_inject_bit_a,input,core_clk,507,u_bank_4 slow maint_inject_bit_a[5],5,u_bank_6 fast maint_inject_bit_a[0],506.1,252.2,75.4,5.7,700,0,193.9,5.7
func,maint_inject_bit_b,input,core_clk,473,u_bank_0 slow maint_inject_bit_b[3],8,u_bank_6 fast maint_inject_bit_b[1],472.1,252.4,85.3,8.8,700,0,227.9,8.8
func,maint_inject_mode,input,core_clk,439,u_bank_4 slow maint_inject_mode[1],10,u_bank_6 fast maint_inject_mode[1],438.2,225.3,85.8,10.1,700,0,261.8,10.1
func,maint_node,input,core_clk,458,u_bank_0 slow maint_node[8],3,u_bank_6 fast maint_node[6],457.4,242.5,71.4,3.3,700,0,242.6,3.3
func,maint_op,input,core_clk,491,u_bank_3 slow maint_op[1],10,u_bank_6 fast maint_op[0],490.8,263.7,88.3,10.9,700,0,209.2,10.9
func,maint_perm,input,core_clk,538,u_bank_4 slow maint_perm[3],12,u_bank_2 fast maint_perm[0],537.8,266.3,81.8,12.3,700,0,162.2,12.3
func,miss_ready,input,core_clk,418,u_bank_3 slow miss_ready,38,u_bank_5 fast miss_ready,417.8,219.7,131.0,38.2,700,0,282.2,38.2
func,req_in_agent,input,core_clk,694,u_bank_3 slow req_in_agent[4],23,u_bank_5 fast req_in_agent[5],693.4,385.7,103.1,23.2,700,0,6.6,23.2
func,req_in_attr,input,core_clk,696,u_bank_3 slow req_in_attr[11],25,u_bank_4 fast req_in_attr[9],695.3,400.0,105.8,25.3,700,0,4.7,25.3
func,req_in_kind,input,core_clk,658,u_bank_3 slow req_in_kind[0],51,u_bank_1 fast req_in_kind[0],657.3,349.8,152.9,51.3,700,0,42.7,51.3
func,req_in_lane,input,core_clk,644,u_bank_7 slow req_in_lane[1],54,u_bank_5 fast req_in_lane[1],643.3,371.8,163.0,54.2,700,0,56.7,54.2
func,req_in_offset,input,core_clk,711,u_bank_7 slow req_in_offset[4],21,u_bank_0 fast req_in_offset[9],710.6,400.1,98.8,21.7,700,0,-10.6,21.7
func,req_in_opcode,input,core_clk,701,u_bank_3 slow req_in_opcode[3],25,u_bank_5 fast req_in_opcode[1],700.1,382.0,107.4,25.9,700,0,-0.1,25.9
func,req_in_requester,input,core_clk,684,u_bank_7 slow req_in_requester[9],16,u_bank_5 fast req_in_requester[3],683.9,383.8,91.8,16.7,700,0,16.1,16.7
func,req_in_requester_valid,input,core_clk,653,u_bank_3 slow req_in_requester_valid,14,u_bank_5 fast req_in_requester_valid,652.4,344.6,90.5,14.3,700,0,47.6,14.3
func,req_in_set,input,core_clk,700,u_bank_7 slow req_in_set[0],22,u_bank_4 fast req_in_set[0],699.6,392.3,107.1,22.1,700,0,0.4,22.1
func,req_in_tag,input,core_clk,703,u_bank_7 slow req_in_tag[3],13,u_bank_4 fast req_in_tag[4],702.9,389.5,89.1,13.2,700,0,-2.9,13.2
func,req_in_txn,input,core_clk,696,u_bank_3 slow req_in_txn[5],25,u_bank_0 fast req_in_txn[5],695.6,411.1,107.1,25.2,700,0,4.4,25.2
func,req_in_valid,input,core_clk,671,u_bank_2 slow req_in_valid,64,u_bank_0 fast req_in_valid,670.3,373.9,187.0,64.5,700,0,29.7,64.5
func,req_in_wait,input,core_clk,691,u_bank_3 slow req_in_wait[1],42,u_bank_4 fast req_in_wait[1],690.6,377.9,139.3,42.8,700,0,9.4,42.8
func,rsp_in_index,input,core_clk,681,u_bank_4 slow rsp_in_index[2],19,u_bank_7 fast rsp_in_index[6],680.2,349.4,101.1,19.6,700,0,19.8,19.6
func,rsp_in_kind,input,core_clk,676,u_bank_0 slow rsp_in_kind,26,u_bank_7 fast rsp_in_kind,675.2,357.4,107.3,26.7,700,0,24.8,26.7
func,rsp_in_lane,input,core_clk,598,u_bank_0 slow rsp_in_lane[0],71,u_bank_6 fast rsp_in_lane[0],597.9,308.9,199.5,71.1,700,0,102.1,71.1
func,rsp_in_status,input,core_clk,672,u_bank_0 slow rsp_in_status[0],22,u_bank_7 fast rsp_in_status[0],671.1,352.8,104.9,22.2,700,0,28.9,22.2
func,rsp_in_user,input,core_clk,686,u_bank_4 slow rsp_in_user[2],22,u_bank_7 fast rsp_in_user[0],685.9,358.2,103.1,22.9,700,0,14.1,22.9
func,rsp_in_valid,input,core_clk,664,u_bank_5 slow rsp_in_valid,98,u_bank_6 fast rsp_in_valid,663.6,345.4,262.0,98.8,700,0,36.4,98.8
func,rsp_in_wait,input,core_clk,681,u_bank_4 slow rsp_in_wait[0],24,u_bank_7 fast rsp_in_wait[0],680.5,356.6,101.6,24.7,700,0,19.5,24.7
func,scan_en,input,core_clk,none,no timed path,none,no timed path,none,none,none,none,100,0,none,none
func,scan_in,input,core_clk,535,u_bank_7 slow scan_in[3],40,u_bank_2 fast scan_in[3],534.6,391.0,83.5,40.5,100,0,-434.6,40.5
func,complete_post,output,core_clk,355,u_bank_4 slow complete_post,-10,u_bank_7 slow complete_post,354.2,222.4,-9.2,8.5,700,0,345.8,-9.2
func,cq_credit,output,core_clk,316,u_bank_3 slow cq_credit,-14,u_bank_0 slow cq_credit,315.6,213.0,-13.2,6.8,700,0,384.4,-13.2
func,ecc_double,output,core_clk,218,u_bank_3 slow ecc_double,-40,u_bank_6 slow ecc_double,217.6,153.4,-39.4,-2.1,700,0,482.4,-39.4
func,ecc_set,output,core_clk,158,u_bank_0 slow ecc_set[0],-56,u_bank_2 slow ecc_set[5],157.5,131.0,-55.4,-15.4,700,0,542.5,-55.4
func,ecc_valid,output,core_clk,255,u_bank_3 slow ecc_valid,12,u_bank_6 slow ecc_valid,254.5,191.0,12.3,23.4,700,0,445.5,12.3
func,ecc_way,output,core_clk,157,u_bank_7 slow ecc_way[0],-56,u_bank_2 slow ecc_way[1],156.6,129.5,-55.2,-15.1,700,0,543.4,-55.2
func,init_done,output,core_clk,427,u_bank_0 slow init_done,17,u_bank_5 slow init_done,426.1,253.3,17.1,26.2,700,0,273.9,17.1
func,maint_busy,output,core_clk,290,u_bank_5 slow maint_busy,58,u_bank_2 fast maint_busy,289.1,178.8,82.0,58.5,700,0,410.9,58.5
func,miss_set,output,core_clk,519,u_bank_3 slow miss_set[2],53,u_bank_5 fast miss_set[7],518.5,328.5,78.8,53.2,700,0,181.5,53.2
func,miss_tag,output,core_clk,541,u_bank_3 slow miss_tag[3],45,u_bank_5 fast miss_tag[9],540.4,338.8,53.3,45.5,700,0,159.6,45.5
func,miss_valid,output,core_clk,732,u_bank_0 slow miss_valid,62,u_bank_5 fast miss_valid,731.6,430.0,85.0,62.2,700,0,-31.6,62.2
func,replay_post,output,core_clk,370,u_bank_3 slow replay_post,-10,u_bank_0 slow replay_post,369.4,239.1,-10.0,9.6,700,0,330.6,-10.0
func,req_out_data,output,core_clk,578,u_bank_4 slow req_out_data[46],46,u_bank_6 slow req_out_data[50],577.4,384.1,46.9,49.7,700,0,122.6,46.9
func,req_out_lane,output,core_clk,769,u_bank_4 slow req_out_lane[1],88,u_bank_6 fast req_out_lane[0],768.3,510.4,115.7,88.8,700,0,-68.3,88.8
func,req_out_valid,output,core_clk,752,u_bank_4 slow req_out_valid,90,u_bank_6 fast req_out_valid,751.6,506.4,122.4,90.4,700,0,-51.6,90.4
func,req_out_wait,output,core_clk,721,u_bank_4 slow req_out_wait[0],106,u_bank_2 fast req_out_wait[1],721.0,463.4,158.8,106.2,700,0,-21.0,106.2
func,rsp_out_data,output,core_clk,645,u_bank_7 slow rsp_out_data[22],18,u_bank_1 slow rsp_out_data[16],644.5,415.5,18.8,31.6,700,0,55.5,18.8
func,rsp_out_lane,output,core_clk,757,u_bank_4 slow rsp_out_lane[1],65,u_bank_5 fast rsp_out_lane[0],756.6,495.6,84.9,65.6,700,0,-56.6,65.6
func,rsp_out_valid,output,core_clk,734,u_bank_6 slow rsp_out_valid,69,u_bank_5 fast rsp_out_valid,733.1,465.4,90.2,69.7,700,0,-33.1,69.7
func,rsp_out_wait,output,core_clk,729,u_bank_7 slow rsp_out_wait[1],130,u_bank_1 fast rsp_out_wait[0],728.1,480.0,206.9,130.9,700,0,-28.1,130.9
func,scan_out,output,core_clk,457,u_bank_3 slow scan_out[0],102,u_bank_2 fast scan_out[0],456.7,377.2,137.3,102.7,100,0,-356.7,102.7
shift,core_rst_n,input,core_clk,223,u_bank_4 slow core_rst_n,-16,u_bank_3 fast core_rst_n,222.0,81.1,35.5,-15.1,mixed,mixed,none,none
shift,maint_frame,input,core_clk,599,u_bank_0 slow maint_frame[8],1,u_bank_6 fast maint_frame[0],598.2,302.5,69.7,1.3,mixed,mixed,none,none
shift,maint_inject_bit_a,input,core_clk,504,u_bank_4 slow maint_inject_bit_a[5],2,u_bank_6 fast maint_inject_bit_a[0],503.7,248.7,71.9,2.1,mixed,mixed,none,none
shift,maint_inject_bit_b,input,core_clk,470,u_bank_0 slow maint_inject_bit_b[3],5,u_bank_6 fast maint_inject_bit_b[1],469.8,249.0,81.9,5.3,mixed,mixed,none,none
shift,maint_inject_mode,input,core_clk,436,u_bank_4 slow maint_inject_mode[1],6,u_bank_6 fast maint_inject_mode[1],435.8,221.9,82.3,6.6,mixed,mixed,none,none
shift,maint_node,input,core_clk,455,u_bank_0 slow maint_node[8],-1,u_bank_6 fast maint_node[6],455.0,239.1,67.9,-0.2,mixed,mixed,none,none
shift,maint_op,input,core_clk,489,u_bank_3 slow maint_op[1],7,u_bank_6 fast maint_op[0],488.4,260.3,84.8,7.3,mixed,mixed,none,none
shift,maint_perm,input,core_clk,536,u_bank_4 slow maint_perm[3],8,u_bank_2 fast maint_perm[0],535.4,262.9,78.3,8.7,mixed,mixed,none,none
shift,miss_ready,input,core_clk,416,u_bank_3 slow miss_ready,34,u_bank_5 fast miss_ready,415.4,216.3,127.5,34.7,mixed,mixed,none,none
shift,req_in_agent,input,core_clk,691,u_bank_3 slow req_in_agent[4],19,u_bank_5 fast req_in_agent[5],691.0,382.2,99.6,19.7,mixed,mixed,none,none
shift,req_in_attr,input,core_clk,693,u_bank_3 slow req_in_attr[11],21,u_bank_4 fast req_in_attr[9],692.9,396.6,102.3,21.8,mixed,mixed,none,none
shift,req_in_kind,input,core_clk,655,u_bank_3 slow req_in_kind[0],47,u_bank_1 fast req_in_kind[0],654.9,346.3,149.4,47.8,mixed,mixed,none,none
shift,req_in_lane,input,core_clk,641,u_bank_7 slow req_in_lane[1],50,u_bank_5 fast req_in_lane[1],640.9,368.4,159.5,50.7,mixed,mixed,none,none
shift,req_in_offset,input,core_clk,709,u_bank_7 slow req_in_offset[4],18,u_bank_0 fast req_in_offset[9],708.2,396.6,95.3,18.2,mixed,mixed,none,none
shift,req_in_opcode,input,core_clk,698,u_bank_3 slow req_in_opcode[3],22,u_bank_5 fast req_in_opcode[1],697.7,378.5,104.0,22.4,mixed,mixed,none,none
shift,req_in_requester,input,core_clk,682,u_bank_7 slow req_in_requester[9],13,u_bank_5 fast req_in_requester[3],681.5,380.3,88.4,13.1,mixed,mixed,none,none
shift,req_in_requester_valid,input,core_clk,651,u_bank_3 slow req_in_requester_valid,10,u_bank_5 fast req_in_requester_valid,650.0,341.1,87.1,10.8,mixed,mixed,none,none
shift,req_in_set,input,core_clk,698,u_bank_7 slow req_in_set[0],18,u_bank_4 fast req_in_set[0],697.2,388.9,103.7,18.6,mixed,mixed,none,none
shift,req_in_tag,input,core_clk,701,u_bank_7 slow req_in_tag[3],9,u_bank_4 fast req_in_tag[4],700.5,386.0,85.6,9.7,mixed,mixed,none,none
shift,req_in_txn,input,core_clk,694,u_bank_3 slow req_in_txn[5],21,u_bank_0 fast req_in_txn[5],693.2,407.7,103.6,21.6,mixed,mixed,none,none
shift,req_in_valid,input,core_clk,668,u_bank_2 slow req_in_valid,60,u_bank_0 fast req_in_valid,667.9,370.4,183.6,60.9,mixed,mixed,none,none
shift,req_in_wait,input,core_clk,689,u_bank_3 slow req_in_wait[1],39,u_bank_4 fast req_in_wait[1],688.2,374.4,135.8,39.2,mixed,mixed,none,none
shift,rsp_in_index,input,core_clk,678,u_bank_4 slow rsp_in_index[2],16,u_bank_7 fast rsp_in_index[6],677.9,346.0,97.6,16.1,mixed,mixed,none,none
shift,rsp_in_kind,input,core_clk,673,u_bank_0 slow rsp_in_kind,23,u_bank_7 fast rsp_in_kind,672.9,353.9,103.8,23.1,mixed,mixed,none,none
shift,rsp_in_lane,input,core_clk,596,u_bank_0 slow rsp_in_lane[0],67,u_bank_6 fast rsp_in_lane[0],595.6,305.4,196.0,67.6,mixed,mixed,none,none
shift,rsp_in_status,input,core_clk,669,u_bank_0 slow rsp_in_status[0],18,u_bank_7 fast rsp_in_status[0],668.7,349.4,101.4,18.6,mixed,mixed,none,none
shift,rsp_in_user,input,core_clk,684,u_bank_4 slow rsp_in_user[2],19,u_bank_7 fast rsp_in_user[0],683.5,354.7,99.6,19.4,mixed,mixed,none,none
shift,rsp_in_valid,input,core_clk,662,u_bank_5 slow rsp_in_valid,95,u_bank_6 fast rsp_in_valid,661.2,341.9,258.5,95.3,mixed,mixed,none,none
shift,rsp_in_wait,input,core_clk,679,u_bank_4 slow rsp_in_wait[0],21,u_bank_7 fast rsp_in_wait[0],678.1,353.1,98.1,21.1,mixed,mixed,none,none
shift,scan_en,input,core_clk,none,no timed path,none,no timed path,none,none,none,none,mixed,mixed,none,none
shift,scan_in,input,core_clk,2923,u_bank_7 slow scan_in[3],31,u_bank_2 fast scan_in[3],2922.7,2780.0,74.8,31.6,mixed,mixed,none,none
shift,complete_post,output,core_clk,357,u_bank_4 slow complete_post,-6,u_bank_7 slow complete_post,356.5,233.5,-5.7,12.0,mixed,mixed,none,none
shift,cq_credit,output,core_clk,341,u_bank_3 slow cq_credit,-10,u_bank_0 slow cq_credit,340.7,228.5,-9.7,10.3,mixed,mixed,none,none
shift,ecc_double,output,core_clk,220,u_bank_3 slow ecc_double,-36,u_bank_6 slow ecc_double,220.0,156.9,-36.0,1.4,mixed,mixed,none,none
shift,ecc_set,output,core_clk,160,u_bank_0 slow ecc_set[0],-52,u_bank_2 slow ecc_set[5],159.9,134.5,-51.9,-11.9,mixed,mixed,none,none
shift,ecc_valid,output,core_clk,304,u_bank_3 slow ecc_valid,15,u_bank_6 slow ecc_valid,303.2,194.5,15.8,27.0,mixed,mixed,none,none
shift,ecc_way,output,core_clk,159,u_bank_7 slow ecc_way[0],-52,u_bank_2 slow ecc_way[1],159.0,133.0,-51.7,-11.5,mixed,mixed,none,none
shift,init_done,output,core_clk,429,u_bank_0 slow init_done,20,u_bank_5 slow init_done,428.5,256.8,20.5,29.7,mixed,mixed,none,none
shift,maint_busy,output,core_clk,323,u_bank_1 slow maint_busy,30,u_bank_2 fast maint_busy,322.9,200.1,33.0,30.4,mixed,mixed,none,none
shift,miss_set,output,core_clk,521,u_bank_3 slow miss_set[2],56,u_bank_5 fast miss_set[7],520.9,332.0,82.3,56.7,mixed,mixed,none,none
shift,miss_tag,output,core_clk,543,u_bank_3 slow miss_tag[3],49,u_bank_5 fast miss_tag[9],542.8,342.2,56.8,49.0,mixed,mixed,none,none
shift,miss_valid,output,core_clk,734,u_bank_0 slow miss_valid,65,u_bank_5 fast miss_valid,733.9,433.5,88.5,65.8,mixed,mixed,none,none
shift,replay_post,output,core_clk,372,u_bank_3 slow replay_post,-7,u_bank_0 slow replay_post,371.8,242.6,-6.5,13.1,mixed,mixed,none,none
shift,req_out_data,output,core_clk,580,u_bank_4 slow req_out_data[46],82,u_bank_6 fast req_out_data[58],579.8,387.6,110.1,82.5,mixed,mixed,none,none
shift,req_out_lane,output,core_clk,771,u_bank_4 slow req_out_lane[1],111,u_bank_6 fast req_out_lane[1],770.7,513.8,182.3,111.8,mixed,mixed,none,none
shift,req_out_valid,output,core_clk,754,u_bank_4 slow req_out_valid,113,u_bank_6 fast req_out_valid,753.9,509.8,183.6,113.3,mixed,mixed,none,none
shift,req_out_wait,output,core_clk,724,u_bank_4 slow req_out_wait[0],97,u_bank_2 fast req_out_wait[1],723.4,466.9,144.1,97.8,mixed,mixed,none,none
shift,rsp_out_data,output,core_clk,647,u_bank_7 slow rsp_out_data[22],108,u_bank_1 fast rsp_out_data[1],646.9,419.0,161.6,108.1,mixed,mixed,none,none
shift,rsp_out_lane,output,core_clk,759,u_bank_4 slow rsp_out_lane[1],156,u_bank_1 fast rsp_out_lane[1],758.9,499.1,254.2,156.2,mixed,mixed,none,none
shift,rsp_out_valid,output,core_clk,736,u_bank_6 slow rsp_out_valid,157,u_bank_1 fast rsp_out_valid,735.5,468.9,256.2,157.4,mixed,mixed,none,none
shift,rsp_out_wait,output,core_clk,731,u_bank_7 slow rsp_out_wait[1],134,u_bank_1 fast rsp_out_wait[0],730.6,483.5,208.4,134.4,mixed,mixed,none,none
shift,scan_out,output,core_clk,2869,u_bank_3 slow scan_out[0],111,u_bank_2 fast scan_out[0],2868.6,2788.2,146.1,111.5,mixed,mixed,none,none
