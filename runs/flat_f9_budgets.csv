# Written by scripts/bank_budgets.py (make check-flat) from the flat timing reports of run F9, both modes at both corners
Mode,Pin group,Direction,Clock,Max (ps),Worst for max,Min (ps),Worst for min,Max slow (ps),Max fast (ps),Min slow (ps),Min fast (ps),Budget max (ps),Budget min (ps),Least setup margin (ps),Least hold margin (ps)
func,core_rst_n,input,core_clk,213,u_bank_0 slow core_rst_n,23,u_bank_3 fast core_rst_n,212.3,105.7,71.7,23.0,230,-17,17.7,40.0
func,maint_frame,input,core_clk,624,u_bank_0 slow maint_frame[11],48,u_bank_2 fast maint_frame[15],623.1,346.2,116.5,48.9,700,-1,76.9,49.9
func,maint_inject_bit_a,input,core_clk,538,u_bank_3 slow maint_inject_bit_a[3],46,u_bank_6 fast maint_inject_bit_a[0],537.8,294.0,118.2,46.7,700,0,162.2,46.7
func,maint_inject_bit_b,input,core_clk,491,u_bank_4 slow maint_inject_bit_b[5],47,u_bank_6 fast maint_inject_bit_b[3],490.3,287.8,121.9,47.2,700,0,209.7,47.2
func,maint_inject_mode,input,core_clk,492,u_bank_0 slow maint_inject_mode[1],49,u_bank_2 fast maint_inject_mode[0],491.1,273.4,116.2,49.6,700,0,208.9,49.6
func,maint_node,input,core_clk,567,u_bank_0 slow maint_node[6],57,u_bank_6 fast maint_node[2],566.8,315.9,131.7,57.4,700,-2,133.2,59.4
func,maint_op,input,core_clk,447,u_bank_0 slow maint_op[0],49,u_bank_6 fast maint_op[0],446.0,259.9,126.6,49.9,700,0,254.0,49.9
func,maint_perm,input,core_clk,558,u_bank_0 slow maint_perm[3],48,u_bank_2 fast maint_perm[2],557.2,327.8,119.5,48.7,700,0,142.8,48.7
func,miss_ready,input,core_clk,456,u_bank_2 slow miss_ready,92,u_bank_5 fast miss_ready,455.4,269.8,198.5,92.1,700,0,244.6,92.1
func,req_in_agent,input,core_clk,665,u_bank_7 slow req_in_agent[4],62,u_bank_1 fast req_in_agent[0],664.4,393.9,143.4,62.6,700,0,35.6,62.6
func,req_in_attr,input,core_clk,682,u_bank_7 slow req_in_attr[10],64,u_bank_5 fast req_in_attr[5],681.6,413.4,150.9,64.1,701,0,19.4,64.1
func,req_in_kind,input,core_clk,693,u_bank_7 slow req_in_kind[0],80,u_bank_1 fast req_in_kind[0],692.2,393.6,178.1,80.6,700,0,7.8,80.6
func,req_in_lane,input,core_clk,637,u_bank_3 slow req_in_lane[0],115,u_bank_0 fast req_in_lane[0],636.2,390.9,239.4,115.6,700,0,63.8,115.6
func,req_in_offset,input,core_clk,710,u_bank_7 slow req_in_offset[1],66,u_bank_4 fast req_in_offset[18],709.2,418.9,148.3,66.4,716,0,6.8,66.4
func,req_in_opcode,input,core_clk,690,u_bank_3 slow req_in_opcode[5],65,u_bank_5 fast req_in_opcode[1],689.2,409.9,155.2,65.6,706,0,16.8,65.6
func,req_in_requester,input,core_clk,682,u_bank_7 slow req_in_requester[5],57,u_bank_5 fast req_in_requester[3],681.1,408.1,134.6,57.0,700,0,18.9,57.0
func,req_in_requester_valid,input,core_clk,665,u_bank_7 slow req_in_requester_valid,56,u_bank_5 fast req_in_requester_valid,664.8,398.5,136.4,56.2,700,0,35.2,56.2
func,req_in_set,input,core_clk,683,u_bank_6 slow req_in_set[3],72,u_bank_4 fast req_in_set[0],682.6,413.7,166.5,72.1,705,0,22.4,72.1
func,req_in_tag,input,core_clk,691,u_bank_7 slow req_in_tag[8],57,u_bank_4 fast req_in_tag[6],690.8,416.1,135.4,57.5,708,0,17.2,57.5
func,req_in_txn,input,core_clk,683,u_bank_7 slow req_in_txn[2],69,u_bank_5 fast req_in_txn[2],682.5,390.9,149.4,69.3,701,0,18.5,69.3
func,req_in_valid,input,core_clk,672,u_bank_6 slow req_in_valid,105,u_bank_0 fast req_in_valid,671.2,392.0,219.0,105.1,700,0,28.8,105.1
func,req_in_wait,input,core_clk,672,u_bank_7 slow req_in_wait[0],80,u_bank_5 fast req_in_wait[1],671.2,413.0,174.1,80.5,700,0,28.8,80.5
func,rsp_in_index,input,core_clk,690,u_bank_0 slow rsp_in_index[0],59,u_bank_7 fast rsp_in_index[2],689.8,369.7,138.6,59.6,700,0,10.2,59.6
func,rsp_in_kind,input,core_clk,676,u_bank_0 slow rsp_in_kind,65,u_bank_7 fast rsp_in_kind,675.8,365.9,147.1,65.4,700,0,24.2,65.4
func,rsp_in_lane,input,core_clk,630,u_bank_4 slow rsp_in_lane[0],92,u_bank_2 fast rsp_in_lane[0],629.2,335.2,200.3,92.2,700,0,70.8,92.2
func,rsp_in_status,input,core_clk,679,u_bank_4 slow rsp_in_status[1],67,u_bank_7 fast rsp_in_status[1],678.6,364.0,151.9,67.9,700,0,21.4,67.9
func,rsp_in_user,input,core_clk,675,u_bank_0 slow rsp_in_user[0],64,u_bank_7 fast rsp_in_user[0],674.5,369.5,146.2,64.6,700,0,25.5,64.6
func,rsp_in_valid,input,core_clk,684,u_bank_0 slow rsp_in_valid,128,u_bank_2 fast rsp_in_valid,683.9,372.3,280.3,128.5,700,0,16.1,128.5
func,rsp_in_wait,input,core_clk,674,u_bank_0 slow rsp_in_wait[1],74,u_bank_7 fast rsp_in_wait[1],673.3,363.0,163.5,74.3,700,0,26.7,74.3
func,scan_en,input,core_clk,none,no timed path,none,no timed path,none,none,none,none,100,0,none,none
func,scan_in,input,core_clk,530,u_bank_7 slow scan_in[1],76,u_bank_2 fast scan_in[3],529.6,397.7,120.1,76.1,540,0,10.4,76.1
func,complete_post,output,core_clk,312,u_bank_0 slow complete_post,-65,u_bank_3 slow complete_post,311.1,201.2,-65.0,-36.0,370,-50,58.9,-15.0
func,cq_credit,output,core_clk,241,u_bank_7 slow cq_credit,-56,u_bank_0 slow cq_credit,240.9,153.9,-55.3,-32.3,331,-54,90.1,-1.3
func,ecc_double,output,core_clk,180,u_bank_7 slow ecc_double,-70,u_bank_1 slow ecc_double,179.5,125.6,-69.0,-32.8,233,-80,53.5,11.0
func,ecc_set,output,core_clk,122,u_bank_0 slow ecc_set[4],-98,u_bank_2 slow ecc_set[0],121.4,94.4,-97.1,-53.5,173,-96,51.6,-1.1
func,ecc_valid,output,core_clk,180,u_bank_3 slow ecc_valid,-38,u_bank_6 slow ecc_valid,179.1,123.1,-37.1,-24.2,270,-28,90.9,-9.1
func,ecc_way,output,core_clk,133,u_bank_0 slow ecc_way[1],-92,u_bank_5 slow ecc_way[1],132.4,104.4,-91.4,-49.2,172,-96,39.6,4.6
func,init_done,output,core_clk,375,u_bank_3 slow init_done,-36,u_bank_5 slow init_done,375.0,211.8,-35.4,-18.9,442,-23,67.0,-12.4
func,maint_busy,output,core_clk,231,u_bank_5 slow maint_busy,-7,u_bank_6 fast maint_busy,230.5,131.1,-2.0,-6.1,305,0,74.5,-6.1
func,miss_set,output,core_clk,436,u_bank_0 slow miss_set[0],8,u_bank_5 fast miss_set[2],435.2,266.4,23.5,8.8,534,0,98.8,8.8
func,miss_tag,output,core_clk,502,u_bank_3 slow miss_tag[1],0,u_bank_5 slow miss_tag[8],501.2,299.2,0.4,3.6,556,0,54.8,0.4
func,miss_valid,output,core_clk,682,u_bank_2 slow miss_valid,2,u_bank_5 fast miss_valid,681.7,374.0,10.0,2.6,747,0,65.3,2.6
func,replay_post,output,core_clk,310,u_bank_3 slow replay_post,-77,u_bank_5 slow replay_post,309.2,184.6,-76.3,-41.7,385,-50,75.8,-26.3
func,req_out_data,output,core_clk,540,u_bank_4 slow req_out_data[11],-3,u_bank_6 slow req_out_data[73],539.5,358.3,-2.7,9.1,593,0,53.5,-2.7
func,req_out_lane,output,core_clk,733,u_bank_0 slow req_out_lane[0],39,u_bank_6 fast req_out_lane[0],732.1,455.9,64.5,39.4,784,0,51.9,39.4
func,req_out_valid,output,core_clk,714,u_bank_4 slow req_out_valid,44,u_bank_6 fast req_out_valid,713.1,465.9,73.0,44.3,767,0,53.9,44.3
func,req_out_wait,output,core_clk,666,u_bank_0 slow req_out_wait[0],52,u_bank_2 fast req_out_wait[1],665.8,408.7,89.6,52.1,736,0,70.2,52.1
func,rsp_out_data,output,core_clk,558,u_bank_3 slow rsp_out_data[18],-40,u_bank_1 slow rsp_out_data[6],557.2,357.5,-39.1,-15.6,660,-22,102.8,-17.1
func,rsp_out_lane,output,core_clk,729,u_bank_2 slow rsp_out_lane[0],19,u_bank_1 fast rsp_out_lane[1],728.6,444.8,27.2,19.1,772,0,43.4,19.1
func,rsp_out_valid,output,core_clk,710,u_bank_2 slow rsp_out_valid,21,u_bank_1 fast rsp_out_valid,709.2,445.5,31.4,21.6,749,0,39.8,21.6
func,rsp_out_wait,output,core_clk,699,u_bank_7 slow rsp_out_wait[0],87,u_bank_1 fast rsp_out_wait[0],698.4,440.2,149.9,87.9,744,0,45.6,87.9
func,scan_out,output,core_clk,406,u_bank_4 slow scan_out[2],76,u_bank_2 fast scan_out[0],405.0,317.6,113.4,76.4,472,0,67.0,76.4
shift,core_rst_n,input,core_clk,213,u_bank_0 slow core_rst_n,20,u_bank_3 fast core_rst_n,212.3,103.4,70.2,20.5,2500,-21,2287.7,41.5
shift,maint_frame,input,core_clk,623,u_bank_0 slow maint_frame[11],46,u_bank_2 fast maint_frame[15],623.0,343.9,115.0,46.4,2500,-4,1877.0,50.4
shift,maint_inject_bit_a,input,core_clk,538,u_bank_3 slow maint_inject_bit_a[3],44,u_bank_6 fast maint_inject_bit_a[0],537.7,291.7,116.7,44.2,2500,-3,1962.3,47.2
shift,maint_inject_bit_b,input,core_clk,491,u_bank_4 slow maint_inject_bit_b[5],44,u_bank_6 fast maint_inject_bit_b[3],490.2,285.5,120.4,44.7,2500,0,2009.8,44.7
shift,maint_inject_mode,input,core_clk,492,u_bank_0 slow maint_inject_mode[1],47,u_bank_2 fast maint_inject_mode[0],491.0,271.1,114.8,47.1,2500,0,2009.0,47.1
shift,maint_node,input,core_clk,567,u_bank_0 slow maint_node[6],54,u_bank_6 fast maint_node[2],566.7,313.6,130.2,54.9,2500,-6,1933.3,60.9
shift,maint_op,input,core_clk,446,u_bank_0 slow maint_op[0],47,u_bank_6 fast maint_op[0],445.9,257.6,125.1,47.4,2500,0,2054.1,47.4
shift,maint_perm,input,core_clk,558,u_bank_0 slow maint_perm[3],46,u_bank_2 fast maint_perm[2],557.1,325.5,118.0,46.2,2500,0,1942.9,46.2
shift,miss_ready,input,core_clk,456,u_bank_2 slow miss_ready,89,u_bank_5 fast miss_ready,455.3,267.5,197.0,89.6,2500,0,2044.7,89.6
shift,req_in_agent,input,core_clk,665,u_bank_7 slow req_in_agent[4],60,u_bank_1 fast req_in_agent[0],664.3,391.5,142.0,60.1,2500,0,1835.7,60.1
shift,req_in_attr,input,core_clk,682,u_bank_7 slow req_in_attr[10],61,u_bank_5 fast req_in_attr[5],681.5,411.1,149.4,61.6,2500,0,1818.5,61.6
shift,req_in_kind,input,core_clk,693,u_bank_7 slow req_in_kind[0],78,u_bank_1 fast req_in_kind[0],692.0,391.3,176.6,78.1,2500,0,1808.0,78.1
shift,req_in_lane,input,core_clk,637,u_bank_3 slow req_in_lane[0],113,u_bank_0 fast req_in_lane[0],636.1,388.6,237.9,113.1,2500,0,1863.9,113.1
shift,req_in_offset,input,core_clk,710,u_bank_7 slow req_in_offset[1],63,u_bank_4 fast req_in_offset[18],709.1,416.6,146.8,63.9,2500,0,1790.9,63.9
shift,req_in_opcode,input,core_clk,690,u_bank_3 slow req_in_opcode[5],63,u_bank_5 fast req_in_opcode[1],689.1,407.6,153.8,63.1,2500,0,1810.9,63.1
shift,req_in_requester,input,core_clk,681,u_bank_7 slow req_in_requester[5],54,u_bank_5 fast req_in_requester[3],681.0,405.8,133.2,54.5,2500,0,1819.0,54.5
shift,req_in_requester_valid,input,core_clk,665,u_bank_7 slow req_in_requester_valid,53,u_bank_5 fast req_in_requester_valid,664.7,396.2,135.0,53.7,2500,0,1835.3,53.7
shift,req_in_set,input,core_clk,683,u_bank_6 slow req_in_set[3],69,u_bank_4 fast req_in_set[0],682.5,411.4,165.0,69.6,2500,0,1817.5,69.6
shift,req_in_tag,input,core_clk,691,u_bank_7 slow req_in_tag[8],55,u_bank_4 fast req_in_tag[6],690.7,413.8,133.9,55.0,2500,0,1809.3,55.0
shift,req_in_txn,input,core_clk,683,u_bank_7 slow req_in_txn[2],66,u_bank_5 fast req_in_txn[2],682.4,388.6,148.0,66.8,2500,0,1817.6,66.8
shift,req_in_valid,input,core_clk,672,u_bank_6 slow req_in_valid,102,u_bank_0 fast req_in_valid,671.1,389.7,217.6,102.5,2500,0,1828.9,102.5
shift,req_in_wait,input,core_clk,672,u_bank_7 slow req_in_wait[0],78,u_bank_5 fast req_in_wait[1],671.1,410.7,172.6,78.0,2500,0,1828.9,78.0
shift,rsp_in_index,input,core_clk,690,u_bank_0 slow rsp_in_index[0],57,u_bank_7 fast rsp_in_index[2],689.7,367.3,137.1,57.0,2500,0,1810.3,57.0
shift,rsp_in_kind,input,core_clk,676,u_bank_0 slow rsp_in_kind,62,u_bank_7 fast rsp_in_kind,675.8,363.5,145.7,62.9,2500,0,1824.2,62.9
shift,rsp_in_lane,input,core_clk,630,u_bank_4 slow rsp_in_lane[0],89,u_bank_2 fast rsp_in_lane[0],629.1,332.9,198.8,89.7,2500,0,1870.9,89.7
shift,rsp_in_status,input,core_clk,679,u_bank_4 slow rsp_in_status[1],65,u_bank_7 fast rsp_in_status[1],678.5,361.7,150.4,65.4,2500,0,1821.5,65.4
shift,rsp_in_user,input,core_clk,675,u_bank_0 slow rsp_in_user[0],62,u_bank_7 fast rsp_in_user[0],674.4,367.2,144.7,62.0,2500,0,1825.6,62.0
shift,rsp_in_valid,input,core_clk,684,u_bank_0 slow rsp_in_valid,125,u_bank_2 fast rsp_in_valid,683.8,370.0,278.8,126.0,2500,0,1816.2,126.0
shift,rsp_in_wait,input,core_clk,674,u_bank_0 slow rsp_in_wait[1],71,u_bank_7 fast rsp_in_wait[1],673.2,360.7,162.0,71.8,2500,0,1826.8,71.8
shift,scan_en,input,core_clk,none,no timed path,none,no timed path,none,none,none,none,2500,0,none,none
shift,scan_in,input,core_clk,2930,u_bank_7 slow scan_in[1],71,u_bank_2 fast scan_in[3],2929.0,2793.1,118.4,71.8,2928,0,-1.0,71.8
shift,complete_post,output,core_clk,312,u_bank_0 slow complete_post,-64,u_bank_3 slow complete_post,311.2,203.5,-63.5,-33.5,2500,-46,2188.8,-17.5
shift,cq_credit,output,core_clk,278,u_bank_7 slow cq_credit,-54,u_bank_0 slow cq_credit,277.1,179.2,-53.8,-29.8,2500,-50,2222.9,-3.8
shift,ecc_double,output,core_clk,180,u_bank_7 slow ecc_double,-68,u_bank_1 slow ecc_double,179.6,127.9,-67.6,-30.3,2500,-76,2320.4,8.4
shift,ecc_set,output,core_clk,122,u_bank_0 slow ecc_set[4],-96,u_bank_2 slow ecc_set[0],121.5,96.8,-95.6,-51.0,2500,-92,2378.5,-3.6
shift,ecc_valid,output,core_clk,207,u_bank_3 slow ecc_valid,-36,u_bank_6 slow ecc_valid,206.5,130.7,-35.6,-21.7,2500,-25,2293.5,-10.6
shift,ecc_way,output,core_clk,133,u_bank_0 slow ecc_way[1],-90,u_bank_5 slow ecc_way[1],132.5,106.7,-90.0,-46.7,2500,-92,2367.5,2.0
shift,init_done,output,core_clk,376,u_bank_3 slow init_done,-34,u_bank_5 slow init_done,375.1,214.1,-34.0,-16.4,2500,-20,2124.9,-14.0
shift,maint_busy,output,core_clk,265,u_bank_5 slow maint_busy,-4,u_bank_6 fast maint_busy,264.6,159.6,-0.5,-3.6,2500,-10,2235.4,6.4
shift,miss_set,output,core_clk,436,u_bank_0 slow miss_set[0],11,u_bank_5 fast miss_set[2],435.3,268.7,24.9,11.3,2500,0,2064.7,11.3
shift,miss_tag,output,core_clk,502,u_bank_3 slow miss_tag[1],1,u_bank_5 slow miss_tag[8],501.3,301.6,1.9,6.1,2500,0,1998.7,1.9
shift,miss_valid,output,core_clk,682,u_bank_2 slow miss_valid,5,u_bank_5 fast miss_valid,681.8,376.3,11.4,5.1,2500,0,1818.2,5.1
shift,replay_post,output,core_clk,310,u_bank_3 slow replay_post,-75,u_bank_5 slow replay_post,309.3,186.9,-74.8,-39.2,2500,-47,2190.7,-27.8
shift,req_out_data,output,core_clk,547,u_bank_4 slow req_out_data[11],41,u_bank_6 fast req_out_data[58],546.4,360.6,62.8,41.6,2500,0,1953.6,41.6
shift,req_out_lane,output,core_clk,733,u_bank_0 slow req_out_lane[0],71,u_bank_3 fast req_out_lane[1],732.2,458.2,132.7,71.1,2500,0,1767.8,71.1
shift,req_out_valid,output,core_clk,714,u_bank_4 slow req_out_valid,72,u_bank_3 fast req_out_valid,713.2,468.2,138.5,72.1,2500,0,1786.8,72.1
shift,req_out_wait,output,core_clk,666,u_bank_0 slow req_out_wait[0],44,u_bank_2 fast req_out_wait[1],665.9,411.0,76.2,44.4,2500,0,1834.1,44.4
shift,rsp_out_data,output,core_clk,558,u_bank_3 slow rsp_out_data[18],65,u_bank_1 fast rsp_out_data[32],557.3,359.8,101.5,65.3,2500,0,1942.7,65.3
shift,rsp_out_lane,output,core_clk,729,u_bank_2 slow rsp_out_lane[0],97,u_bank_1 fast rsp_out_lane[0],728.7,447.1,169.0,97.4,2500,0,1771.3,97.4
shift,rsp_out_valid,output,core_clk,710,u_bank_2 slow rsp_out_valid,99,u_bank_1 fast rsp_out_valid,709.3,447.8,179.4,99.8,2500,0,1790.7,99.8
shift,rsp_out_wait,output,core_clk,699,u_bank_7 slow rsp_out_wait[0],80,u_bank_1 fast rsp_out_wait[0],698.5,442.5,136.5,80.5,2500,0,1801.5,80.5
shift,scan_out,output,core_clk,2806,u_bank_4 slow scan_out[2],80,u_bank_2 fast scan_out[0],2805.6,2722.2,115.1,80.7,2884,0,78.4,80.7
