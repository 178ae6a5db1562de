// Global tags of a bank: free list, reverse map, response rewrite and local completions.
module atg_bank_tags #(
  parameter int PENDING_DEPTH = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // RESPONSE INPUT
  input  logic         rsp_in_valid,
  input  logic         rsp_in_kind,
  input  logic [1:0]   rsp_in_lane,
  input  logic [1:0]   rsp_in_wait,
  input  logic [6:0]   rsp_in_index,
  input  logic [1:0]   rsp_in_status,
  input  logic [5:0]   rsp_in_user,

  // RESPONSE OUTPUT
  output logic         rsp_out_valid,
  output logic [1:0]   rsp_out_lane,
  output logic [1:0]   rsp_out_wait,
  output logic [39:0]  rsp_out_data,

  // TAG ALLOCATION
  output logic         tag_available,
  output logic [6:0]   tag_next,
  input  logic         tag_take,

  // REVERSE MAP WRITE AND QUEUED COMPLETIONS
  input  logic         map_write,
  input  logic [6:0]   map_index,
  input  logic [63:0]  map_data,
  input  logic         completion_push,
  input  logic [1:0]   completion_status,
  input  logic         credit_return,

  // COMPLETIONS KEPT IN PENDING ENTRIES
  input  logic         entry_completion_waiting,
  output logic         entry_completion_post,
  input  logic         entry_completion_valid,
  input  logic [5:0]   entry_completion_agent,
  input  logic [7:0]   entry_completion_txn,
  input  logic [5:0]   entry_completion_opcode,
  input  logic [11:0]  entry_completion_attr,
  input  logic [1:0]   entry_completion_status,
  output logic         entry_completion_serve,

  // TAGS RELEASED BY PENDING ENTRIES
  input  logic         release_header_valid,
  input  logic [6:0]   release_header_index,
  input  logic         release_completion_valid,
  input  logic [6:0]   release_completion_index,

  // POSTS AND CREDITS
  output logic         complete_post,
  output logic         cq_credit
);

  import atg_pkg::*;

  localparam int QUEUE_DEPTH = 16;

  // RESPONSE INPUT REGISTER
  logic       s3_valid;
  logic       s3_kind;
  logic [1:0] s3_lane;
  logic [1:0] s3_wait;
  logic [6:0] s3_index;
  logic [1:0] s3_status;
  logic [5:0] s3_user;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= rsp_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_kind <= rsp_in_kind;
    s3_lane <= rsp_in_lane;
    s3_wait <= rsp_in_wait;
    s3_index <= rsp_in_index;
    s3_status <= rsp_in_status;
    s3_user <= rsp_in_user;
  end

  // REVERSE MAP
  logic        map_read;
  logic [63:0] map_entry;

  assign map_read = s3_valid & (s3_kind == RESPONSE_REWRITE);

  atg_regfile_128x64 u_reverse_map (
    .clk           (clk),
    .read_enable   (map_read),
    .read_address  (s3_index),
    .read_data     (map_entry),
    .write_enable  (map_write),
    .write_address (map_index),
    .write_data    (map_data)
  );

  // COMPLETION QUEUE
  // Entries are reserved at acceptance by the ingress credits, so the queue never overflows.
  localparam int ORDER_DEPTH = QUEUE_DEPTH + PENDING_DEPTH;
  localparam int ORDER_BITS = $clog2(ORDER_DEPTH + 1);

  logic [3:0]  queue_write;
  logic [3:0]  queue_read;
  logic [4:0]  queue_unposted;
  logic [33:0] queue_data [QUEUE_DEPTH];
  logic        queue_post;
  logic        entry_turn;
  logic        serve_token;
  logic        serve_queue;
  logic [33:0] queue_head;

  assign queue_head = queue_data[queue_read];

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_queue
    logic slot_clk;

    atg_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (completion_push & (queue_write == 4'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [33:0] slot_data;

    always_ff @(posedge slot_clk) begin
      slot_data <= {map_data[63:32], completion_status};
    end

    assign queue_data[slot] = slot_data;
  end

  // POSTS
  // One completion is posted a cycle. When the queue and the pending entries both have one waiting,
  // they take turns, so neither waits on the other for more than a cycle.
  assign queue_post = (queue_unposted != 5'd0) & ~(entry_completion_waiting & entry_turn);
  assign entry_completion_post = entry_completion_waiting & ~queue_post;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_unposted <= '0;
      entry_turn <= 1'b0;
      complete_post <= 1'b0;
    end else begin
      if (completion_push) begin
        queue_write <= queue_write + 4'd1;
      end
      if (serve_queue) begin
        queue_read <= queue_read + 4'd1;
      end
      queue_unposted <= queue_unposted + 5'(completion_push) - 5'(queue_post);
      entry_turn <= queue_post & entry_completion_waiting;
      complete_post <= queue_post | entry_completion_post;
    end
  end

  // SERVE ORDER
  // Completion tokens serve the posts in the order in which they were made. Each place holds the
  // source of one post that is not yet served, 1 for a pending entry.
  logic [ORDER_DEPTH-1:0] order_source;
  logic [ORDER_BITS-1:0]  order_count;
  logic [ORDER_BITS-1:0]  order_tail;
  logic                   order_push;

  assign serve_token = s3_valid & (s3_kind == RESPONSE_COMPLETION) & (order_count != '0);
  assign serve_queue = serve_token & ~order_source[0];
  assign entry_completion_serve = serve_token & order_source[0];
  assign order_push = queue_post | entry_completion_post;
  assign order_tail = order_count - ORDER_BITS'(serve_token);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_count <= '0;
    end else begin
      order_count <= order_count + ORDER_BITS'(order_push) - ORDER_BITS'(serve_token);
    end
  end

  for (genvar place = 0; place < ORDER_DEPTH; place++) begin : g_order
    logic shifted;

    assign shifted = (serve_token && place < ORDER_DEPTH - 1) ? order_source[(place + 1) % ORDER_DEPTH]
                                                              : order_source[place];

    always_ff @(posedge clk) begin
      if (order_push && order_tail == ORDER_BITS'(place)) begin
        order_source[place] <= entry_completion_post;
      end else begin
        order_source[place] <= shifted;
      end
    end
  end

  // COMPLETION QUEUE CREDITS
  // A credit comes back when a lookup needs no queue entry and when a queued completion leaves;
  // both can happen in one cycle, so the pulses are counted out one a cycle.
  logic [4:0] credits_owed;
  logic [5:0] credits_total;

  assign credits_total = 6'(credits_owed) + 6'(credit_return) + 6'(serve_queue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= '0;
      cq_credit <= 1'b0;
    end else begin
      cq_credit <= credits_total != 6'd0;
      credits_owed <= (credits_total != 6'd0) ? 5'(credits_total - 6'd1) : 5'd0;
    end
  end

  // STAGE 4 REGISTERS
  logic        s4_valid;
  logic        s4_kind;
  logic [1:0]  s4_lane;
  logic [1:0]  s4_wait;
  logic [6:0]  s4_index;
  logic [1:0]  s4_status;
  logic [5:0]  s4_user;
  logic [33:0] s4_completion;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= map_read | serve_queue | entry_completion_serve;
    end
  end

  always_ff @(posedge clk) begin
    s4_kind <= s3_kind;
    s4_lane <= s3_lane;
    s4_wait <= s3_wait;
    s4_index <= s3_index;
    s4_status <= s3_status;
    s4_user <= s3_user;
    s4_completion <= serve_queue ? queue_head
                                 : {entry_completion_agent, entry_completion_txn, entry_completion_opcode,
                                    entry_completion_attr, entry_completion_status};
  end

  // STAGE 4: REWRITE
  logic        rewrite;
  logic [39:0] rewritten;
  logic [39:0] completed;

  assign rewrite = s4_valid & (s4_kind == RESPONSE_REWRITE);
  assign rewritten = {map_entry[63:58], map_entry[57:50], s4_status, map_entry[49:44], map_entry[43:32], s4_user};
  assign completed = {s4_completion[33:28], s4_completion[27:20], s4_completion[1:0], s4_completion[19:14],
                      s4_completion[13:2], 6'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_out_valid <= 1'b0;
      rsp_out_lane <= '0;
      rsp_out_wait <= '0;
      rsp_out_data <= '0;
    end else begin
      rsp_out_valid <= s4_valid;
      rsp_out_lane <= s4_lane & {2{s4_valid}};
      rsp_out_wait <= s4_wait & {2{s4_valid}};
      rsp_out_data <= s4_valid ? (rewrite ? rewritten : completed) : 40'd0;
    end
  end

  // FREE LIST
  // Two free tags wait in a small queue so that the lookup takes one from a register every cycle.
  logic [127:0] free_tags;
  logic [127:0] released;
  logic [127:0] taken;
  logic [1:0]   spare_valid;
  logic [6:0]   spare_index [2];
  logic         refill;
  logic [6:0]   refill_index;
  logic [15:0]  group_any;
  logic [2:0]   group_low [16];
  logic [3:0]   group_pick;

  for (genvar group = 0; group < 16; group++) begin : g_group
    logic [7:0] group_free;
    assign group_free = free_tags[8*group +: 8];
    assign group_any[group] = |group_free;
    always_comb begin
      group_low[group] = 3'd0;
      for (int position = 7; position >= 0; position--) begin
        if (group_free[position]) begin
          group_low[group] = 3'(position);
        end
      end
    end
  end

  always_comb begin
    group_pick = 4'd0;
    for (int group = 15; group >= 0; group--) begin
      if (group_any[group]) begin
        group_pick = 4'(group);
      end
    end
  end

  assign refill_index = {group_pick, group_low[group_pick]};
  assign refill = (spare_valid != 2'b11) & (|group_any);
  assign taken = refill ? (128'd1 << refill_index) : 128'd0;
  assign released = ((rewrite ? 128'd1 : 128'd0) << s4_index)
                  | ((release_header_valid ? 128'd1 : 128'd0) << release_header_index)
                  | ((release_completion_valid ? 128'd1 : 128'd0) << release_completion_index);

  assign tag_available = spare_valid[0];
  assign tag_next = spare_index[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_tags <= '1;
    end else begin
      free_tags <= (free_tags & ~taken) | released;
    end
  end

  logic [1:0] spare_shifted;

  assign spare_shifted = tag_take ? {1'b0, spare_valid[1]} : spare_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 2'b00;
    end else begin
      spare_valid <= spare_shifted | (refill ? (spare_shifted[0] ? 2'b10 : 2'b01) : 2'b00);
    end
  end

  always_ff @(posedge clk) begin
    if (tag_take) begin
      spare_index[0] <= (refill && !spare_valid[1]) ? refill_index : spare_index[1];
    end else if (refill && !spare_valid[0]) begin
      spare_index[0] <= refill_index;
    end
    if (refill && (tag_take ? spare_valid[1] : spare_valid[0])) begin
      spare_index[1] <= refill_index;
    end
  end

endmodule
