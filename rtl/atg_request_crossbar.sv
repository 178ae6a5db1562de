// Spine crossbar for requests: lane buses to bank inputs, bank outputs to lane return buses.
module atg_request_crossbar (
  input  logic         core_clk,                  // assertions only
  input  logic         core_rst_n,                // assertions only

  // FORWARD LANE BUSES
  input  logic [3:0]   lane_req_valid,
  input  logic [7:0]   lane_req_kind,
  input  logic [11:0]  lane_req_bank,
  input  logic [7:0]   lane_req_wait,
  input  logic [23:0]  lane_req_opcode,
  input  logic [23:0]  lane_req_agent,
  input  logic [31:0]  lane_req_txn,
  input  logic [47:0]  lane_req_attr,
  input  logic [39:0]  lane_req_requester,
  input  logic [3:0]   lane_req_requester_valid,
  input  logic [63:0]  lane_req_tag,
  input  logic [31:0]  lane_req_set,
  input  logic [83:0]  lane_req_offset,

  // MAINTENANCE BUS
  input  logic         maint_bus_valid,
  input  logic [2:0]   maint_bus_bank,
  input  logic [1:0]   maint_bus_op,
  input  logic [15:0]  maint_bus_tag,
  input  logic [7:0]   maint_bus_set,
  input  logic [9:0]   maint_bus_node,
  input  logic [20:0]  maint_bus_frame,
  input  logic [3:0]   maint_bus_perm,
  input  logic [1:0]   maint_bus_inject_mode,
  input  logic [5:0]   maint_bus_inject_bit_a,
  input  logic [5:0]   maint_bus_inject_bit_b,

  // BANK INPUTS (bank b uses bits [W*b+W-1:W*b])
  output logic [7:0]   bank_req_in_valid,
  output logic [15:0]  bank_req_in_kind,
  output logic [15:0]  bank_req_in_lane,
  output logic [15:0]  bank_req_in_wait,
  output logic [47:0]  bank_req_in_opcode,
  output logic [47:0]  bank_req_in_agent,
  output logic [63:0]  bank_req_in_txn,
  output logic [95:0]  bank_req_in_attr,
  output logic [79:0]  bank_req_in_requester,
  output logic [7:0]   bank_req_in_requester_valid,
  output logic [127:0] bank_req_in_tag,
  output logic [63:0]  bank_req_in_set,
  output logic [167:0] bank_req_in_offset,
  output logic [15:0]  bank_maint_op,
  output logic [79:0]  bank_maint_node,
  output logic [167:0] bank_maint_frame,
  output logic [31:0]  bank_maint_perm,
  output logic [15:0]  bank_maint_inject_mode,
  output logic [47:0]  bank_maint_inject_bit_a,
  output logic [47:0]  bank_maint_inject_bit_b,

  // BANK OUTPUTS
  input  logic [7:0]   bank_req_out_valid,
  input  logic [15:0]  bank_req_out_lane,
  input  logic [15:0]  bank_req_out_wait,
  input  logic [639:0] bank_req_out_data,

  // REQUEST RETURN LANES
  output logic [3:0]   lane_req_ret_valid,
  output logic [7:0]   lane_req_ret_wait,
  output logic [319:0] lane_req_ret_data
);

  assign bank_req_in_valid = '0;
  assign bank_req_in_kind = '0;
  assign bank_req_in_lane = '0;
  assign bank_req_in_wait = '0;
  assign bank_req_in_opcode = '0;
  assign bank_req_in_agent = '0;
  assign bank_req_in_txn = '0;
  assign bank_req_in_attr = '0;
  assign bank_req_in_requester = '0;
  assign bank_req_in_requester_valid = '0;
  assign bank_req_in_tag = '0;
  assign bank_req_in_set = '0;
  assign bank_req_in_offset = '0;
  assign bank_maint_op = '0;
  assign bank_maint_node = '0;
  assign bank_maint_frame = '0;
  assign bank_maint_perm = '0;
  assign bank_maint_inject_mode = '0;
  assign bank_maint_inject_bit_a = '0;
  assign bank_maint_inject_bit_b = '0;
  assign lane_req_ret_valid = '0;
  assign lane_req_ret_wait = '0;
  assign lane_req_ret_data = '0;

endmodule
