// West end of the top: request scheduling and dispatch, west response release.
module atg_ingress (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         all_ready,                 // every bank initialised, no reset active

  // WEST REQUESTS
  input  logic [3:0]   west_req_valid,
  output logic [3:0]   west_req_ready,
  input  logic [319:0] west_req_data,

  // WEST RESPONSES
  output logic [3:0]   west_rsp_valid,
  output logic [159:0] west_rsp_data,
  input  logic [3:0]   west_rsp_credit,

  // CREDITS ACROSS THE SPINE
  output logic [3:0]   west_credit_return,        // to atg_egress
  input  logic [3:0]   east_credit_return,        // from atg_egress

  // REMAP TABLE READ PORTS
  output logic [23:0]  remap_read_agent,
  input  logic [39:0]  remap_read_requester,
  input  logic [3:0]   remap_read_valid,

  // MAINTENANCE REQUESTS
  input  logic         maint_req_valid,
  output logic         maint_req_ready,
  input  logic [2:0]   maint_req_bank,
  input  logic [1:0]   maint_req_op,
  input  logic [7:0]   maint_req_set,
  input  logic [15:0]  maint_req_tag,
  input  logic [9:0]   maint_req_node,
  input  logic [20:0]  maint_req_frame,
  input  logic [3:0]   maint_req_perm,
  input  logic [1:0]   maint_req_inject_mode,
  input  logic [5:0]   maint_req_inject_bit_a,
  input  logic [5:0]   maint_req_inject_bit_b,
  output logic [7:0]   maint_idle,

  // BANK STATUS
  input  logic [7:0]   replay_post,
  input  logic [7:0]   cq_credit,
  input  logic [7:0]   maint_busy,

  // FORWARD LANE BUSES
  output logic [3:0]   lane_req_valid,
  output logic [7:0]   lane_req_kind,
  output logic [11:0]  lane_req_bank,
  output logic [7:0]   lane_req_wait,
  output logic [23:0]  lane_req_opcode,
  output logic [23:0]  lane_req_agent,
  output logic [31:0]  lane_req_txn,
  output logic [47:0]  lane_req_attr,
  output logic [39:0]  lane_req_requester,
  output logic [3:0]   lane_req_requester_valid,
  output logic [63:0]  lane_req_tag,
  output logic [31:0]  lane_req_set,
  output logic [83:0]  lane_req_offset,

  // MAINTENANCE BUS
  output logic         maint_bus_valid,
  output logic [2:0]   maint_bus_bank,
  output logic [1:0]   maint_bus_op,
  output logic [15:0]  maint_bus_tag,
  output logic [7:0]   maint_bus_set,
  output logic [9:0]   maint_bus_node,
  output logic [20:0]  maint_bus_frame,
  output logic [3:0]   maint_bus_perm,
  output logic [1:0]   maint_bus_inject_mode,
  output logic [5:0]   maint_bus_inject_bit_a,
  output logic [5:0]   maint_bus_inject_bit_b,

  // RESPONSE RETURN LANES
  input  logic [3:0]   lane_rsp_ret_valid,
  input  logic [7:0]   lane_rsp_ret_wait,
  input  logic [159:0] lane_rsp_ret_data
);

  assign west_req_ready = '0;
  assign west_rsp_valid = '0;
  assign west_rsp_data = '0;
  assign west_credit_return = '0;
  assign remap_read_agent = '0;
  assign maint_req_ready = 1'b0;
  assign maint_idle = '1;
  assign lane_req_valid = '0;
  assign lane_req_kind = '0;
  assign lane_req_bank = '0;
  assign lane_req_wait = '0;
  assign lane_req_opcode = '0;
  assign lane_req_agent = '0;
  assign lane_req_txn = '0;
  assign lane_req_attr = '0;
  assign lane_req_requester = '0;
  assign lane_req_requester_valid = '0;
  assign lane_req_tag = '0;
  assign lane_req_set = '0;
  assign lane_req_offset = '0;
  assign maint_bus_valid = 1'b0;
  assign maint_bus_bank = '0;
  assign maint_bus_op = '0;
  assign maint_bus_tag = '0;
  assign maint_bus_set = '0;
  assign maint_bus_node = '0;
  assign maint_bus_frame = '0;
  assign maint_bus_perm = '0;
  assign maint_bus_inject_mode = '0;
  assign maint_bus_inject_bit_a = '0;
  assign maint_bus_inject_bit_b = '0;

endmodule
