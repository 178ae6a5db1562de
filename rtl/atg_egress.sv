// East end of the top: east request release, response scheduling and dispatch.
module atg_egress (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         all_ready,                 // every bank initialised, no reset active

  // EAST REQUESTS
  output logic [3:0]   east_req_valid,
  output logic [319:0] east_req_data,
  input  logic [3:0]   east_req_credit,

  // EAST RESPONSES
  input  logic [3:0]   east_rsp_valid,
  output logic [3:0]   east_rsp_ready,
  input  logic [159:0] east_rsp_data,

  // CREDITS ACROSS THE SPINE
  output logic [3:0]   east_credit_return,        // to atg_ingress
  input  logic [3:0]   west_credit_return,        // from atg_ingress

  // BANK STATUS
  input  logic [7:0]   complete_post,

  // REQUEST RETURN LANES
  input  logic [3:0]   lane_req_ret_valid,
  input  logic [7:0]   lane_req_ret_wait,
  input  logic [319:0] lane_req_ret_data,

  // FORWARD RESPONSE LANE BUSES
  output logic [3:0]   lane_rsp_valid,
  output logic [3:0]   lane_rsp_kind,
  output logic [11:0]  lane_rsp_bank,
  output logic [7:0]   lane_rsp_wait,
  output logic [27:0]  lane_rsp_index,
  output logic [7:0]   lane_rsp_status,
  output logic [23:0]  lane_rsp_opcode,
  output logic [23:0]  lane_rsp_user
);

  assign east_req_valid = '0;
  assign east_req_data = '0;
  assign east_rsp_ready = '0;
  assign east_credit_return = '0;
  assign lane_rsp_valid = '0;
  assign lane_rsp_kind = '0;
  assign lane_rsp_bank = '0;
  assign lane_rsp_wait = '0;
  assign lane_rsp_index = '0;
  assign lane_rsp_status = '0;
  assign lane_rsp_opcode = '0;
  assign lane_rsp_user = '0;

endmodule
