// Spine crossbar for responses: lane buses to bank inputs, bank outputs to west-bound lane buses.
module atg_response_crossbar (
  input  logic         core_clk,                  // assertions only
  input  logic         core_rst_n,                // assertions only

  // FORWARD RESPONSE LANE BUSES
  input  logic [3:0]   lane_rsp_valid,
  input  logic [3:0]   lane_rsp_kind,
  input  logic [11:0]  lane_rsp_bank,
  input  logic [7:0]   lane_rsp_wait,
  input  logic [27:0]  lane_rsp_index,
  input  logic [7:0]   lane_rsp_status,
  input  logic [23:0]  lane_rsp_opcode,
  input  logic [23:0]  lane_rsp_user,

  // BANK INPUTS (bank b uses bits [W*b+W-1:W*b])
  output logic [7:0]   bank_rsp_in_valid,
  output logic [7:0]   bank_rsp_in_kind,
  output logic [15:0]  bank_rsp_in_lane,
  output logic [15:0]  bank_rsp_in_wait,
  output logic [55:0]  bank_rsp_in_index,
  output logic [15:0]  bank_rsp_in_status,
  output logic [47:0]  bank_rsp_in_opcode,
  output logic [47:0]  bank_rsp_in_user,

  // BANK OUTPUTS
  input  logic [7:0]   bank_rsp_out_valid,
  input  logic [15:0]  bank_rsp_out_lane,
  input  logic [15:0]  bank_rsp_out_wait,
  input  logic [319:0] bank_rsp_out_data,

  // RESPONSE RETURN LANES
  output logic [3:0]   lane_rsp_ret_valid,
  output logic [7:0]   lane_rsp_ret_wait,
  output logic [159:0] lane_rsp_ret_data
);

  assign bank_rsp_in_valid = '0;
  assign bank_rsp_in_kind = '0;
  assign bank_rsp_in_lane = '0;
  assign bank_rsp_in_wait = '0;
  assign bank_rsp_in_index = '0;
  assign bank_rsp_in_status = '0;
  assign bank_rsp_in_opcode = '0;
  assign bank_rsp_in_user = '0;
  assign lane_rsp_ret_valid = '0;
  assign lane_rsp_ret_wait = '0;
  assign lane_rsp_ret_data = '0;

endmodule
