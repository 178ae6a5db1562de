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
  output logic [23:0]  lane_rsp_user
);

  localparam int ITEM = 21;                       // lane queue item, see ITEM FIELDS

  // EAST INPUT REGISTER
  // The bank is the top of the global tag, east_rsp_data[39:37] of each lane. The response
  // opcode is not taken, because the west opcode comes from the reverse map.
  logic [3:0]   take;
  logic [11:0]  pin_bank;
  logic [6:0]   in_index [4];
  logic [1:0]   in_status [4];
  logic [5:0]   in_user [4];

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      pin_bank[3*l +: 3] = east_rsp_data[40*l+37 +: 3];
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_input
    logic input_clk;

    atg_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (take[l]),
      .test_enable (scan_en),
      .gated_clk   (input_clk)
    );

    logic [14:0] data;

    always_ff @(posedge input_clk) begin
      data <= {east_rsp_data[40*l+28 +: 9], east_rsp_data[40*l+16 +: 6]};
    end

    assign {in_index[l], in_status[l], in_user[l]} = data;
  end

  // EDGE REGISTERS
  logic         all_ready_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      east_credit_return <= '0;
      all_ready_q <= 1'b0;
    end else begin
      east_credit_return <= east_req_credit;
      all_ready_q <= all_ready;
    end
  end

  // SCHEDULER
  logic [3:0]   stage_token;
  logic [11:0]  stage_bank;
  logic [3:0]   stage_landed;
  logic [3:0]   stage_pending;
  logic [7:0]   stage_wait;

  atg_slot_scheduler u_scheduler (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .all_ready     (all_ready_q),
    .in_valid      (east_rsp_valid),
    .in_bank       (pin_bank),
    .in_ready      (east_rsp_ready),
    .in_take       (take),
    .credit_return (west_credit_return),
    .post          (complete_post),
    .reserve_valid (1'b0),
    .reserve_bank  (3'd0),
    .limit_ok      (8'hff),
    .stage_token   (stage_token),
    .stage_bank    (stage_bank),
    .stage_landed  (stage_landed),
    .stage_pending (stage_pending),
    .stage_wait    (stage_wait)
  );

  // ITEM FIELDS
  // token 1, bank 3, wait 2, index 7, status 2, user 6. A completion token
  // carries only its kind, bank and wait.
  logic [ITEM-1:0] item [4];
  logic [3:0]      queue_valid;
  logic [ITEM-1:0] queue_data [4];

  for (genvar l = 0; l < 4; l++) begin : g_lane
    assign item[l] = {stage_token[l], stage_bank[3*l +: 3], stage_wait[2*l +: 2], in_index[l], in_status[l], in_user[l]};

    atg_lane_queue #(
      .WIDTH (ITEM)
    ) u_queue (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .scan_en    (scan_en),
      .in_landed  (stage_landed[l]),
      .in_pending (stage_pending[l]),
      .in_wait    (stage_wait[2*l +: 2]),
      .in_data    (item[l]),
      .out_valid  (queue_valid[l]),
      .out_data   (queue_data[l])
    );

    assign lane_rsp_valid[l] = queue_valid[l];
    assign lane_rsp_kind[l] = queue_data[l][20];
    assign lane_rsp_bank[3*l +: 3] = queue_data[l][19:17];
    assign lane_rsp_wait[2*l +: 2] = queue_data[l][16:15];
    assign lane_rsp_index[7*l +: 7] = queue_data[l][14:8];
    assign lane_rsp_status[2*l +: 2] = queue_data[l][7:6];
    assign lane_rsp_user[6*l +: 6] = queue_data[l][5:0];

    // EAST REQUEST RELEASE
    // A header arrives 7 + wait cycles after acceptance and loads the east output
    // register in cycle 10.
    atg_slot_buffer #(
      .WIDTH (80)
    ) u_release (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .scan_en    (scan_en),
      .in_valid   (lane_req_ret_valid[l]),
      .in_delay   (2'd3 - lane_req_ret_wait[2*l +: 2]),
      .in_data    (lane_req_ret_data[80*l +: 80]),
      .out_valid  (east_req_valid[l]),
      .out_data   (east_req_data[80*l +: 80])
    );
  end

endmodule
