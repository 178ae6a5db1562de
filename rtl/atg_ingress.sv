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

  localparam int ITEM = 94;                       // lane queue item, see ITEM FIELDS

  // INPUT PATH HASH
  // window w = address[47:21], tag = w[26:11], index = w[10:0] ^ tag[10:0] ^ tag[15:11]
  logic [26:0]  window [4];
  logic [10:0]  index [4];
  logic [11:0]  pin_bank;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      window[l] = west_req_data[80*l+33 +: 27];
      index[l] = window[l][10:0] ^ window[l][21:11] ^ {6'd0, window[l][26:22]};
      pin_bank[3*l +: 3] = index[l][2:0];
    end
  end

  // WEST INPUT REGISTER
  logic [3:0]   take;
  logic [5:0]   in_opcode [4];
  logic [5:0]   in_agent [4];
  logic [7:0]   in_txn [4];
  logic [11:0]  in_attr [4];
  logic [15:0]  in_tag [4];
  logic [7:0]   in_set [4];
  logic [20:0]  in_offset [4];

  for (genvar l = 0; l < 4; l++) begin : g_input
    logic input_clk;

    atg_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (take[l]),
      .test_enable (scan_en),
      .gated_clk   (input_clk)
    );

    logic [76:0] data;

    always_ff @(posedge input_clk) begin
      data <= {west_req_data[80*l+60 +: 20], west_req_data[80*l +: 12], window[l][26:11], index[l][10:3], west_req_data[80*l+12 +: 21]};
    end

    assign {in_opcode[l], in_agent[l], in_txn[l], in_attr[l], in_tag[l], in_set[l], in_offset[l]} = data;
  end

  // BANK STATUS AND EDGE REGISTERS
  logic [7:0]   cq_credit_q;
  logic         all_ready_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cq_credit_q <= '0;
      west_credit_return <= '0;
      all_ready_q <= 1'b0;
    end else begin
      cq_credit_q <= cq_credit;
      west_credit_return <= west_rsp_credit;
      all_ready_q <= all_ready;
    end
  end

  // COMPLETION QUEUE CREDITS
  // The count of bank b leaves out the requests accepted last cycle, which are subtracted
  // here and handed to the scheduler as limit_ok.
  logic [3:0]   stage_token;
  logic [11:0]  stage_bank;
  logic [3:0]   stage_landed;
  logic [3:0]   stage_pending;
  logic [7:0]   stage_wait;
  logic [4:0]   cq_count [8];
  logic [2:0]   cq_taken [8];
  logic [4:0]   cq_room [8];
  logic [7:0]   limit_ok;

  always_comb begin
    limit_ok = '1;
    for (int b = 0; b < 8; b++) begin
      cq_taken[b] = '0;
      for (int l = 0; l < 4; l++) begin
        cq_taken[b] = cq_taken[b] + 3'((stage_landed[l] || stage_pending[l]) && !stage_token[l] && (stage_bank[3*l +: 3] == 3'(b)));
      end
      cq_room[b] = cq_count[b] - 5'(cq_taken[b]);
      for (int j = 0; j < 8; j++) begin
        limit_ok[j] = limit_ok[j] & (cq_room[b] > 5'(j));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 8; b++) begin
      if (!core_rst_n) begin
        cq_count[b] <= 5'd16;
      end else begin
        cq_count[b] <= cq_room[b] + 5'(cq_credit_q[b]);
      end
    end
  end

  // MAINTENANCE BOOKING
  // An op booked in t reads in slot t+6 and writes in slot t+9, beyond every lane window.
  // It waits in a small queue and loads the maintenance bus register in t+6. A bank takes
  // no new op until the previous one has shown maint_busy and dropped it again. The
  // countdown covers the op until then, so the bank must raise maint_busy within four
  // cycles of seeing the op on its inputs.
  localparam int MAINT = 78;
  localparam logic [3:0] OUTSTANDING = 4'd11;

  logic             book;
  logic [5:0]       booked;                       // [k]: an op was booked k+1 cycles ago
  logic             maint_space;
  logic [3:0]       outstanding [8];
  logic [1:0]       maint_write;
  logic [1:0]       maint_read;
  logic [MAINT-1:0] maint_entry [4];
  logic [MAINT-1:0] maint_head;

  assign maint_req_ready = all_ready_q & maint_space & maint_idle[maint_req_bank];
  assign book = maint_req_valid & maint_req_ready;
  assign maint_head = maint_entry[maint_read];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      booked <= '0;
      maint_space <= 1'b0;
      maint_write <= '0;
      maint_read <= '0;
      maint_idle <= '0;
      for (int b = 0; b < 8; b++) begin
        outstanding[b] <= '0;
      end
      maint_bus_valid <= 1'b0;
    end else begin
      booked <= {booked[4:0], book};
      maint_space <= (3'(booked[0]) + 3'(booked[1]) + 3'(booked[2]) + 3'(booked[3]) + 3'(book)) < 3'd4;
      if (book) begin
        maint_write <= maint_write + 2'd1;
      end
      if (booked[5]) begin
        maint_read <= maint_read + 2'd1;
      end
      for (int b = 0; b < 8; b++) begin
        if (book && (maint_req_bank == 3'(b))) begin
          outstanding[b] <= OUTSTANDING;
          maint_idle[b] <= 1'b0;
        end else begin
          outstanding[b] <= (outstanding[b] != 4'd0) ? outstanding[b] - 4'd1 : 4'd0;
          maint_idle[b] <= (outstanding[b] <= 4'd1) & ~maint_busy[b];
        end
      end
      maint_bus_valid <= booked[5];
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_maint
    logic maint_clk;

    atg_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (book && (maint_write == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (maint_clk)
    );

    logic [MAINT-1:0] data;

    assign maint_entry[i] = data;

    always_ff @(posedge maint_clk) begin
      data <= {maint_req_bank, maint_req_op, maint_req_tag, maint_req_set, maint_req_node, maint_req_frame, maint_req_perm, maint_req_inject_mode, maint_req_inject_bit_a, maint_req_inject_bit_b};
    end
  end

  always_ff @(posedge core_clk) begin
    if (booked[5]) begin
      {maint_bus_bank, maint_bus_op, maint_bus_tag, maint_bus_set, maint_bus_node, maint_bus_frame, maint_bus_perm, maint_bus_inject_mode, maint_bus_inject_bit_a, maint_bus_inject_bit_b} <= maint_head;
    end
  end

  // SCHEDULER
  atg_slot_scheduler u_scheduler (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .all_ready     (all_ready_q),
    .in_valid      (west_req_valid),
    .in_bank       (pin_bank),
    .in_ready      (west_req_ready),
    .in_take       (take),
    .credit_return (east_credit_return),
    .post          (replay_post),
    .reserve_valid (book),
    .reserve_bank  (maint_req_bank),
    .limit_ok      (limit_ok),
    .stage_token   (stage_token),
    .stage_bank    (stage_bank),
    .stage_landed  (stage_landed),
    .stage_pending (stage_pending),
    .stage_wait    (stage_wait)
  );

  // ITEM FIELDS
  // token 1, bank 3, wait 2, opcode 6, agent 6, txn 8, attr 12, requester 10, valid 1,
  // tag 16, set 8, offset 21. A token carries only its kind, bank and wait.
  logic [ITEM-1:0] item [4];
  logic [3:0]      queue_valid;
  logic [ITEM-1:0] queue_data [4];

  for (genvar l = 0; l < 4; l++) begin : g_lane
    assign remap_read_agent[6*l +: 6] = in_agent[l];
    assign item[l] = {stage_token[l], stage_bank[3*l +: 3], stage_wait[2*l +: 2], in_opcode[l], in_agent[l], in_txn[l], in_attr[l], remap_read_requester[10*l +: 10], remap_read_valid[l], in_tag[l], in_set[l], in_offset[l]};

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

    assign lane_req_valid[l] = queue_valid[l];
    assign lane_req_kind[2*l +: 2] = {1'b0, queue_data[l][93]};
    assign lane_req_bank[3*l +: 3] = queue_data[l][92:90];
    assign lane_req_wait[2*l +: 2] = queue_data[l][89:88];
    assign lane_req_opcode[6*l +: 6] = queue_data[l][87:82];
    assign lane_req_agent[6*l +: 6] = queue_data[l][81:76];
    assign lane_req_txn[8*l +: 8] = queue_data[l][75:68];
    assign lane_req_attr[12*l +: 12] = queue_data[l][67:56];
    assign lane_req_requester[10*l +: 10] = queue_data[l][55:46];
    assign lane_req_requester_valid[l] = queue_data[l][45];
    assign lane_req_tag[16*l +: 16] = queue_data[l][44:29];
    assign lane_req_set[8*l +: 8] = queue_data[l][28:21];
    assign lane_req_offset[21*l +: 21] = queue_data[l][20:0];

    // WEST RESPONSE RELEASE
    // A response arrives 5 + wait cycles after acceptance and loads the west output
    // register in cycle 8.
    atg_slot_buffer #(
      .WIDTH (40)
    ) u_release (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .scan_en    (scan_en),
      .in_valid   (lane_rsp_ret_valid[l]),
      .in_delay   (2'd3 - lane_rsp_ret_wait[2*l +: 2]),
      .in_data    (lane_rsp_ret_data[40*l +: 40]),
      .out_valid  (west_rsp_valid[l]),
      .out_data   (west_rsp_data[40*l +: 40])
    );
  end

  // CHECKS
  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      for (int b = 0; b < 8; b++) begin
        assert (cq_count[b] >= 5'(cq_taken[b]))
          else $error("ingress: completion queue credits of bank %0d overdrawn", b);
      end
    end
  end

endmodule
