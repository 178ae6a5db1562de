// Translation bank partition: window table lookup, pending misses, fills and response rewrite.
module atg_bank #(
  parameter int PENDING_DEPTH = 16
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // REQUEST INPUT
  input  logic        req_in_valid,
  input  logic [1:0]  req_in_kind,
  input  logic [1:0]  req_in_lane,
  input  logic [1:0]  req_in_wait,
  input  logic [5:0]  req_in_opcode,
  input  logic [5:0]  req_in_agent,
  input  logic [7:0]  req_in_txn,
  input  logic [11:0] req_in_attr,
  input  logic [9:0]  req_in_requester,
  input  logic        req_in_requester_valid,
  input  logic [15:0] req_in_tag,
  input  logic [7:0]  req_in_set,
  input  logic [20:0] req_in_offset,
  input  logic [1:0]  maint_op,
  input  logic [9:0]  maint_node,
  input  logic [20:0] maint_frame,
  input  logic [3:0]  maint_perm,
  input  logic [1:0]  maint_inject_mode,
  input  logic [5:0]  maint_inject_bit_a,
  input  logic [5:0]  maint_inject_bit_b,

  // REQUEST OUTPUT
  output logic        req_out_valid,
  output logic [1:0]  req_out_lane,
  output logic [1:0]  req_out_wait,
  output logic [79:0] req_out_data,

  // RESPONSE INPUT
  input  logic        rsp_in_valid,
  input  logic        rsp_in_kind,
  input  logic [1:0]  rsp_in_lane,
  input  logic [1:0]  rsp_in_wait,
  input  logic [6:0]  rsp_in_index,
  input  logic [1:0]  rsp_in_status,
  input  logic [5:0]  rsp_in_opcode,
  input  logic [5:0]  rsp_in_user,

  // RESPONSE OUTPUT
  output logic        rsp_out_valid,
  output logic [1:0]  rsp_out_lane,
  output logic [1:0]  rsp_out_wait,
  output logic [39:0] rsp_out_data,

  // TOKENS AND CREDITS
  output logic        replay_post,
  output logic        complete_post,
  output logic        cq_credit,

  // MISS REQUEST
  output logic        miss_valid,
  input  logic        miss_ready,
  output logic [15:0] miss_tag,
  output logic [7:0]  miss_set,

  // STATUS
  output logic        ecc_valid,
  output logic        ecc_double,
  output logic [7:0]  ecc_set,
  output logic [1:0]  ecc_way,
  output logic        init_done,
  output logic        maint_busy
);

  assign scan_out = 4'b0;
  assign req_out_valid = 1'b0;
  assign req_out_lane = 2'b0;
  assign req_out_wait = 2'b0;
  assign req_out_data = 80'b0;
  assign rsp_out_valid = 1'b0;
  assign rsp_out_lane = 2'b0;
  assign rsp_out_wait = 2'b0;
  assign rsp_out_data = 40'b0;
  assign replay_post = 1'b0;
  assign complete_post = 1'b0;
  assign cq_credit = 1'b0;
  assign miss_valid = 1'b0;
  assign miss_tag = 16'b0;
  assign miss_set = 8'b0;
  assign ecc_valid = 1'b0;
  assign ecc_double = 1'b0;
  assign ecc_set = 8'b0;
  assign ecc_way = 2'b0;
  assign init_done = 1'b0;
  assign maint_busy = 1'b0;

endmodule
