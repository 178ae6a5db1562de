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

  // BANK INPUT SELECT
  // The calendar gives each bank at most one lane or the maintenance bus per cycle, so the
  // select is an AND-OR. Maintenance fields are broadcast; a bank reads them with kind 2.
  logic [3:0]   lane_select [8];
  logic [7:0]   maint_select;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int l = 0; l < 4; l++) begin
        lane_select[b][l] = lane_req_valid[l] & (lane_req_bank[3*l +: 3] == 3'(b));
      end
      maint_select[b] = maint_bus_valid & (maint_bus_bank == 3'(b));
    end
  end

  always_comb begin
    bank_req_in_valid = '0;
    bank_req_in_kind = '0;
    bank_req_in_lane = '0;
    bank_req_in_wait = '0;
    bank_req_in_opcode = '0;
    bank_req_in_agent = '0;
    bank_req_in_txn = '0;
    bank_req_in_attr = '0;
    bank_req_in_requester = '0;
    bank_req_in_requester_valid = '0;
    bank_req_in_tag = '0;
    bank_req_in_set = '0;
    bank_req_in_offset = '0;
    for (int b = 0; b < 8; b++) begin
      for (int l = 0; l < 4; l++) begin
        if (lane_select[b][l]) begin
          bank_req_in_valid[b] = 1'b1;
          bank_req_in_kind[2*b +: 2] = bank_req_in_kind[2*b +: 2] | lane_req_kind[2*l +: 2];
          bank_req_in_lane[2*b +: 2] = bank_req_in_lane[2*b +: 2] | 2'(l);
          bank_req_in_wait[2*b +: 2] = bank_req_in_wait[2*b +: 2] | lane_req_wait[2*l +: 2];
          bank_req_in_opcode[6*b +: 6] = bank_req_in_opcode[6*b +: 6] | lane_req_opcode[6*l +: 6];
          bank_req_in_agent[6*b +: 6] = bank_req_in_agent[6*b +: 6] | lane_req_agent[6*l +: 6];
          bank_req_in_txn[8*b +: 8] = bank_req_in_txn[8*b +: 8] | lane_req_txn[8*l +: 8];
          bank_req_in_attr[12*b +: 12] = bank_req_in_attr[12*b +: 12] | lane_req_attr[12*l +: 12];
          bank_req_in_requester[10*b +: 10] = bank_req_in_requester[10*b +: 10] | lane_req_requester[10*l +: 10];
          bank_req_in_requester_valid[b] = bank_req_in_requester_valid[b] | lane_req_requester_valid[l];
          bank_req_in_tag[16*b +: 16] = bank_req_in_tag[16*b +: 16] | lane_req_tag[16*l +: 16];
          bank_req_in_set[8*b +: 8] = bank_req_in_set[8*b +: 8] | lane_req_set[8*l +: 8];
          bank_req_in_offset[21*b +: 21] = bank_req_in_offset[21*b +: 21] | lane_req_offset[21*l +: 21];
        end
      end
      if (maint_select[b]) begin
        bank_req_in_valid[b] = 1'b1;
        bank_req_in_kind[2*b +: 2] = bank_req_in_kind[2*b +: 2] | 2'd2;
        bank_req_in_tag[16*b +: 16] = bank_req_in_tag[16*b +: 16] | maint_bus_tag;
        bank_req_in_set[8*b +: 8] = bank_req_in_set[8*b +: 8] | maint_bus_set;
      end
    end
  end

  assign bank_maint_op = {8{maint_bus_op}};
  assign bank_maint_node = {8{maint_bus_node}};
  assign bank_maint_frame = {8{maint_bus_frame}};
  assign bank_maint_perm = {8{maint_bus_perm}};
  assign bank_maint_inject_mode = {8{maint_bus_inject_mode}};
  assign bank_maint_inject_bit_a = {8{maint_bus_inject_bit_a}};
  assign bank_maint_inject_bit_b = {8{maint_bus_inject_bit_b}};

  // RETURN LANE MERGE
  // Each bank drives the lane named in its output; the bank number goes into global tag
  // bits [61:59], which the bank leaves at zero. A rejected header without the held flag
  // carries no tag, so its tag field stays zero.
  logic [7:0]   lane_driver [4];
  logic [79:0]  bank_header [8];
  logic [7:0]   bank_tagless;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_header[b] = bank_req_out_data[80*b +: 80];
      bank_tagless[b] = (bank_header[b][73:72] == 2'd3) & ~bank_header[b][0];
      bank_header[b][61:59] = bank_tagless[b] ? 3'd0 : 3'(b);
      for (int l = 0; l < 4; l++) begin
        lane_driver[l][b] = bank_req_out_valid[b] & (bank_req_out_lane[2*b +: 2] == 2'(l));
      end
    end
    lane_req_ret_valid = '0;
    lane_req_ret_wait = '0;
    lane_req_ret_data = '0;
    for (int l = 0; l < 4; l++) begin
      for (int b = 0; b < 8; b++) begin
        if (lane_driver[l][b]) begin
          lane_req_ret_valid[l] = 1'b1;
          lane_req_ret_wait[2*l +: 2] = lane_req_ret_wait[2*l +: 2] | bank_req_out_wait[2*b +: 2];
          lane_req_ret_data[80*l +: 80] = lane_req_ret_data[80*l +: 80] | bank_header[b];
        end
      end
    end
  end

  // CHECKS
  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      for (int b = 0; b < 8; b++) begin
        assert ($countones({lane_select[b], maint_select[b]}) <= 1)
          else $error("request crossbar: bank %0d given two items in one cycle", b);
      end
      for (int l = 0; l < 4; l++) begin
        assert ($countones(lane_driver[l]) <= 1)
          else $error("request crossbar: two banks drive return lane %0d", l);
      end
    end
  end

endmodule
