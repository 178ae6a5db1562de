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
  input  logic [23:0]  lane_rsp_user,

  // BANK INPUTS (bank b uses bits [W*b+W-1:W*b])
  output logic [7:0]   bank_rsp_in_valid,
  output logic [7:0]   bank_rsp_in_kind,
  output logic [15:0]  bank_rsp_in_lane,
  output logic [15:0]  bank_rsp_in_wait,
  output logic [55:0]  bank_rsp_in_index,
  output logic [15:0]  bank_rsp_in_status,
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

  // BANK INPUT SELECT
  // The response calendar gives each bank at most one lane per cycle.
  logic [3:0]   lane_select [8];

  always_comb begin
    bank_rsp_in_valid = '0;
    bank_rsp_in_kind = '0;
    bank_rsp_in_lane = '0;
    bank_rsp_in_wait = '0;
    bank_rsp_in_index = '0;
    bank_rsp_in_status = '0;
    bank_rsp_in_user = '0;
    for (int b = 0; b < 8; b++) begin
      for (int l = 0; l < 4; l++) begin
        lane_select[b][l] = lane_rsp_valid[l] & (lane_rsp_bank[3*l +: 3] == 3'(b));
        if (lane_select[b][l]) begin
          bank_rsp_in_valid[b] = 1'b1;
          bank_rsp_in_kind[b] = bank_rsp_in_kind[b] | lane_rsp_kind[l];
          bank_rsp_in_lane[2*b +: 2] = bank_rsp_in_lane[2*b +: 2] | 2'(l);
          bank_rsp_in_wait[2*b +: 2] = bank_rsp_in_wait[2*b +: 2] | lane_rsp_wait[2*l +: 2];
          bank_rsp_in_index[7*b +: 7] = bank_rsp_in_index[7*b +: 7] | lane_rsp_index[7*l +: 7];
          bank_rsp_in_status[2*b +: 2] = bank_rsp_in_status[2*b +: 2] | lane_rsp_status[2*l +: 2];
          bank_rsp_in_user[6*b +: 6] = bank_rsp_in_user[6*b +: 6] | lane_rsp_user[6*l +: 6];
        end
      end
    end
  end

  // RETURN LANE MERGE
  logic [7:0]   lane_driver [4];

  always_comb begin
    lane_rsp_ret_valid = '0;
    lane_rsp_ret_wait = '0;
    lane_rsp_ret_data = '0;
    for (int l = 0; l < 4; l++) begin
      for (int b = 0; b < 8; b++) begin
        lane_driver[l][b] = bank_rsp_out_valid[b] & (bank_rsp_out_lane[2*b +: 2] == 2'(l));
        if (lane_driver[l][b]) begin
          lane_rsp_ret_valid[l] = 1'b1;
          lane_rsp_ret_wait[2*l +: 2] = lane_rsp_ret_wait[2*l +: 2] | bank_rsp_out_wait[2*b +: 2];
          lane_rsp_ret_data[40*l +: 40] = lane_rsp_ret_data[40*l +: 40] | bank_rsp_out_data[40*b +: 40];
        end
      end
    end
  end

  // CHECKS
  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      for (int b = 0; b < 8; b++) begin
        assert ($countones(lane_select[b]) <= 1)
          else $error("response crossbar: bank %0d given two items in one cycle", b);
      end
      for (int l = 0; l < 4; l++) begin
        assert ($countones(lane_driver[l]) <= 1)
          else $error("response crossbar: two banks drive return lane %0d", l);
      end
    end
  end

endmodule
