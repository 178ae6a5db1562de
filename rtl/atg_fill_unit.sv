// Miss requests out to the walker, fills back to their bank, and the invalidate-by-node walk.
module atg_fill_unit (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         core_ready,

  // MISS REQUESTS FROM THE BANKS
  input  logic [7:0]   miss_valid,
  output logic [7:0]   miss_ready,
  input  logic [127:0] miss_tag,
  input  logic [63:0]  miss_set,

  // FILL REQUEST PORT
  output logic         fill_req_valid,
  input  logic         fill_req_ready,
  output logic [26:0]  fill_req_window,

  // FILL RESPONSE PORT
  input  logic         fill_rsp_valid,
  output logic         fill_rsp_ready,
  input  logic [26:0]  fill_rsp_window,
  input  logic         fill_rsp_found,
  input  logic [9:0]   fill_rsp_node,
  input  logic [20:0]  fill_rsp_frame,
  input  logic [3:0]   fill_rsp_perm,

  // MAINTENANCE REQUESTS
  output logic         maint_req_valid,
  input  logic         maint_req_ready,
  output logic [2:0]   maint_req_bank,
  output logic [1:0]   maint_req_op,
  output logic [7:0]   maint_req_set,
  output logic [15:0]  maint_req_tag,
  output logic [9:0]   maint_req_node,
  output logic [20:0]  maint_req_frame,
  output logic [3:0]   maint_req_perm,
  output logic [1:0]   maint_req_inject_mode,
  output logic [5:0]   maint_req_inject_bit_a,
  output logic [5:0]   maint_req_inject_bit_b,
  input  logic [7:0]   maint_idle,

  // CONTROL
  input  logic [1:0]   inject_mode,
  input  logic [5:0]   inject_bit_a,
  input  logic [5:0]   inject_bit_b,
  output logic         inject_take,
  input  logic         invalidate_start,
  input  logic [9:0]   invalidate_node,
  output logic         invalidate_busy,
  output logic         invalidate_done
);

  localparam logic [1:0] OP_FILL = 2'd0;
  localparam logic [1:0] OP_NEGATIVE = 2'd1;
  localparam logic [1:0] OP_INVALIDATE = 2'd2;

  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_DRAIN,
    WALK_SETS,
    WALK_FINISH
  } walk_state_t;

  // MISS ARBITER
  // A bank sees miss_ready through its own input register, so its miss_valid is stale in the cycle
  // after a transfer. A bank is never granted two cycles in a row.
  logic [7:0]  grant;
  logic [7:0]  grant_last;
  logic [7:0]  miss_eligible;
  logic [7:0]  miss_take;
  logic [2:0]  miss_pointer;
  logic [2:0]  miss_pick;
  logic        miss_found;
  logic        miss_push;
  logic [15:0] taken_tag;
  logic [7:0]  taken_set;
  logic [2:0]  taken_bank;
  logic [26:0] taken_window;
  logic        request_full_next;

  assign miss_eligible = miss_valid & ~grant_last;

  always_comb begin
    miss_found = 1'b0;
    miss_pick = miss_pointer;
    for (int step = 7; step >= 0; step--) begin
      if (miss_eligible[3'(miss_pointer + 3'(step))]) begin
        miss_found = 1'b1;
        miss_pick = 3'(miss_pointer + 3'(step));
      end
    end
  end

  always_comb begin
    grant = '0;
    if (core_ready & miss_found & ~request_full_next) begin
      grant[miss_pick] = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      grant_last <= '0;
      miss_pointer <= '0;
    end else begin
      grant_last <= grant;
      if (|grant) begin
        miss_pointer <= 3'(miss_pick + 3'd1);
      end
    end
  end

  assign miss_ready = grant_last;

  // MISS TO WINDOW
  assign miss_take = miss_valid & grant_last;
  assign miss_push = |miss_take;

  always_comb begin
    taken_tag = '0;
    taken_set = '0;
    taken_bank = '0;
    for (int bank = 0; bank < 8; bank++) begin
      if (grant_last[bank]) begin
        taken_tag = taken_tag | miss_tag[16*bank +: 16];
        taken_set = taken_set | miss_set[8*bank +: 8];
        taken_bank = taken_bank | 3'(bank);
      end
    end
  end

  assign taken_window = {taken_tag, {taken_set, taken_bank} ^ (taken_tag[10:0] ^ {6'd0, taken_tag[15:11]})};

  atg_fill_fifo #(
    .WIDTH (27),
    .DEPTH (2)
  ) u_request_fifo (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .push       (miss_push),
    .push_data  (taken_window),
    .pop        (fill_req_valid & fill_req_ready),
    .head_valid (fill_req_valid),
    .head_data  (fill_req_window),
    .full_next  (request_full_next)
  );

  // FILL RESPONSE QUEUE
  typedef struct packed {
    logic [2:0]  bank;
    logic [7:0]  set;
    logic [15:0] tag;
    logic        found;
    logic [9:0]  node;
    logic [20:0] frame;
    logic [3:0]  perm;
  } fill_entry_t;

  logic [15:0] fill_tag;
  logic [10:0] fill_index;
  fill_entry_t fill_entry;
  fill_entry_t head_entry;
  logic        head_valid;
  logic        fill_push;
  logic        fill_pop;
  logic        fill_full_next;
  logic        port_open;

  assign fill_tag = fill_rsp_window[26:11];
  assign fill_index = fill_rsp_window[10:0] ^ fill_tag[10:0] ^ {6'd0, fill_tag[15:11]};
  assign fill_entry = '{
    bank:  fill_index[2:0],
    set:   fill_index[10:3],
    tag:   fill_tag,
    found: fill_rsp_found,
    node:  fill_rsp_node,
    frame: fill_rsp_frame,
    perm:  fill_rsp_perm
  };
  assign fill_push = fill_rsp_valid & fill_rsp_ready;

  atg_fill_fifo #(
    .WIDTH (63),
    .DEPTH (4)
  ) u_fill_fifo (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .push       (fill_push),
    .push_data  (fill_entry),
    .pop        (fill_pop),
    .head_valid (head_valid),
    .head_data  (head_entry),
    .full_next  (fill_full_next)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fill_rsp_ready <= 1'b0;
    end else begin
      fill_rsp_ready <= core_ready & port_open & ~invalidate_start & ~fill_full_next;
    end
  end

  // MAINTENANCE HANDSHAKE
  logic       accept;
  logic [7:0] accept_bank;
  logic       quiet;

  assign accept = maint_req_valid & maint_req_ready;
  assign accept_bank = accept ? 8'(1) << maint_req_bank : 8'd0;
  assign quiet = &maint_idle;

  // INVALIDATE WALK
  walk_state_t walk_state;
  logic [9:0]  walk_node;
  logic [7:0]  walk_set;
  logic [7:0]  walk_done;
  logic [7:0]  walk_done_after;
  logic        set_complete;
  logic [7:0]  walk_candidates;
  logic        offer_valid;
  logic [2:0]  offer_bank;
  logic [2:0]  next_bank;
  logic        walking;

  assign walking = walk_state == WALK_SETS;
  assign walk_done_after = walk_done | (walking ? accept_bank : 8'd0);
  assign set_complete = &walk_done_after;
  // maint_idle of a bank booked in this cycle falls only at the next edge
  assign walk_candidates = (set_complete ? 8'hff : ~walk_done_after) & maint_idle & ~accept_bank;

  always_comb begin
    next_bank = '0;
    for (int bank = 7; bank >= 0; bank--) begin
      if (walk_candidates[bank]) begin
        next_bank = 3'(bank);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      walk_state <= WALK_IDLE;
      walk_node <= '0;
      walk_set <= '0;
      walk_done <= '0;
      offer_valid <= 1'b0;
      offer_bank <= '0;
    end else begin
      case (walk_state)
        WALK_IDLE: begin
          if (invalidate_start) begin
            walk_state <= WALK_DRAIN;
            walk_node <= invalidate_node;
          end
        end

        WALK_DRAIN: begin
          walk_set <= '0;
          walk_done <= '0;
          offer_valid <= 1'b0;
          if (~head_valid & quiet) begin
            walk_state <= WALK_SETS;
          end
        end

        WALK_SETS: begin
          if (set_complete) begin
            walk_done <= '0;
            walk_set <= walk_set + 8'd1;
          end else begin
            walk_done <= walk_done_after;
          end

          if (set_complete & (walk_set == 8'd255)) begin
            walk_state <= WALK_FINISH;
            offer_valid <= 1'b0;
          end else if (~offer_valid | accept) begin
            offer_valid <= |walk_candidates;
            offer_bank <= next_bank;
          end
        end

        default: begin
          if (quiet) begin
            walk_state <= WALK_IDLE;
          end
        end
      endcase
    end
  end

  assign port_open = walk_state == WALK_IDLE;
  assign invalidate_busy = ~port_open;
  assign invalidate_done = (walk_state == WALK_FINISH) & quiet;

  // MAINTENANCE REQUEST SELECT
  assign fill_pop = ~walking & accept;

  always_comb begin
    if (walking) begin
      maint_req_valid = offer_valid;
      maint_req_bank = offer_bank;
      maint_req_op = OP_INVALIDATE;
      maint_req_set = walk_set;
      maint_req_node = walk_node;
    end else begin
      maint_req_valid = head_valid;
      maint_req_bank = head_entry.bank;
      maint_req_op = head_entry.found ? OP_FILL : OP_NEGATIVE;
      maint_req_set = head_entry.set;
      maint_req_node = head_entry.node;
    end
  end

  assign maint_req_tag = head_entry.tag;
  assign maint_req_frame = head_entry.frame;
  assign maint_req_perm = head_entry.perm;

  // ECC INJECTION
  // The setting rides on the next positive fill only; negative fills and invalidates write no entry.
  logic inject_here;

  assign inject_here = ~walking & (maint_req_op == OP_FILL);
  assign maint_req_inject_mode = inject_here ? inject_mode : 2'd0;
  assign maint_req_inject_bit_a = inject_bit_a;
  assign maint_req_inject_bit_b = inject_bit_b;
  assign inject_take = accept & inject_here & (inject_mode != 2'd0);

endmodule
