// Gatineau-ATG top: eight translation banks around the spine scheduling, fill and control logic.
module atg_top (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  // WEST PORT
  input  logic [3:0]   west_req_valid,
  output logic [3:0]   west_req_ready,
  input  logic [319:0] west_req_data,
  output logic [3:0]   west_rsp_valid,
  output logic [159:0] west_rsp_data,
  input  logic [3:0]   west_rsp_credit,

  // EAST PORT
  output logic [3:0]   east_req_valid,
  output logic [319:0] east_req_data,
  input  logic [3:0]   east_req_credit,
  input  logic [3:0]   east_rsp_valid,
  output logic [3:0]   east_rsp_ready,
  input  logic [159:0] east_rsp_data,

  // FILL PORT
  output logic         fill_req_valid,
  input  logic         fill_req_ready,
  output logic [26:0]  fill_req_window,
  input  logic         fill_rsp_valid,
  output logic         fill_rsp_ready,
  input  logic [26:0]  fill_rsp_window,
  input  logic         fill_rsp_found,
  input  logic [9:0]   fill_rsp_node,
  input  logic [20:0]  fill_rsp_frame,
  input  logic [3:0]   fill_rsp_perm,

  // AXI4-LITE CONFIGURATION PORT
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0]  scan_in,                   // top chains [39:32] are stitched by the flow
  // verilator lint_on UNUSEDSIGNAL
  output logic [39:0]  scan_out
);

  // RESETS
  logic       core_reset_n;
  logic       cfg_reset_n;
  logic [7:0] bank_reset_n;

  atg_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  atg_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_reset_n)
  );

  // One register a bank, placed at its column. keep stops synthesis from merging the eight.
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank_reset
    (* keep *)
    always_ff @(posedge core_clk) begin
      bank_reset_n[bank] <= core_reset_n;
    end
  end

  // BANK SIGNALS
  logic [7:0]   bank_req_in_valid;
  logic [15:0]  bank_req_in_kind;
  logic [15:0]  bank_req_in_lane;
  logic [15:0]  bank_req_in_wait;
  logic [47:0]  bank_req_in_opcode;
  logic [47:0]  bank_req_in_agent;
  logic [63:0]  bank_req_in_txn;
  logic [95:0]  bank_req_in_attr;
  logic [79:0]  bank_req_in_requester;
  logic [7:0]   bank_req_in_requester_valid;
  logic [127:0] bank_req_in_tag;
  logic [63:0]  bank_req_in_set;
  logic [167:0] bank_req_in_offset;
  logic [15:0]  bank_maint_op;
  logic [79:0]  bank_maint_node;
  logic [167:0] bank_maint_frame;
  logic [31:0]  bank_maint_perm;
  logic [15:0]  bank_maint_inject_mode;
  logic [47:0]  bank_maint_inject_bit_a;
  logic [47:0]  bank_maint_inject_bit_b;
  logic [7:0]   bank_req_out_valid;
  logic [15:0]  bank_req_out_lane;
  logic [15:0]  bank_req_out_wait;
  logic [639:0] bank_req_out_data;
  logic [7:0]   bank_rsp_in_valid;
  logic [7:0]   bank_rsp_in_kind;
  logic [15:0]  bank_rsp_in_lane;
  logic [15:0]  bank_rsp_in_wait;
  logic [55:0]  bank_rsp_in_index;
  logic [15:0]  bank_rsp_in_status;
  logic [47:0]  bank_rsp_in_user;
  logic [7:0]   bank_rsp_out_valid;
  logic [15:0]  bank_rsp_out_lane;
  logic [15:0]  bank_rsp_out_wait;
  logic [319:0] bank_rsp_out_data;
  logic [7:0]   replay_post;
  logic [7:0]   complete_post;
  logic [7:0]   cq_credit;
  logic [7:0]   miss_valid;
  logic [7:0]   miss_ready;
  logic [127:0] miss_tag;
  logic [63:0]  miss_set;
  logic [7:0]   ecc_valid;
  logic [7:0]   ecc_double;
  logic [63:0]  ecc_set;
  logic [15:0]  ecc_way;
  logic [7:0]   init_done;
  logic [7:0]   maint_busy;

  // SPINE SIGNALS
  logic         all_ready;
  logic [3:0]   west_credit_return;
  logic [3:0]   east_credit_return;
  logic [23:0]  remap_read_agent;
  logic [39:0]  remap_read_requester;
  logic [3:0]   remap_read_valid;
  logic         maint_req_valid;
  logic         maint_req_ready;
  logic [2:0]   maint_req_bank;
  logic [1:0]   maint_req_op;
  logic [7:0]   maint_req_set;
  logic [15:0]  maint_req_tag;
  logic [9:0]   maint_req_node;
  logic [20:0]  maint_req_frame;
  logic [3:0]   maint_req_perm;
  logic [1:0]   maint_req_inject_mode;
  logic [5:0]   maint_req_inject_bit_a;
  logic [5:0]   maint_req_inject_bit_b;
  logic [7:0]   maint_idle;
  logic [3:0]   lane_req_valid;
  logic [7:0]   lane_req_kind;
  logic [11:0]  lane_req_bank;
  logic [7:0]   lane_req_wait;
  logic [23:0]  lane_req_opcode;
  logic [23:0]  lane_req_agent;
  logic [31:0]  lane_req_txn;
  logic [47:0]  lane_req_attr;
  logic [39:0]  lane_req_requester;
  logic [3:0]   lane_req_requester_valid;
  logic [63:0]  lane_req_tag;
  logic [31:0]  lane_req_set;
  logic [83:0]  lane_req_offset;
  logic         maint_bus_valid;
  logic [2:0]   maint_bus_bank;
  logic [1:0]   maint_bus_op;
  logic [15:0]  maint_bus_tag;
  logic [7:0]   maint_bus_set;
  logic [9:0]   maint_bus_node;
  logic [20:0]  maint_bus_frame;
  logic [3:0]   maint_bus_perm;
  logic [1:0]   maint_bus_inject_mode;
  logic [5:0]   maint_bus_inject_bit_a;
  logic [5:0]   maint_bus_inject_bit_b;
  logic [3:0]   lane_req_ret_valid;
  logic [7:0]   lane_req_ret_wait;
  logic [319:0] lane_req_ret_data;
  logic [3:0]   lane_rsp_valid;
  logic [3:0]   lane_rsp_kind;
  logic [11:0]  lane_rsp_bank;
  logic [7:0]   lane_rsp_wait;
  logic [27:0]  lane_rsp_index;
  logic [7:0]   lane_rsp_status;
  logic [23:0]  lane_rsp_user;
  logic [3:0]   lane_rsp_ret_valid;
  logic [7:0]   lane_rsp_ret_wait;
  logic [159:0] lane_rsp_ret_data;

  // CONTROL SIGNALS
  logic         remap_write_enable;
  logic [5:0]   remap_write_agent;
  logic [9:0]   remap_write_requester;
  logic         remap_write_valid;
  logic [5:0]   remap_probe_agent;
  logic [9:0]   remap_probe_requester;
  logic         remap_probe_valid;
  logic [1:0]   inject_mode;
  logic [5:0]   inject_bit_a;
  logic [5:0]   inject_bit_b;
  logic         inject_take;
  logic         invalidate_start;
  logic [9:0]   invalidate_node;
  logic         invalidate_busy;
  logic         invalidate_done;

  // WEST END
  atg_ingress u_ingress (
    .core_clk                 (core_clk),
    .core_rst_n               (core_reset_n),
    .scan_en                  (scan_en),
    .all_ready                (all_ready),
    .west_req_valid           (west_req_valid),
    .west_req_ready           (west_req_ready),
    .west_req_data            (west_req_data),
    .west_rsp_valid           (west_rsp_valid),
    .west_rsp_data            (west_rsp_data),
    .west_rsp_credit          (west_rsp_credit),
    .west_credit_return       (west_credit_return),
    .east_credit_return       (east_credit_return),
    .remap_read_agent         (remap_read_agent),
    .remap_read_requester     (remap_read_requester),
    .remap_read_valid         (remap_read_valid),
    .maint_req_valid          (maint_req_valid),
    .maint_req_ready          (maint_req_ready),
    .maint_req_bank           (maint_req_bank),
    .maint_req_op             (maint_req_op),
    .maint_req_set            (maint_req_set),
    .maint_req_tag            (maint_req_tag),
    .maint_req_node           (maint_req_node),
    .maint_req_frame          (maint_req_frame),
    .maint_req_perm           (maint_req_perm),
    .maint_req_inject_mode    (maint_req_inject_mode),
    .maint_req_inject_bit_a   (maint_req_inject_bit_a),
    .maint_req_inject_bit_b   (maint_req_inject_bit_b),
    .maint_idle               (maint_idle),
    .replay_post              (replay_post),
    .cq_credit                (cq_credit),
    .maint_busy               (maint_busy),
    .lane_req_valid           (lane_req_valid),
    .lane_req_kind            (lane_req_kind),
    .lane_req_bank            (lane_req_bank),
    .lane_req_wait            (lane_req_wait),
    .lane_req_opcode          (lane_req_opcode),
    .lane_req_agent           (lane_req_agent),
    .lane_req_txn             (lane_req_txn),
    .lane_req_attr            (lane_req_attr),
    .lane_req_requester       (lane_req_requester),
    .lane_req_requester_valid (lane_req_requester_valid),
    .lane_req_tag             (lane_req_tag),
    .lane_req_set             (lane_req_set),
    .lane_req_offset          (lane_req_offset),
    .maint_bus_valid          (maint_bus_valid),
    .maint_bus_bank           (maint_bus_bank),
    .maint_bus_op             (maint_bus_op),
    .maint_bus_tag            (maint_bus_tag),
    .maint_bus_set            (maint_bus_set),
    .maint_bus_node           (maint_bus_node),
    .maint_bus_frame          (maint_bus_frame),
    .maint_bus_perm           (maint_bus_perm),
    .maint_bus_inject_mode    (maint_bus_inject_mode),
    .maint_bus_inject_bit_a   (maint_bus_inject_bit_a),
    .maint_bus_inject_bit_b   (maint_bus_inject_bit_b),
    .lane_rsp_ret_valid       (lane_rsp_ret_valid),
    .lane_rsp_ret_wait        (lane_rsp_ret_wait),
    .lane_rsp_ret_data        (lane_rsp_ret_data)
  );

  atg_remap_table u_remap_table (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .read_agent      (remap_read_agent),
    .read_requester  (remap_read_requester),
    .read_valid      (remap_read_valid),
    .probe_agent     (remap_probe_agent),
    .probe_requester (remap_probe_requester),
    .probe_valid     (remap_probe_valid),
    .write_enable    (remap_write_enable),
    .write_agent     (remap_write_agent),
    .write_requester (remap_write_requester),
    .write_valid     (remap_write_valid)
  );

  // EAST END
  atg_egress u_egress (
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .scan_en            (scan_en),
    .all_ready          (all_ready),
    .east_req_valid     (east_req_valid),
    .east_req_data      (east_req_data),
    .east_req_credit    (east_req_credit),
    .east_rsp_valid     (east_rsp_valid),
    .east_rsp_ready     (east_rsp_ready),
    .east_rsp_data      (east_rsp_data),
    .east_credit_return (east_credit_return),
    .west_credit_return (west_credit_return),
    .complete_post      (complete_post),
    .lane_req_ret_valid (lane_req_ret_valid),
    .lane_req_ret_wait  (lane_req_ret_wait),
    .lane_req_ret_data  (lane_req_ret_data),
    .lane_rsp_valid     (lane_rsp_valid),
    .lane_rsp_kind      (lane_rsp_kind),
    .lane_rsp_bank      (lane_rsp_bank),
    .lane_rsp_wait      (lane_rsp_wait),
    .lane_rsp_index     (lane_rsp_index),
    .lane_rsp_status    (lane_rsp_status),
    .lane_rsp_user      (lane_rsp_user)
  );

  // SPINE
  atg_request_crossbar u_request_crossbar (
    .core_clk                    (core_clk),
    .core_rst_n                  (core_reset_n),
    .lane_req_valid              (lane_req_valid),
    .lane_req_kind               (lane_req_kind),
    .lane_req_bank               (lane_req_bank),
    .lane_req_wait               (lane_req_wait),
    .lane_req_opcode             (lane_req_opcode),
    .lane_req_agent              (lane_req_agent),
    .lane_req_txn                (lane_req_txn),
    .lane_req_attr               (lane_req_attr),
    .lane_req_requester          (lane_req_requester),
    .lane_req_requester_valid    (lane_req_requester_valid),
    .lane_req_tag                (lane_req_tag),
    .lane_req_set                (lane_req_set),
    .lane_req_offset             (lane_req_offset),
    .maint_bus_valid             (maint_bus_valid),
    .maint_bus_bank              (maint_bus_bank),
    .maint_bus_op                (maint_bus_op),
    .maint_bus_tag               (maint_bus_tag),
    .maint_bus_set               (maint_bus_set),
    .maint_bus_node              (maint_bus_node),
    .maint_bus_frame             (maint_bus_frame),
    .maint_bus_perm              (maint_bus_perm),
    .maint_bus_inject_mode       (maint_bus_inject_mode),
    .maint_bus_inject_bit_a      (maint_bus_inject_bit_a),
    .maint_bus_inject_bit_b      (maint_bus_inject_bit_b),
    .bank_req_in_valid           (bank_req_in_valid),
    .bank_req_in_kind            (bank_req_in_kind),
    .bank_req_in_lane            (bank_req_in_lane),
    .bank_req_in_wait            (bank_req_in_wait),
    .bank_req_in_opcode          (bank_req_in_opcode),
    .bank_req_in_agent           (bank_req_in_agent),
    .bank_req_in_txn             (bank_req_in_txn),
    .bank_req_in_attr            (bank_req_in_attr),
    .bank_req_in_requester       (bank_req_in_requester),
    .bank_req_in_requester_valid (bank_req_in_requester_valid),
    .bank_req_in_tag             (bank_req_in_tag),
    .bank_req_in_set             (bank_req_in_set),
    .bank_req_in_offset          (bank_req_in_offset),
    .bank_maint_op               (bank_maint_op),
    .bank_maint_node             (bank_maint_node),
    .bank_maint_frame            (bank_maint_frame),
    .bank_maint_perm             (bank_maint_perm),
    .bank_maint_inject_mode      (bank_maint_inject_mode),
    .bank_maint_inject_bit_a     (bank_maint_inject_bit_a),
    .bank_maint_inject_bit_b     (bank_maint_inject_bit_b),
    .bank_req_out_valid          (bank_req_out_valid),
    .bank_req_out_lane           (bank_req_out_lane),
    .bank_req_out_wait           (bank_req_out_wait),
    .bank_req_out_data           (bank_req_out_data),
    .lane_req_ret_valid          (lane_req_ret_valid),
    .lane_req_ret_wait           (lane_req_ret_wait),
    .lane_req_ret_data           (lane_req_ret_data)
  );

  atg_response_crossbar u_response_crossbar (
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .lane_rsp_valid     (lane_rsp_valid),
    .lane_rsp_kind      (lane_rsp_kind),
    .lane_rsp_bank      (lane_rsp_bank),
    .lane_rsp_wait      (lane_rsp_wait),
    .lane_rsp_index     (lane_rsp_index),
    .lane_rsp_status    (lane_rsp_status),
    .lane_rsp_user      (lane_rsp_user),
    .bank_rsp_in_valid  (bank_rsp_in_valid),
    .bank_rsp_in_kind   (bank_rsp_in_kind),
    .bank_rsp_in_lane   (bank_rsp_in_lane),
    .bank_rsp_in_wait   (bank_rsp_in_wait),
    .bank_rsp_in_index  (bank_rsp_in_index),
    .bank_rsp_in_status (bank_rsp_in_status),
    .bank_rsp_in_user   (bank_rsp_in_user),
    .bank_rsp_out_valid (bank_rsp_out_valid),
    .bank_rsp_out_lane  (bank_rsp_out_lane),
    .bank_rsp_out_wait  (bank_rsp_out_wait),
    .bank_rsp_out_data  (bank_rsp_out_data),
    .lane_rsp_ret_valid (lane_rsp_ret_valid),
    .lane_rsp_ret_wait  (lane_rsp_ret_wait),
    .lane_rsp_ret_data  (lane_rsp_ret_data)
  );

  // FILL AND CONTROL
  atg_fill_unit u_fill_unit (
    .core_clk               (core_clk),
    .core_rst_n             (core_reset_n),
    .core_ready             (all_ready),
    .miss_valid             (miss_valid),
    .miss_ready             (miss_ready),
    .miss_tag               (miss_tag),
    .miss_set               (miss_set),
    .fill_req_valid         (fill_req_valid),
    .fill_req_ready         (fill_req_ready),
    .fill_req_window        (fill_req_window),
    .fill_rsp_valid         (fill_rsp_valid),
    .fill_rsp_ready         (fill_rsp_ready),
    .fill_rsp_window        (fill_rsp_window),
    .fill_rsp_found         (fill_rsp_found),
    .fill_rsp_node          (fill_rsp_node),
    .fill_rsp_frame         (fill_rsp_frame),
    .fill_rsp_perm          (fill_rsp_perm),
    .maint_req_valid        (maint_req_valid),
    .maint_req_ready        (maint_req_ready),
    .maint_req_bank         (maint_req_bank),
    .maint_req_op           (maint_req_op),
    .maint_req_set          (maint_req_set),
    .maint_req_tag          (maint_req_tag),
    .maint_req_node         (maint_req_node),
    .maint_req_frame        (maint_req_frame),
    .maint_req_perm         (maint_req_perm),
    .maint_req_inject_mode  (maint_req_inject_mode),
    .maint_req_inject_bit_a (maint_req_inject_bit_a),
    .maint_req_inject_bit_b (maint_req_inject_bit_b),
    .maint_idle             (maint_idle),
    .inject_mode            (inject_mode),
    .inject_bit_a           (inject_bit_a),
    .inject_bit_b           (inject_bit_b),
    .inject_take            (inject_take),
    .invalidate_start       (invalidate_start),
    .invalidate_node        (invalidate_node),
    .invalidate_busy        (invalidate_busy),
    .invalidate_done        (invalidate_done)
  );

  atg_control u_control (
    .core_clk              (core_clk),
    .core_rst_n            (core_reset_n),
    .cfg_clk               (cfg_clk),
    .cfg_rst_n             (cfg_reset_n),
    .test_mode             (test_mode),
    .axi_awvalid           (axi_awvalid),
    .axi_awready           (axi_awready),
    .axi_awaddr            (axi_awaddr),
    .axi_wvalid            (axi_wvalid),
    .axi_wready            (axi_wready),
    .axi_wdata             (axi_wdata),
    .axi_wstrb             (axi_wstrb),
    .axi_bvalid            (axi_bvalid),
    .axi_bready            (axi_bready),
    .axi_bresp             (axi_bresp),
    .axi_arvalid           (axi_arvalid),
    .axi_arready           (axi_arready),
    .axi_araddr            (axi_araddr),
    .axi_rvalid            (axi_rvalid),
    .axi_rready            (axi_rready),
    .axi_rdata             (axi_rdata),
    .axi_rresp             (axi_rresp),
    .init_done             (init_done),
    .ecc_valid             (ecc_valid),
    .ecc_double            (ecc_double),
    .ecc_set               (ecc_set),
    .ecc_way               (ecc_way),
    .all_ready             (all_ready),
    .remap_write_enable    (remap_write_enable),
    .remap_write_agent     (remap_write_agent),
    .remap_write_requester (remap_write_requester),
    .remap_write_valid     (remap_write_valid),
    .remap_probe_agent     (remap_probe_agent),
    .remap_probe_requester (remap_probe_requester),
    .remap_probe_valid     (remap_probe_valid),
    .inject_mode           (inject_mode),
    .inject_bit_a          (inject_bit_a),
    .inject_bit_b          (inject_bit_b),
    .inject_take           (inject_take),
    .invalidate_start      (invalidate_start),
    .invalidate_node       (invalidate_node),
    .invalidate_busy       (invalidate_busy),
    .invalidate_done       (invalidate_done)
  );

  // TRANSLATION BANKS
  atg_bank u_bank_0 (
    .core_clk               (core_clk),
    .core_rst_n             (bank_reset_n[0]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[3:0]),
    .scan_out               (scan_out[3:0]),
    .req_in_valid           (bank_req_in_valid[0]),
    .req_in_kind            (bank_req_in_kind[1:0]),
    .req_in_lane            (bank_req_in_lane[1:0]),
    .req_in_wait            (bank_req_in_wait[1:0]),
    .req_in_opcode          (bank_req_in_opcode[5:0]),
    .req_in_agent           (bank_req_in_agent[5:0]),
    .req_in_txn             (bank_req_in_txn[7:0]),
    .req_in_attr            (bank_req_in_attr[11:0]),
    .req_in_requester       (bank_req_in_requester[9:0]),
    .req_in_requester_valid (bank_req_in_requester_valid[0]),
    .req_in_tag             (bank_req_in_tag[15:0]),
    .req_in_set             (bank_req_in_set[7:0]),
    .req_in_offset          (bank_req_in_offset[20:0]),
    .maint_op               (bank_maint_op[1:0]),
    .maint_node             (bank_maint_node[9:0]),
    .maint_frame            (bank_maint_frame[20:0]),
    .maint_perm             (bank_maint_perm[3:0]),
    .maint_inject_mode      (bank_maint_inject_mode[1:0]),
    .maint_inject_bit_a     (bank_maint_inject_bit_a[5:0]),
    .maint_inject_bit_b     (bank_maint_inject_bit_b[5:0]),
    .req_out_valid          (bank_req_out_valid[0]),
    .req_out_lane           (bank_req_out_lane[1:0]),
    .req_out_wait           (bank_req_out_wait[1:0]),
    .req_out_data           (bank_req_out_data[79:0]),
    .rsp_in_valid           (bank_rsp_in_valid[0]),
    .rsp_in_kind            (bank_rsp_in_kind[0]),
    .rsp_in_lane            (bank_rsp_in_lane[1:0]),
    .rsp_in_wait            (bank_rsp_in_wait[1:0]),
    .rsp_in_index           (bank_rsp_in_index[6:0]),
    .rsp_in_status          (bank_rsp_in_status[1:0]),
    .rsp_in_user            (bank_rsp_in_user[5:0]),
    .rsp_out_valid          (bank_rsp_out_valid[0]),
    .rsp_out_lane           (bank_rsp_out_lane[1:0]),
    .rsp_out_wait           (bank_rsp_out_wait[1:0]),
    .rsp_out_data           (bank_rsp_out_data[39:0]),
    .replay_post            (replay_post[0]),
    .complete_post          (complete_post[0]),
    .cq_credit              (cq_credit[0]),
    .miss_valid             (miss_valid[0]),
    .miss_ready             (miss_ready[0]),
    .miss_tag               (miss_tag[15:0]),
    .miss_set               (miss_set[7:0]),
    .ecc_valid              (ecc_valid[0]),
    .ecc_double             (ecc_double[0]),
    .ecc_set                (ecc_set[7:0]),
    .ecc_way                (ecc_way[1:0]),
    .init_done              (init_done[0]),
    .maint_busy             (maint_busy[0])
  );

  atg_bank u_bank_1 (
    .core_clk               (core_clk),
    .core_rst_n             (bank_reset_n[1]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[7:4]),
    .scan_out               (scan_out[7:4]),
    .req_in_valid           (bank_req_in_valid[1]),
    .req_in_kind            (bank_req_in_kind[3:2]),
    .req_in_lane            (bank_req_in_lane[3:2]),
    .req_in_wait            (bank_req_in_wait[3:2]),
    .req_in_opcode          (bank_req_in_opcode[11:6]),
    .req_in_agent           (bank_req_in_agent[11:6]),
    .req_in_txn             (bank_req_in_txn[15:8]),
    .req_in_attr            (bank_req_in_attr[23:12]),
    .req_in_requester       (bank_req_in_requester[19:10]),
    .req_in_requester_valid (bank_req_in_requester_valid[1]),
    .req_in_tag             (bank_req_in_tag[31:16]),
    .req_in_set             (bank_req_in_set[15:8]),
    .req_in_offset          (bank_req_in_offset[41:21]),
    .maint_op               (bank_maint_op[3:2]),
    .maint_node             (bank_maint_node[19:10]),
    .maint_frame            (bank_maint_frame[41:21]),
    .maint_perm             (bank_maint_perm[7:4]),
    .maint_inject_mode      (bank_maint_inject_mode[3:2]),
    .maint_inject_bit_a     (bank_maint_inject_bit_a[11:6]),
    .maint_inject_bit_b     (bank_maint_inject_bit_b[11:6]),
    .req_out_valid          (bank_req_out_valid[1]),
    .req_out_lane           (bank_req_out_lane[3:2]),
    .req_out_wait           (bank_req_out_wait[3:2]),
    .req_out_data           (bank_req_out_data[159:80]),
    .rsp_in_valid           (bank_rsp_in_valid[1]),
    .rsp_in_kind            (bank_rsp_in_kind[1]),
    .rsp_in_lane            (bank_rsp_in_lane[3:2]),
    .rsp_in_wait            (bank_rsp_in_wait[3:2]),
    .rsp_in_index           (bank_rsp_in_index[13:7]),
    .rsp_in_status          (bank_rsp_in_status[3:2]),
    .rsp_in_user            (bank_rsp_in_user[11:6]),
    .rsp_out_valid          (bank_rsp_out_valid[1]),
    .rsp_out_lane           (bank_rsp_out_lane[3:2]),
    .rsp_out_wait           (bank_rsp_out_wait[3:2]),
    .rsp_out_data           (bank_rsp_out_data[79:40]),
    .replay_post            (replay_post[1]),
    .complete_post          (complete_post[1]),
    .cq_credit              (cq_credit[1]),
    .miss_valid             (miss_valid[1]),
    .miss_ready             (miss_ready[1]),
    .miss_tag               (miss_tag[31:16]),
    .miss_set               (miss_set[15:8]),
    .ecc_valid              (ecc_valid[1]),
    .ecc_double             (ecc_double[1]),
    .ecc_set                (ecc_set[15:8]),
    .ecc_way                (ecc_way[3:2]),
    .init_done              (init_done[1]),
    .maint_busy             (maint_busy[1])
  );

  atg_bank u_bank_2 (
    .core_clk               (core_clk),
    .core_rst_n             (bank_reset_n[2]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[11:8]),
    .scan_out               (scan_out[11:8]),
    .req_in_valid           (bank_req_in_valid[2]),
    .req_in_kind            (bank_req_in_kind[5:4]),
    .req_in_lane            (bank_req_in_lane[5:4]),
    .req_in_wait            (bank_req_in_wait[5:4]),
    .req_in_opcode          (bank_req_in_opcode[17:12]),
    .req_in_agent           (bank_req_in_agent[17:12]),
    .req_in_txn             (bank_req_in_txn[23:16]),
    .req_in_attr            (bank_req_in_attr[35:24]),
    .req_in_requester       (bank_req_in_requester[29:20]),
    .req_in_requester_valid (bank_req_in_requester_valid[2]),
    .req_in_tag             (bank_req_in_tag[47:32]),
    .req_in_set             (bank_req_in_set[23:16]),
    .req_in_offset          (bank_req_in_offset[62:42]),
    .maint_op               (bank_maint_op[5:4]),
    .maint_node             (bank_maint_node[29:20]),
    .maint_frame            (bank_maint_frame[62:42]),
    .maint_perm             (bank_maint_perm[11:8]),
    .maint_inject_mode      (bank_maint_inject_mode[5:4]),
    .maint_inject_bit_a     (bank_maint_inject_bit_a[17:12]),
    .maint_inject_bit_b     (bank_maint_inject_bit_b[17:12]),
    .req_out_valid          (bank_req_out_valid[2]),
    .req_out_lane           (bank_req_out_lane[5:4]),
    .req_out_wait           (bank_req_out_wait[5:4]),
    .req_out_data           (bank_req_out_data[239:160]),
    .rsp_in_valid           (bank_rsp_in_valid[2]),
    .rsp_in_kind            (bank_rsp_in_kind[2]),
    .rsp_in_lane            (bank_rsp_in_lane[5:4]),
    .rsp_in_wait            (bank_rsp_in_wait[5:4]),
    .rsp_in_index           (bank_rsp_in_index[20:14]),
    .rsp_in_status          (bank_rsp_in_status[5:4]),
    .rsp_in_user            (bank_rsp_in_user[17:12]),
    .rsp_out_valid          (bank_rsp_out_valid[2]),
    .rsp_out_lane           (bank_rsp_out_lane[5:4]),
    .rsp_out_wait           (bank_rsp_out_wait[5:4]),
    .rsp_out_data           (bank_rsp_out_data[119:80]),
    .replay_post            (replay_post[2]),
    .complete_post          (complete_post[2]),
    .cq_credit              (cq_credit[2]),
    .miss_valid             (miss_valid[2]),
    .miss_ready             (miss_ready[2]),
    .miss_tag               (miss_tag[47:32]),
    .miss_set               (miss_set[23:16]),
    .ecc_valid              (ecc_valid[2]),
    .ecc_double             (ecc_double[2]),
    .ecc_set                (ecc_set[23:16]),
    .ecc_way                (ecc_way[5:4]),
    .init_done              (init_done[2]),
    .maint_busy             (maint_busy[2])
  );

  atg_bank u_bank_3 (
    .core_clk               (core_clk),
    .core_rst_n             (bank_reset_n[3]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[15:12]),
    .scan_out               (scan_out[15:12]),
    .req_in_valid           (bank_req_in_valid[3]),
    .req_in_kind            (bank_req_in_kind[7:6]),
    .req_in_lane            (bank_req_in_lane[7:6]),
    .req_in_wait            (bank_req_in_wait[7:6]),
    .req_in_opcode          (bank_req_in_opcode[23:18]),
    .req_in_agent           (bank_req_in_agent[23:18]),
    .req_in_txn             (bank_req_in_txn[31:24]),
    .req_in_attr            (bank_req_in_attr[47:36]),
    .req_in_requester       (bank_req_in_requester[39:30]),
    .req_in_requester_valid (bank_req_in_requester_valid[3]),
    .req_in_tag             (bank_req_in_tag[63:48]),
    .req_in_set             (bank_req_in_set[31:24]),
    .req_in_offset          (bank_req_in_offset[83:63]),
    .maint_op               (bank_maint_op[7:6]),
    .maint_node             (bank_maint_node[39:30]),
    .maint_frame            (bank_maint_frame[83:63]),
    .maint_perm             (bank_maint_perm[15:12]),
    .maint_inject_mode      (bank_maint_inject_mode[7:6]),
    .maint_inject_bit_a     (bank_maint_inject_bit_a[23:18]),
    .maint_inject_bit_b     (bank_maint_inject_bit_b[23:18]),
    .req_out_valid          (bank_req_out_valid[3]),
    .req_out_lane           (bank_req_out_lane[7:6]),
    .req_out_wait           (bank_req_out_wait[7:6]),
    .req_out_data           (bank_req_out_data[319:240]),
    .rsp_in_valid           (bank_rsp_in_valid[3]),
    .rsp_in_kind            (bank_rsp_in_kind[3]),
    .rsp_in_lane            (bank_rsp_in_lane[7:6]),
    .rsp_in_wait            (bank_rsp_in_wait[7:6]),
    .rsp_in_index           (bank_rsp_in_index[27:21]),
    .rsp_in_status          (bank_rsp_in_status[7:6]),
    .rsp_in_user            (bank_rsp_in_user[23:18]),
    .rsp_out_valid          (bank_rsp_out_valid[3]),
    .rsp_out_lane           (bank_rsp_out_lane[7:6]),
    .rsp_out_wait           (bank_rsp_out_wait[7:6]),
    .rsp_out_data           (bank_rsp_out_data[159:120]),
    .replay_post            (replay_post[3]),
    .complete_post          (complete_post[3]),
    .cq_credit              (cq_credit[3]),
    .miss_valid             (miss_valid[3]),
    .miss_ready             (miss_ready[3]),
    .miss_tag               (miss_tag[63:48]),
    .miss_set               (miss_set[31:24]),
    .ecc_valid              (ecc_valid[3]),
    .ecc_double             (ecc_double[3]),
    .ecc_set                (ecc_set[31:24]),
    .ecc_way                (ecc_way[7:6]),
    .init_done              (init_done[3]),
    .maint_busy             (maint_busy[3])
  );

  atg_bank u_bank_4 (
    .core_clk               (core_clk),
    .core_rst_n             (bank_reset_n[4]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[19:16]),
    .scan_out               (scan_out[19:16]),
    .req_in_valid           (bank_req_in_valid[4]),
    .req_in_kind            (bank_req_in_kind[9:8]),
    .req_in_lane            (bank_req_in_lane[9:8]),
    .req_in_wait            (bank_req_in_wait[9:8]),
    .req_in_opcode          (bank_req_in_opcode[29:24]),
    .req_in_agent           (bank_req_in_agent[29:24]),
    .req_in_txn             (bank_req_in_txn[39:32]),
    .req_in_attr            (bank_req_in_attr[59:48]),
    .req_in_requester       (bank_req_in_requester[49:40]),
    .req_in_requester_valid (bank_req_in_requester_valid[4]),
    .req_in_tag             (bank_req_in_tag[79:64]),
    .req_in_set             (bank_req_in_set[39:32]),
    .req_in_offset          (bank_req_in_offset[104:84]),
    .maint_op               (bank_maint_op[9:8]),
    .maint_node             (bank_maint_node[49:40]),
    .maint_frame            (bank_maint_frame[104:84]),
    .maint_perm             (bank_maint_perm[19:16]),
    .maint_inject_mode      (bank_maint_inject_mode[9:8]),
    .maint_inject_bit_a     (bank_maint_inject_bit_a[29:24]),
    .maint_inject_bit_b     (bank_maint_inject_bit_b[29:24]),
    .req_out_valid          (bank_req_out_valid[4]),
    .req_out_lane           (bank_req_out_lane[9:8]),
    .req_out_wait           (bank_req_out_wait[9:8]),
    .req_out_data           (bank_req_out_data[399:320]),
    .rsp_in_valid           (bank_rsp_in_valid[4]),
    .rsp_in_kind            (bank_rsp_in_kind[4]),
    .rsp_in_lane            (bank_rsp_in_lane[9:8]),
    .rsp_in_wait            (bank_rsp_in_wait[9:8]),
    .rsp_in_index           (bank_rsp_in_index[34:28]),
    .rsp_in_status          (bank_rsp_in_status[9:8]),
    .rsp_in_user            (bank_rsp_in_user[29:24]),
    .rsp_out_valid          (bank_rsp_out_valid[4]),
    .rsp_out_lane           (bank_rsp_out_lane[9:8]),
    .rsp_out_wait           (bank_rsp_out_wait[9:8]),
    .rsp_out_data           (bank_rsp_out_data[199:160]),
    .replay_post            (replay_post[4]),
    .complete_post          (complete_post[4]),
    .cq_credit              (cq_credit[4]),
    .miss_valid             (miss_valid[4]),
    .miss_ready             (miss_ready[4]),
    .miss_tag               (miss_tag[79:64]),
    .miss_set               (miss_set[39:32]),
    .ecc_valid              (ecc_valid[4]),
    .ecc_double             (ecc_double[4]),
    .ecc_set                (ecc_set[39:32]),
    .ecc_way                (ecc_way[9:8]),
    .init_done              (init_done[4]),
    .maint_busy             (maint_busy[4])
  );

  atg_bank u_bank_5 (
    .core_clk               (core_clk),
    .core_rst_n             (bank_reset_n[5]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[23:20]),
    .scan_out               (scan_out[23:20]),
    .req_in_valid           (bank_req_in_valid[5]),
    .req_in_kind            (bank_req_in_kind[11:10]),
    .req_in_lane            (bank_req_in_lane[11:10]),
    .req_in_wait            (bank_req_in_wait[11:10]),
    .req_in_opcode          (bank_req_in_opcode[35:30]),
    .req_in_agent           (bank_req_in_agent[35:30]),
    .req_in_txn             (bank_req_in_txn[47:40]),
    .req_in_attr            (bank_req_in_attr[71:60]),
    .req_in_requester       (bank_req_in_requester[59:50]),
    .req_in_requester_valid (bank_req_in_requester_valid[5]),
    .req_in_tag             (bank_req_in_tag[95:80]),
    .req_in_set             (bank_req_in_set[47:40]),
    .req_in_offset          (bank_req_in_offset[125:105]),
    .maint_op               (bank_maint_op[11:10]),
    .maint_node             (bank_maint_node[59:50]),
    .maint_frame            (bank_maint_frame[125:105]),
    .maint_perm             (bank_maint_perm[23:20]),
    .maint_inject_mode      (bank_maint_inject_mode[11:10]),
    .maint_inject_bit_a     (bank_maint_inject_bit_a[35:30]),
    .maint_inject_bit_b     (bank_maint_inject_bit_b[35:30]),
    .req_out_valid          (bank_req_out_valid[5]),
    .req_out_lane           (bank_req_out_lane[11:10]),
    .req_out_wait           (bank_req_out_wait[11:10]),
    .req_out_data           (bank_req_out_data[479:400]),
    .rsp_in_valid           (bank_rsp_in_valid[5]),
    .rsp_in_kind            (bank_rsp_in_kind[5]),
    .rsp_in_lane            (bank_rsp_in_lane[11:10]),
    .rsp_in_wait            (bank_rsp_in_wait[11:10]),
    .rsp_in_index           (bank_rsp_in_index[41:35]),
    .rsp_in_status          (bank_rsp_in_status[11:10]),
    .rsp_in_user            (bank_rsp_in_user[35:30]),
    .rsp_out_valid          (bank_rsp_out_valid[5]),
    .rsp_out_lane           (bank_rsp_out_lane[11:10]),
    .rsp_out_wait           (bank_rsp_out_wait[11:10]),
    .rsp_out_data           (bank_rsp_out_data[239:200]),
    .replay_post            (replay_post[5]),
    .complete_post          (complete_post[5]),
    .cq_credit              (cq_credit[5]),
    .miss_valid             (miss_valid[5]),
    .miss_ready             (miss_ready[5]),
    .miss_tag               (miss_tag[95:80]),
    .miss_set               (miss_set[47:40]),
    .ecc_valid              (ecc_valid[5]),
    .ecc_double             (ecc_double[5]),
    .ecc_set                (ecc_set[47:40]),
    .ecc_way                (ecc_way[11:10]),
    .init_done              (init_done[5]),
    .maint_busy             (maint_busy[5])
  );

  atg_bank u_bank_6 (
    .core_clk               (core_clk),
    .core_rst_n             (bank_reset_n[6]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[27:24]),
    .scan_out               (scan_out[27:24]),
    .req_in_valid           (bank_req_in_valid[6]),
    .req_in_kind            (bank_req_in_kind[13:12]),
    .req_in_lane            (bank_req_in_lane[13:12]),
    .req_in_wait            (bank_req_in_wait[13:12]),
    .req_in_opcode          (bank_req_in_opcode[41:36]),
    .req_in_agent           (bank_req_in_agent[41:36]),
    .req_in_txn             (bank_req_in_txn[55:48]),
    .req_in_attr            (bank_req_in_attr[83:72]),
    .req_in_requester       (bank_req_in_requester[69:60]),
    .req_in_requester_valid (bank_req_in_requester_valid[6]),
    .req_in_tag             (bank_req_in_tag[111:96]),
    .req_in_set             (bank_req_in_set[55:48]),
    .req_in_offset          (bank_req_in_offset[146:126]),
    .maint_op               (bank_maint_op[13:12]),
    .maint_node             (bank_maint_node[69:60]),
    .maint_frame            (bank_maint_frame[146:126]),
    .maint_perm             (bank_maint_perm[27:24]),
    .maint_inject_mode      (bank_maint_inject_mode[13:12]),
    .maint_inject_bit_a     (bank_maint_inject_bit_a[41:36]),
    .maint_inject_bit_b     (bank_maint_inject_bit_b[41:36]),
    .req_out_valid          (bank_req_out_valid[6]),
    .req_out_lane           (bank_req_out_lane[13:12]),
    .req_out_wait           (bank_req_out_wait[13:12]),
    .req_out_data           (bank_req_out_data[559:480]),
    .rsp_in_valid           (bank_rsp_in_valid[6]),
    .rsp_in_kind            (bank_rsp_in_kind[6]),
    .rsp_in_lane            (bank_rsp_in_lane[13:12]),
    .rsp_in_wait            (bank_rsp_in_wait[13:12]),
    .rsp_in_index           (bank_rsp_in_index[48:42]),
    .rsp_in_status          (bank_rsp_in_status[13:12]),
    .rsp_in_user            (bank_rsp_in_user[41:36]),
    .rsp_out_valid          (bank_rsp_out_valid[6]),
    .rsp_out_lane           (bank_rsp_out_lane[13:12]),
    .rsp_out_wait           (bank_rsp_out_wait[13:12]),
    .rsp_out_data           (bank_rsp_out_data[279:240]),
    .replay_post            (replay_post[6]),
    .complete_post          (complete_post[6]),
    .cq_credit              (cq_credit[6]),
    .miss_valid             (miss_valid[6]),
    .miss_ready             (miss_ready[6]),
    .miss_tag               (miss_tag[111:96]),
    .miss_set               (miss_set[55:48]),
    .ecc_valid              (ecc_valid[6]),
    .ecc_double             (ecc_double[6]),
    .ecc_set                (ecc_set[55:48]),
    .ecc_way                (ecc_way[13:12]),
    .init_done              (init_done[6]),
    .maint_busy             (maint_busy[6])
  );

  atg_bank u_bank_7 (
    .core_clk               (core_clk),
    .core_rst_n             (bank_reset_n[7]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[31:28]),
    .scan_out               (scan_out[31:28]),
    .req_in_valid           (bank_req_in_valid[7]),
    .req_in_kind            (bank_req_in_kind[15:14]),
    .req_in_lane            (bank_req_in_lane[15:14]),
    .req_in_wait            (bank_req_in_wait[15:14]),
    .req_in_opcode          (bank_req_in_opcode[47:42]),
    .req_in_agent           (bank_req_in_agent[47:42]),
    .req_in_txn             (bank_req_in_txn[63:56]),
    .req_in_attr            (bank_req_in_attr[95:84]),
    .req_in_requester       (bank_req_in_requester[79:70]),
    .req_in_requester_valid (bank_req_in_requester_valid[7]),
    .req_in_tag             (bank_req_in_tag[127:112]),
    .req_in_set             (bank_req_in_set[63:56]),
    .req_in_offset          (bank_req_in_offset[167:147]),
    .maint_op               (bank_maint_op[15:14]),
    .maint_node             (bank_maint_node[79:70]),
    .maint_frame            (bank_maint_frame[167:147]),
    .maint_perm             (bank_maint_perm[31:28]),
    .maint_inject_mode      (bank_maint_inject_mode[15:14]),
    .maint_inject_bit_a     (bank_maint_inject_bit_a[47:42]),
    .maint_inject_bit_b     (bank_maint_inject_bit_b[47:42]),
    .req_out_valid          (bank_req_out_valid[7]),
    .req_out_lane           (bank_req_out_lane[15:14]),
    .req_out_wait           (bank_req_out_wait[15:14]),
    .req_out_data           (bank_req_out_data[639:560]),
    .rsp_in_valid           (bank_rsp_in_valid[7]),
    .rsp_in_kind            (bank_rsp_in_kind[7]),
    .rsp_in_lane            (bank_rsp_in_lane[15:14]),
    .rsp_in_wait            (bank_rsp_in_wait[15:14]),
    .rsp_in_index           (bank_rsp_in_index[55:49]),
    .rsp_in_status          (bank_rsp_in_status[15:14]),
    .rsp_in_user            (bank_rsp_in_user[47:42]),
    .rsp_out_valid          (bank_rsp_out_valid[7]),
    .rsp_out_lane           (bank_rsp_out_lane[15:14]),
    .rsp_out_wait           (bank_rsp_out_wait[15:14]),
    .rsp_out_data           (bank_rsp_out_data[319:280]),
    .replay_post            (replay_post[7]),
    .complete_post          (complete_post[7]),
    .cq_credit              (cq_credit[7]),
    .miss_valid             (miss_valid[7]),
    .miss_ready             (miss_ready[7]),
    .miss_tag               (miss_tag[127:112]),
    .miss_set               (miss_set[63:56]),
    .ecc_valid              (ecc_valid[7]),
    .ecc_double             (ecc_double[7]),
    .ecc_set                (ecc_set[63:56]),
    .ecc_way                (ecc_way[15:14]),
    .init_done              (init_done[7]),
    .maint_busy             (maint_busy[7])
  );

  // top chains are stitched by the flow
  assign scan_out[39:32] = '0;

endmodule
