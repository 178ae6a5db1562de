# Written by scripts/bank_budgets.py (make check-flat) from the flat timing reports of run F13, both modes at both corners
Mode,Pin group,Direction,Clock,Max (ps),Worst for max,Min (ps),Worst for min,Max slow (ps),Max fast (ps),Min slow (ps),Min fast (ps),Budget max (ps),Budget min (ps),Least setup margin (ps),Least hold margin (ps)
func,core_rst_n,input,core_clk,203,u_bank_2 slow core_rst_n,23,u_bank_0 fast core_rst_n,202.5,93.5,66.9,23.2,208,0,5.5,23.2
func,maint_frame,input,core_clk,659,u_bank_0 slow maint_frame[14],44,u_bank_2 fast maint_frame[9],658.1,364.7,110.0,44.4,700,0,41.9,44.4
func,maint_inject_bit_a,input,core_clk,467,u_bank_3 slow maint_inject_bit_a[2],44,u_bank_6 fast maint_inject_bit_a[0],466.7,256.0,114.1,44.7,700,0,233.3,44.7
func,maint_inject_bit_b,input,core_clk,496,u_bank_0 slow maint_inject_bit_b[5],48,u_bank_6 fast maint_inject_bit_b[3],495.9,274.3,124.6,48.8,700,0,204.1,48.8
func,maint_inject_mode,input,core_clk,456,u_bank_4 slow maint_inject_mode[0],47,u_bank_6 fast maint_inject_mode[0],455.2,253.2,119.3,47.8,700,0,244.8,47.8
func,maint_node,input,core_clk,495,u_bank_3 slow maint_node[0],47,u_bank_6 fast maint_node[7],495.0,281.5,122.5,47.8,700,0,205.0,47.8
func,maint_op,input,core_clk,501,u_bank_3 slow maint_op[1],50,u_bank_6 fast maint_op[0],500.3,285.0,131.2,50.6,700,0,199.7,50.6
func,maint_perm,input,core_clk,550,u_bank_0 slow maint_perm[1],52,u_bank_2 fast maint_perm[0],549.5,312.9,124.9,52.7,700,0,150.5,52.7
func,miss_ready,input,core_clk,384,u_bank_3 slow miss_ready,81,u_bank_5 fast miss_ready,383.1,221.3,177.1,81.8,700,0,316.9,81.8
func,req_in_agent,input,core_clk,691,u_bank_3 slow req_in_agent[0],63,u_bank_5 fast req_in_agent[3],690.8,394.5,142.0,63.5,700,0,9.2,63.5
func,req_in_attr,input,core_clk,692,u_bank_2 slow req_in_attr[8],68,u_bank_5 fast req_in_attr[2],691.3,395.5,156.8,68.2,700,0,8.7,68.2
func,req_in_kind,input,core_clk,672,u_bank_3 slow req_in_kind[0],83,u_bank_5 fast req_in_kind[0],671.2,379.4,183.5,83.6,700,0,28.8,83.6
func,req_in_lane,input,core_clk,619,u_bank_7 slow req_in_lane[0],109,u_bank_0 fast req_in_lane[0],618.3,386.4,225.2,109.6,700,0,81.7,109.6
func,req_in_offset,input,core_clk,696,u_bank_7 slow req_in_offset[12],71,u_bank_5 fast req_in_offset[11],695.5,415.0,156.4,71.5,701,0,5.5,71.5
func,req_in_opcode,input,core_clk,685,u_bank_2 slow req_in_opcode[2],70,u_bank_5 fast req_in_opcode[3],684.7,387.5,155.9,70.7,700,0,15.3,70.7
func,req_in_requester,input,core_clk,679,u_bank_2 slow req_in_requester[4],58,u_bank_5 fast req_in_requester[3],679.0,395.2,136.2,58.4,700,0,21.0,58.4
func,req_in_requester_valid,input,core_clk,689,u_bank_2 slow req_in_requester_valid,51,u_bank_5 fast req_in_requester_valid,689.0,392.4,124.0,51.6,700,0,11.0,51.6
func,req_in_set,input,core_clk,677,u_bank_3 slow req_in_set[4],65,u_bank_4 fast req_in_set[0],676.6,417.1,149.7,65.9,700,0,23.4,65.9
func,req_in_tag,input,core_clk,678,u_bank_3 slow req_in_tag[12],68,u_bank_4 fast req_in_tag[2],677.9,415.1,154.3,68.0,700,0,22.1,68.0
func,req_in_txn,input,core_clk,684,u_bank_2 slow req_in_txn[5],67,u_bank_5 fast req_in_txn[2],684.0,394.2,150.4,67.8,700,0,16.0,67.8
func,req_in_valid,input,core_clk,662,u_bank_7 slow req_in_valid,105,u_bank_0 fast req_in_valid,661.7,406.6,215.4,105.0,700,0,38.3,105.0
func,req_in_wait,input,core_clk,666,u_bank_6 slow req_in_wait[0],84,u_bank_5 fast req_in_wait[1],665.1,391.1,188.8,84.7,700,0,34.9,84.7
func,rsp_in_index,input,core_clk,691,u_bank_4 slow rsp_in_index[6],68,u_bank_7 fast rsp_in_index[1],690.9,358.6,155.4,68.2,700,0,9.1,68.2
func,rsp_in_kind,input,core_clk,636,u_bank_0 slow rsp_in_kind,78,u_bank_7 fast rsp_in_kind,635.9,337.9,172.8,78.2,700,0,64.1,78.2
func,rsp_in_lane,input,core_clk,652,u_bank_4 slow rsp_in_lane[0],96,u_bank_2 fast rsp_in_lane[0],651.2,327.8,213.7,96.7,700,0,48.8,96.7
func,rsp_in_status,input,core_clk,677,u_bank_0 slow rsp_in_status[0],68,u_bank_7 fast rsp_in_status[0],676.4,369.8,150.4,68.7,700,0,23.6,68.7
func,rsp_in_user,input,core_clk,675,u_bank_4 slow rsp_in_user[2],70,u_bank_7 fast rsp_in_user[0],674.4,362.3,152.4,70.2,700,0,25.6,70.2
func,rsp_in_valid,input,core_clk,689,u_bank_4 slow rsp_in_valid,130,u_bank_6 fast rsp_in_valid,688.3,363.2,287.5,130.5,700,0,11.7,130.5
func,rsp_in_wait,input,core_clk,685,u_bank_4 slow rsp_in_wait[1],72,u_bank_7 fast rsp_in_wait[1],684.4,362.8,155.3,72.0,700,0,15.6,72.0
func,scan_en,input,core_clk,none,no timed path,none,no timed path,none,none,none,none,100,0,none,none
func,scan_in,input,core_clk,516,u_bank_7 slow scan_in[0],72,u_bank_2 fast scan_in[2],515.5,381.8,117.2,72.1,606,0,90.5,72.1
func,complete_post,output,core_clk,266,u_bank_0 slow complete_post,-56,u_bank_3 slow complete_post,265.7,196.0,-55.8,-29.5,281,-96,15.3,40.2
func,cq_credit,output,core_clk,210,u_bank_6 slow cq_credit,-43,u_bank_0 slow cq_credit,209.3,144.6,-42.8,-22.7,225,-83,15.7,40.2
func,ecc_double,output,core_clk,164,u_bank_4 slow ecc_double,-25,u_bank_1 slow ecc_double,163.9,126.5,-24.3,-6.0,179,-65,15.1,40.7
func,ecc_set,output,core_clk,133,u_bank_3 slow ecc_set[1],-82,u_bank_2 slow ecc_set[3],132.2,95.0,-81.7,-41.1,150,-122,17.8,40.3
func,ecc_valid,output,core_clk,172,u_bank_3 slow ecc_valid,-18,u_bank_6 slow ecc_valid,171.4,129.2,-17.9,-6.7,187,-58,15.6,40.1
func,ecc_way,output,core_clk,132,u_bank_4 slow ecc_way[0],-82,u_bank_2 slow ecc_way[0],131.1,92.3,-81.4,-40.8,150,-122,18.9,40.6
func,init_done,output,core_clk,319,u_bank_3 slow init_done,9,u_bank_5 fast init_done,318.2,214.6,11.2,9.2,334,-31,15.8,40.2
func,maint_busy,output,core_clk,226,u_bank_3 slow maint_busy,8,u_bank_2 fast maint_busy,225.2,171.0,21.1,8.3,211,-5,-14.2,13.3
func,miss_set,output,core_clk,430,u_bank_3 slow miss_set[7],26,u_bank_5 fast miss_set[6],429.9,275.0,45.6,27.0,405,-23,-24.9,50.0
func,miss_tag,output,core_clk,500,u_bank_3 slow miss_tag[4],26,u_bank_5 fast miss_tag[8],499.8,298.2,38.8,26.5,515,-23,15.2,49.5
func,miss_valid,output,core_clk,652,u_bank_4 slow miss_valid,50,u_bank_5 fast miss_valid,651.7,378.5,84.4,50.1,667,0,15.3,50.1
func,replay_post,output,core_clk,287,u_bank_3 slow replay_post,-55,u_bank_5 slow replay_post,286.2,196.3,-54.5,-28.5,302,-95,15.8,40.5
func,req_out_data,output,core_clk,550,u_bank_4 slow req_out_data[6],27,u_bank_6 fast req_out_data[50],549.4,357.9,30.0,27.9,565,-13,15.6,40.9
func,req_out_lane,output,core_clk,710,u_bank_4 slow req_out_lane[1],59,u_bank_3 fast req_out_lane[0],709.1,464.1,85.2,60.0,725,0,15.9,60.0
func,req_out_valid,output,core_clk,697,u_bank_1 slow req_out_valid,62,u_bank_7 fast req_out_valid,696.3,448.0,101.4,62.9,712,0,15.7,62.9
func,req_out_wait,output,core_clk,636,u_bank_4 slow req_out_wait[0],85,u_bank_2 fast req_out_wait[0],635.0,429.9,149.1,85.7,651,0,16.0,85.7
func,rsp_out_data,output,core_clk,568,u_bank_7 slow rsp_out_data[21],-20,u_bank_1 slow rsp_out_data[8],567.4,368.2,-19.6,-7.8,583,-60,15.6,40.4
func,rsp_out_lane,output,core_clk,720,u_bank_6 slow rsp_out_lane[1],18,u_bank_1 fast rsp_out_lane[0],719.4,445.1,36.1,18.1,735,-22,15.6,40.1
func,rsp_out_valid,output,core_clk,708,u_bank_7 slow rsp_out_valid,20,u_bank_1 fast rsp_out_valid,707.6,463.6,39.9,20.7,723,-20,15.4,40.7
func,rsp_out_wait,output,core_clk,679,u_bank_3 slow rsp_out_wait[1],83,u_bank_1 fast rsp_out_wait[0],678.0,432.1,150.2,83.6,694,0,16.0,83.6
func,scan_out,output,core_clk,454,u_bank_7 slow scan_out[3],83,u_bank_2 fast scan_out[0],453.7,363.1,126.9,83.8,544,0,90.3,83.8
shift,core_rst_n,input,core_clk,202,u_bank_2 slow core_rst_n,20,u_bank_0 fast core_rst_n,201.2,90.5,64.3,20.2,2500,0,2298.8,20.2
shift,maint_frame,input,core_clk,657,u_bank_0 slow maint_frame[14],41,u_bank_2 fast maint_frame[9],656.8,361.8,107.4,41.3,2500,0,1843.2,41.3
shift,maint_inject_bit_a,input,core_clk,466,u_bank_3 slow maint_inject_bit_a[2],41,u_bank_6 fast maint_inject_bit_a[0],465.3,253.0,111.6,41.7,2500,0,2034.7,41.7
shift,maint_inject_bit_b,input,core_clk,495,u_bank_0 slow maint_inject_bit_b[5],45,u_bank_6 fast maint_inject_bit_b[3],494.6,271.3,122.0,45.7,2500,0,2005.4,45.7
shift,maint_inject_mode,input,core_clk,454,u_bank_4 slow maint_inject_mode[0],44,u_bank_6 fast maint_inject_mode[0],453.9,250.2,116.7,44.7,2500,0,2046.1,44.7
shift,maint_node,input,core_clk,494,u_bank_3 slow maint_node[0],44,u_bank_6 fast maint_node[7],493.7,278.6,120.0,44.7,2500,0,2006.3,44.7
shift,maint_op,input,core_clk,500,u_bank_3 slow maint_op[1],47,u_bank_6 fast maint_op[0],499.0,282.1,128.7,47.5,2500,0,2001.0,47.5
shift,maint_perm,input,core_clk,549,u_bank_0 slow maint_perm[1],49,u_bank_2 fast maint_perm[0],548.2,309.9,122.3,49.7,2500,0,1951.8,49.7
shift,miss_ready,input,core_clk,382,u_bank_3 slow miss_ready,78,u_bank_5 fast miss_ready,381.8,218.4,174.6,78.7,2500,0,2118.2,78.7
shift,req_in_agent,input,core_clk,690,u_bank_3 slow req_in_agent[0],60,u_bank_5 fast req_in_agent[3],689.5,391.6,139.4,60.5,2500,0,1810.5,60.5
shift,req_in_attr,input,core_clk,690,u_bank_2 slow req_in_attr[8],65,u_bank_5 fast req_in_attr[2],690.0,392.5,154.2,65.1,2500,0,1810.0,65.1
shift,req_in_kind,input,core_clk,670,u_bank_3 slow req_in_kind[0],80,u_bank_5 fast req_in_kind[0],669.9,376.4,181.0,80.5,2500,0,1830.1,80.5
shift,req_in_lane,input,core_clk,618,u_bank_7 slow req_in_lane[0],106,u_bank_0 fast req_in_lane[0],617.0,383.5,222.6,106.5,2500,0,1883.0,106.5
shift,req_in_offset,input,core_clk,695,u_bank_7 slow req_in_offset[12],68,u_bank_5 fast req_in_offset[11],694.2,412.0,153.8,68.5,2500,0,1805.8,68.5
shift,req_in_opcode,input,core_clk,684,u_bank_2 slow req_in_opcode[2],67,u_bank_5 fast req_in_opcode[3],683.4,384.6,153.4,67.6,2500,0,1816.6,67.6
shift,req_in_requester,input,core_clk,678,u_bank_2 slow req_in_requester[4],55,u_bank_5 fast req_in_requester[3],677.7,392.3,133.6,55.3,2500,0,1822.3,55.3
shift,req_in_requester_valid,input,core_clk,688,u_bank_2 slow req_in_requester_valid,48,u_bank_5 fast req_in_requester_valid,687.7,389.5,121.4,48.5,2500,0,1812.3,48.5
shift,req_in_set,input,core_clk,676,u_bank_3 slow req_in_set[4],62,u_bank_4 fast req_in_set[0],675.3,414.2,147.1,62.9,2500,0,1824.7,62.9
shift,req_in_tag,input,core_clk,677,u_bank_3 slow req_in_tag[12],64,u_bank_4 fast req_in_tag[2],676.6,412.1,151.8,64.9,2500,0,1823.4,64.9
shift,req_in_txn,input,core_clk,683,u_bank_2 slow req_in_txn[5],64,u_bank_5 fast req_in_txn[2],682.7,391.3,147.8,64.7,2500,0,1817.3,64.7
shift,req_in_valid,input,core_clk,661,u_bank_7 slow req_in_valid,101,u_bank_0 fast req_in_valid,660.4,403.6,212.9,102.0,2500,0,1839.6,102.0
shift,req_in_wait,input,core_clk,664,u_bank_6 slow req_in_wait[0],81,u_bank_5 fast req_in_wait[1],663.8,388.1,186.3,81.7,2500,0,1836.2,81.7
shift,rsp_in_index,input,core_clk,690,u_bank_4 slow rsp_in_index[6],65,u_bank_7 fast rsp_in_index[1],689.6,355.7,152.9,65.1,2500,0,1810.4,65.1
shift,rsp_in_kind,input,core_clk,635,u_bank_0 slow rsp_in_kind,75,u_bank_7 fast rsp_in_kind,634.6,334.9,170.2,75.2,2500,0,1865.4,75.2
shift,rsp_in_lane,input,core_clk,650,u_bank_4 slow rsp_in_lane[0],93,u_bank_2 fast rsp_in_lane[0],649.9,324.8,211.2,93.6,2500,0,1850.1,93.6
shift,rsp_in_status,input,core_clk,676,u_bank_0 slow rsp_in_status[0],65,u_bank_7 fast rsp_in_status[0],675.1,366.9,147.8,65.7,2500,0,1824.9,65.7
shift,rsp_in_user,input,core_clk,674,u_bank_4 slow rsp_in_user[2],67,u_bank_7 fast rsp_in_user[0],673.1,359.3,149.9,67.1,2500,0,1826.9,67.1
shift,rsp_in_valid,input,core_clk,688,u_bank_4 slow rsp_in_valid,127,u_bank_6 fast rsp_in_valid,687.0,360.2,285.0,127.4,2500,0,1813.0,127.4
shift,rsp_in_wait,input,core_clk,684,u_bank_4 slow rsp_in_wait[1],68,u_bank_7 fast rsp_in_wait[1],683.1,359.8,152.8,68.9,2500,0,1816.9,68.9
shift,scan_en,input,core_clk,none,no timed path,none,no timed path,none,none,none,none,2500,0,none,none
shift,scan_in,input,core_clk,2908,u_bank_7 slow scan_in[0],63,u_bank_2 fast scan_in[2],2907.7,2772.4,109.2,63.6,2998,0,90.3,63.6
shift,complete_post,output,core_clk,268,u_bank_0 slow complete_post,-54,u_bank_3 slow complete_post,267.0,199.0,-53.3,-26.5,2500,-94,2233.0,40.7
shift,cq_credit,output,core_clk,211,u_bank_6 slow cq_credit,-41,u_bank_0 slow cq_credit,210.6,147.6,-40.2,-19.6,2500,-81,2289.4,40.8
shift,ecc_double,output,core_clk,166,u_bank_4 slow ecc_double,-22,u_bank_1 slow ecc_double,165.2,129.5,-21.7,-3.0,2500,-62,2334.8,40.3
shift,ecc_set,output,core_clk,134,u_bank_3 slow ecc_set[1],-80,u_bank_2 slow ecc_set[3],133.5,98.0,-79.2,-38.0,2500,-120,2366.5,40.8
shift,ecc_valid,output,core_clk,173,u_bank_3 slow ecc_valid,-16,u_bank_6 slow ecc_valid,172.8,132.2,-15.3,-3.6,2500,-56,2327.2,40.7
shift,ecc_way,output,core_clk,133,u_bank_4 slow ecc_way[0],-79,u_bank_2 slow ecc_way[0],132.4,95.3,-78.9,-37.8,2500,-119,2367.6,40.1
shift,init_done,output,core_clk,320,u_bank_3 slow init_done,12,u_bank_5 fast init_done,319.6,217.6,13.8,12.3,2500,-28,2180.4,40.3
shift,maint_busy,output,core_clk,227,u_bank_3 slow maint_busy,11,u_bank_2 fast maint_busy,226.5,174.0,23.6,11.4,2500,-38,2273.5,49.4
shift,miss_set,output,core_clk,432,u_bank_3 slow miss_set[7],30,u_bank_5 fast miss_set[6],431.2,278.0,48.2,30.1,2500,-20,2068.8,50.1
shift,miss_tag,output,core_clk,502,u_bank_3 slow miss_tag[4],29,u_bank_5 fast miss_tag[8],501.1,301.2,41.4,29.6,2500,-20,1998.9,49.6
shift,miss_valid,output,core_clk,654,u_bank_4 slow miss_valid,53,u_bank_5 fast miss_valid,653.1,381.4,86.9,53.2,2500,0,1846.9,53.2
shift,replay_post,output,core_clk,288,u_bank_3 slow replay_post,-52,u_bank_5 slow replay_post,287.5,199.2,-51.9,-25.5,2500,-92,2212.5,40.1
shift,req_out_data,output,core_clk,551,u_bank_4 slow req_out_data[6],62,u_bank_6 fast req_out_data[58],550.7,360.9,95.5,62.7,2500,0,1949.3,62.7
shift,req_out_lane,output,core_clk,711,u_bank_4 slow req_out_lane[1],101,u_bank_6 fast req_out_lane[1],710.4,467.1,171.5,101.4,2500,0,1789.6,101.4
shift,req_out_valid,output,core_clk,698,u_bank_1 slow req_out_valid,102,u_bank_6 fast req_out_valid,697.6,451.0,187.7,102.2,2500,0,1802.4,102.2
shift,req_out_wait,output,core_clk,637,u_bank_4 slow req_out_wait[0],88,u_bank_2 fast req_out_wait[0],636.3,432.9,151.6,88.8,2500,0,1863.7,88.8
shift,rsp_out_data,output,core_clk,569,u_bank_7 slow rsp_out_data[21],88,u_bank_1 fast rsp_out_data[9],568.7,371.2,146.4,88.9,2500,0,1931.3,88.9
shift,rsp_out_lane,output,core_clk,721,u_bank_6 slow rsp_out_lane[1],110,u_bank_1 fast rsp_out_lane[0],720.7,448.1,213.3,110.7,2500,0,1779.3,110.7
shift,rsp_out_valid,output,core_clk,709,u_bank_7 slow rsp_out_valid,111,u_bank_1 fast rsp_out_valid,708.9,466.6,215.0,111.5,2500,0,1791.1,111.5
shift,rsp_out_wait,output,core_clk,680,u_bank_3 slow rsp_out_wait[1],86,u_bank_1 fast rsp_out_wait[0],679.4,435.1,152.8,86.7,2500,0,1820.6,86.7
shift,scan_out,output,core_clk,2862,u_bank_7 slow scan_out[3],92,u_bank_2 fast scan_out[0],2861.5,2772.5,134.9,92.3,2952,0,90.5,92.3
