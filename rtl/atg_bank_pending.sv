// Pending queue of parked requests: age order, miss requests, replay and completion selection.
module atg_bank_pending #(
  parameter int DEPTH = 12
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // HAZARD COMPARE AT ISSUE
  input  logic               compare_replay,
  input  logic [7:0]         compare_set,
  input  logic [15:0]        compare_tag,
  output logic [DEPTH-1:0]   older_than_head,
  output logic [DEPTH-1:0]   window_match,
  output logic               pending_park,
  output logic [DEPTH-1:0]   blocking,

  // REPLAY HEAD
  output logic               head_valid,
  output logic [DEPTH-1:0]   head_entry,
  output logic [7:0]         head_set,
  output logic [15:0]        head_tag,
  output logic [5:0]         head_opcode,
  output logic [9:0]         head_requester,
  output logic [20:0]        head_offset,
  output logic [6:0]         head_tag_index,
  output logic               head_negative,
  input  logic               replay_issue,

  // ENTRY STATUS
  output logic [DEPTH-1:0]   outstanding,
  output logic [DEPTH-1:0]   free_entries,
  output logic [DEPTH-1:0]   freed,

  // WRITE-BACK FROM THE LOOKUP PIPELINE
  input  logic               wb_valid,
  input  logic               wb_new,
  input  logic [2:0]         wb_outcome,
  input  logic [DEPTH-1:0]   wb_entry,
  input  logic               wb_park,
  input  logic               wb_send_miss,
  input  logic [DEPTH-1:0]   wb_behind,
  input  logic [7:0]         wb_set,
  input  logic [15:0]        wb_tag,
  input  logic [5:0]         wb_opcode,
  input  logic [5:0]         wb_agent,
  input  logic [7:0]         wb_txn,
  input  logic [11:0]        wb_attr,
  input  logic [9:0]         wb_requester,
  input  logic [20:0]        wb_offset,
  input  logic [6:0]         wb_tag_index,

  // FILLS
  input  logic               scan_valid,
  input  logic               scan_negative,
  input  logic [7:0]         scan_set,
  input  logic [15:0]        scan_tag,
  input  logic               fill_active,
  input  logic [7:0]         fill_set,

  // REPLAY POSTS
  output logic               replay_post,

  // COMPLETIONS FROM ENTRIES
  output logic               completion_waiting,
  input  logic               completion_post,
  output logic               completion_head_valid,
  output logic [5:0]         completion_head_agent,
  output logic [7:0]         completion_head_txn,
  output logic [5:0]         completion_head_opcode,
  output logic [11:0]        completion_head_attr,
  output logic [1:0]         completion_head_status,
  input  logic               completion_serve,

  // TAG RELEASE
  output logic               release_header_valid,
  output logic [6:0]         release_header_index,
  output logic               release_completion_valid,
  output logic [6:0]         release_completion_index,

  // MISS REQUEST
  output logic               miss_valid,
  input  logic               miss_ready,
  output logic [15:0]        miss_tag,
  output logic [7:0]         miss_set
);

  import atg_pkg::*;

  localparam logic [2:0] STATE_WAIT_MISS = 3'd0;
  localparam logic [2:0] STATE_WAIT_BEHIND = 3'd1;
  localparam logic [2:0] STATE_READY = 3'd2;
  localparam logic [2:0] STATE_POSTED = 3'd3;
  localparam logic [2:0] STATE_FLIGHT = 3'd4;
  localparam logic [2:0] STATE_HEADER_DONE = 3'd5;

  localparam logic [1:0] COMPLETION_NONE = 2'd0;
  localparam logic [1:0] COMPLETION_WAITING = 2'd1;
  localparam logic [1:0] COMPLETION_POSTED = 2'd2;
  localparam logic [1:0] COMPLETION_SENT = 2'd3;

  // ENTRY STATE
  logic [DEPTH-1:0] valid;
  logic [2:0]       state [DEPTH];
  logic [DEPTH-1:0] negative;
  logic [1:0]       completion [DEPTH];
  logic [1:0]       status [DEPTH];
  logic [DEPTH-1:0] miss_send;
  logic [DEPTH-1:0] behind [DEPTH];
  logic [DEPTH-1:0] older [DEPTH];       // older[i][j]: entry i is older than entry j

  // ENTRY DATA, WRITTEN ONCE AT ALLOCATION
  logic [7:0]       entry_set [DEPTH];
  logic [15:0]      entry_tag [DEPTH];
  logic [5:0]       entry_opcode [DEPTH];
  logic [5:0]       entry_agent [DEPTH];
  logic [7:0]       entry_txn [DEPTH];
  logic [11:0]      entry_attr [DEPTH];
  logic [9:0]       entry_requester [DEPTH];
  logic [20:0]      entry_offset [DEPTH];
  logic [6:0]       entry_tag_index [DEPTH];

  // STATE VIEWS
  logic [DEPTH-1:0] settled;
  logic [DEPTH-1:0] finished;
  logic [DEPTH-1:0] in_flight;
  logic [DEPTH-1:0] ready;
  logic [DEPTH-1:0] posted;
  logic [DEPTH-1:0] completion_wait;
  logic [DEPTH-1:0] completion_posted;
  logic [DEPTH-1:0] live_blocker;
  logic [DEPTH-1:0] header_done;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_view
    assign finished[entry] = negative[entry] | (state[entry] == STATE_HEADER_DONE);
    assign in_flight[entry] = state[entry] == STATE_FLIGHT;
    assign settled[entry] = valid[entry] & ~in_flight[entry] & ~finished[entry];
    assign ready[entry] = valid[entry] & (state[entry] == STATE_READY);
    assign posted[entry] = valid[entry] & (state[entry] == STATE_POSTED);
    assign completion_wait[entry] = valid[entry] & (completion[entry] == COMPLETION_WAITING);
    assign completion_posted[entry] = valid[entry] & (completion[entry] == COMPLETION_POSTED);
    assign live_blocker[entry] = valid[entry] & ~finished[entry];
    assign header_done[entry] = valid[entry] & (state[entry] == STATE_HEADER_DONE);
  end

  assign free_entries = ~valid;

  // HAZARD COMPARE
  // Replays in flight are left out of the park decision because the pipeline compare sees their result.
  logic [DEPTH-1:0] older_mask;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_compare
    assign window_match[entry] = valid[entry] & (entry_set[entry] == compare_set)
                               & (entry_tag[entry] == compare_tag);
    assign older_than_head[entry] = |(older[entry] & head_entry);
  end

  assign older_mask = compare_replay ? older_than_head : '1;
  assign pending_park = |(window_match & older_mask & settled);
  assign blocking = window_match & older_mask & ~finished;

  // OLDEST SELECTION
  function automatic logic [DEPTH-1:0] oldest_of(input logic [DEPTH-1:0] candidates,
                                                 input logic [DEPTH-1:0] age [DEPTH]);
    logic [DEPTH-1:0] pick;
    logic [DEPTH-1:0] beaten;
    beaten = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (candidates[entry]) begin
        beaten = beaten | age[entry];
      end
    end
    pick = candidates & ~beaten;
    return pick;
  endfunction

  function automatic logic [DEPTH-1:0] lowest_of(input logic [DEPTH-1:0] candidates);
    logic [DEPTH-1:0] pick;
    pick = '0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (candidates[entry]) begin
        pick = '0;
        pick[entry] = 1'b1;
      end
    end
    return pick;
  endfunction

  // REPLAY POST
  logic [DEPTH-1:0] post_pick;

  assign post_pick = oldest_of(ready, older);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_post <= 1'b0;
    end else begin
      replay_post <= |ready;
    end
  end

  // REPLAY HEAD
  // The head is chosen a cycle ahead from entries posted at least a cycle earlier; a token
  // reaches the bank several cycles after its post, so the head is never late.
  logic [DEPTH-1:0] head_candidates;
  logic [DEPTH-1:0] head_pick;
  logic [DEPTH-1:0] issue_entry;

  assign issue_entry = replay_issue ? head_entry : '0;
  assign head_candidates = posted & ~issue_entry;
  assign head_pick = oldest_of(head_candidates, older);
  assign head_negative = |(head_entry & negative);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_entry <= '0;
    end else begin
      head_valid <= |head_candidates;
      head_entry <= head_pick;
    end
  end

  logic [7:0]  head_pick_set;
  logic [15:0] head_pick_tag;
  logic [5:0]  head_pick_opcode;
  logic [9:0]  head_pick_requester;
  logic [20:0] head_pick_offset;
  logic [6:0]  head_pick_tag_index;

  always_comb begin
    head_pick_set = '0;
    head_pick_tag = '0;
    head_pick_opcode = '0;
    head_pick_requester = '0;
    head_pick_offset = '0;
    head_pick_tag_index = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_pick_set = head_pick_set | ({8{head_pick[entry]}} & entry_set[entry]);
      head_pick_tag = head_pick_tag | ({16{head_pick[entry]}} & entry_tag[entry]);
      head_pick_opcode = head_pick_opcode | ({6{head_pick[entry]}} & entry_opcode[entry]);
      head_pick_requester = head_pick_requester | ({10{head_pick[entry]}} & entry_requester[entry]);
      head_pick_offset = head_pick_offset | ({21{head_pick[entry]}} & entry_offset[entry]);
      head_pick_tag_index = head_pick_tag_index | ({7{head_pick[entry]}} & entry_tag_index[entry]);
    end
  end

  always_ff @(posedge clk) begin
    head_set <= head_pick_set;
    head_tag <= head_pick_tag;
    head_opcode <= head_pick_opcode;
    head_requester <= head_pick_requester;
    head_offset <= head_pick_offset;
    head_tag_index <= head_pick_tag_index;
  end

  // COMPLETION POST AND HEAD
  // Entries post their completions oldest request first and are served in the order of their posts,
  // which the post order list keeps.
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]      completion_post_pick;
  logic [DEPTH-1:0]      completion_pick;
  logic [DEPTH-1:0]      completion_head_entry;
  logic [DEPTH-1:0]      serve_entry;
  logic [INDEX_BITS-1:0] post_index;
  logic [INDEX_BITS-1:0] order_index [DEPTH];
  logic [COUNT_BITS-1:0] order_count;
  logic [COUNT_BITS-1:0] order_count_next;
  logic [INDEX_BITS-1:0] order_head_next;

  assign completion_waiting = |completion_wait;
  assign completion_post_pick = completion_post ? oldest_of(completion_wait, older) : '0;
  assign serve_entry = completion_serve ? completion_head_entry : '0;

  always_comb begin
    post_index = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (completion_post_pick[entry]) begin
        post_index = post_index | INDEX_BITS'(entry);
      end
    end
  end

  // post order list
  assign order_count_next = order_count + COUNT_BITS'(completion_post) - COUNT_BITS'(completion_serve);

  always_comb begin
    if (completion_serve) begin
      order_head_next = (order_count > COUNT_BITS'(1)) ? order_index[1] : post_index;
    end else begin
      order_head_next = (order_count != '0) ? order_index[0] : post_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_count <= '0;
    end else begin
      order_count <= order_count_next;
    end
  end

  for (genvar place = 0; place < DEPTH; place++) begin : g_order
    logic [INDEX_BITS-1:0] shifted;
    logic [COUNT_BITS-1:0] tail;

    assign shifted = (completion_serve && place < DEPTH - 1) ? order_index[(place + 1) % DEPTH]
                                                               : order_index[place];
    assign tail = order_count - COUNT_BITS'(completion_serve);

    always_ff @(posedge clk) begin
      if (completion_post && tail == COUNT_BITS'(place)) begin
        order_index[place] <= post_index;
      end else begin
        order_index[place] <= shifted;
      end
    end
  end

  always_comb begin
    completion_pick = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      completion_pick[entry] = (order_count_next != '0) && (order_head_next == INDEX_BITS'(entry));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completion_head_valid <= 1'b0;
      completion_head_entry <= '0;
    end else begin
      completion_head_valid <= order_count_next != '0;
      completion_head_entry <= completion_pick;
    end
  end

  logic [6:0] completion_head_tag_index;

  logic [5:0]  completion_pick_agent;
  logic [7:0]  completion_pick_txn;
  logic [5:0]  completion_pick_opcode;
  logic [11:0] completion_pick_attr;
  logic [1:0]  completion_pick_status;
  logic [6:0]  completion_pick_tag_index;

  always_comb begin
    completion_pick_agent = '0;
    completion_pick_txn = '0;
    completion_pick_opcode = '0;
    completion_pick_attr = '0;
    completion_pick_status = '0;
    completion_pick_tag_index = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      completion_pick_agent = completion_pick_agent | ({6{completion_pick[entry]}} & entry_agent[entry]);
      completion_pick_txn = completion_pick_txn | ({8{completion_pick[entry]}} & entry_txn[entry]);
      completion_pick_opcode = completion_pick_opcode | ({6{completion_pick[entry]}} & entry_opcode[entry]);
      completion_pick_attr = completion_pick_attr | ({12{completion_pick[entry]}} & entry_attr[entry]);
      completion_pick_status = completion_pick_status | ({2{completion_pick[entry]}} & status[entry]);
      completion_pick_tag_index = completion_pick_tag_index
                                | ({7{completion_pick[entry]}} & entry_tag_index[entry]);
    end
  end

  always_ff @(posedge clk) begin
    completion_head_agent <= completion_pick_agent;
    completion_head_txn <= completion_pick_txn;
    completion_head_opcode <= completion_pick_opcode;
    completion_head_attr <= completion_pick_attr;
    completion_head_status <= completion_pick_status;
    completion_head_tag_index <= completion_pick_tag_index;
  end

  // MISS REQUEST
  // miss_ready reaches the logic through a register, so a transfer is seen one cycle late; the
  // request register changes only after that.
  logic             miss_ready_seen;
  logic             miss_valid_seen;
  logic             miss_accepted;
  logic             miss_load;
  logic [DEPTH-1:0] miss_pick;
  logic [DEPTH-1:0] miss_loaded;

  assign miss_accepted = miss_ready_seen & miss_valid_seen;
  assign miss_pick = lowest_of(valid & miss_send);
  assign miss_load = (~miss_valid | miss_accepted) & (|miss_pick);
  assign miss_loaded = miss_load ? miss_pick : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_ready_seen <= 1'b0;
      miss_valid_seen <= 1'b0;
      miss_valid <= 1'b0;
    end else begin
      miss_ready_seen <= miss_ready;
      miss_valid_seen <= miss_valid;
      miss_valid <= miss_load | (miss_valid & ~miss_accepted);
    end
  end

  logic [7:0]  miss_pick_set;
  logic [15:0] miss_pick_tag;

  always_comb begin
    miss_pick_set = '0;
    miss_pick_tag = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      miss_pick_set = miss_pick_set | ({8{miss_pick[entry]}} & entry_set[entry]);
      miss_pick_tag = miss_pick_tag | ({16{miss_pick[entry]}} & entry_tag[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_set <= '0;
      miss_tag <= '0;
    end else if (miss_load) begin
      miss_set <= miss_pick_set;
      miss_tag <= miss_pick_tag;
    end
  end

  // TAG RELEASE
  // A finished entry gives its tag back once its rejected header and its completion have both gone.
  // A release in the header's own stage 6 is held one cycle, so that a new header under the tag
  // reaches stage 6 no sooner than four cycles later and leaves east after the rejected one.
  logic [DEPTH-1:0] valid_next;
  logic             header_release;
  logic             completion_release;

  assign header_release = wb_valid & ~wb_new & (wb_outcome == OUTCOME_NEGATIVE)
                        & (|(wb_entry & ~valid_next));
  assign completion_release = |(serve_entry & header_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_header_valid <= 1'b0;
    end else begin
      release_header_valid <= header_release;
    end
  end

  always_ff @(posedge clk) begin
    release_header_index <= wb_tag_index;
  end

  assign release_completion_valid = completion_release;
  assign release_completion_index = completion_head_tag_index;

  // ENTRY UPDATE
  logic [DEPTH-1:0] freed_now;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        allocate;
    logic        write_back;
    logic        scan_set_match;
    logic        scan_window_match;
    logic        fill_block;
    logic        unblocked;
    logic        serve;
    logic [2:0]  state_next;
    logic        negative_next;
    logic [1:0]  completion_next;
    logic [1:0]  status_next;
    logic        outstanding_next;
    logic        miss_send_next;
    logic [DEPTH-1:0] behind_next;

    assign allocate = wb_valid & wb_new & wb_entry[entry];
    assign write_back = wb_valid & ~wb_new & wb_entry[entry];
    assign scan_set_match = scan_valid & valid[entry] & (entry_set[entry] == scan_set);
    assign scan_window_match = scan_set_match & (entry_tag[entry] == scan_tag);
    assign fill_block = fill_active & (entry_set[entry] == fill_set);
    assign unblocked = ~(|(behind[entry] & live_blocker)) & ~fill_block;
    assign serve = serve_entry[entry];

    always_comb begin
      valid_next[entry] = valid[entry];
      state_next = state[entry];
      negative_next = negative[entry];
      completion_next = completion[entry];
      status_next = status[entry];
      outstanding_next = outstanding[entry];
      miss_send_next = miss_send[entry];
      behind_next = behind[entry] & ~freed;

      // a fill of the window answers every miss request for it
      if (scan_window_match) begin
        outstanding_next = 1'b0;
        miss_send_next = 1'b0;
      end
      if (miss_loaded[entry]) begin
        miss_send_next = 1'b0;
      end

      if (state[entry] == STATE_WAIT_BEHIND && unblocked) begin
        state_next = STATE_READY;
      end

      // replay scan after a fill: the set replays, a negative fill ends its window
      if (scan_set_match && settled[entry] && !issue_entry[entry]) begin
        if (state[entry] == STATE_WAIT_MISS || state[entry] == STATE_WAIT_BEHIND) begin
          state_next = STATE_READY;
        end
        if (scan_negative && scan_window_match) begin
          negative_next = 1'b1;
          completion_next = COMPLETION_WAITING;
          status_next = STATUS_UNMAPPED;
        end
      end

      if (post_pick[entry]) begin
        state_next = STATE_POSTED;
      end
      if (issue_entry[entry]) begin
        state_next = STATE_FLIGHT;
      end
      if (completion_post_pick[entry]) begin
        completion_next = COMPLETION_POSTED;
      end
      if (serve) begin
        completion_next = COMPLETION_SENT;
        if (state[entry] == STATE_HEADER_DONE) begin
          valid_next[entry] = 1'b0;
        end
      end

      if (write_back) begin
        case (wb_outcome)
          OUTCOME_REPLAYED: begin
            valid_next[entry] = 1'b0;
          end
          OUTCOME_REPLAY_FAULT: begin
            state_next = STATE_HEADER_DONE;
            completion_next = COMPLETION_WAITING;
            status_next = STATUS_FAULT;
          end
          OUTCOME_NEGATIVE: begin
            state_next = STATE_HEADER_DONE;
            if (completion[entry] == COMPLETION_SENT || serve) begin
              valid_next[entry] = 1'b0;
            end
          end
          default: begin
            state_next = wb_park ? STATE_WAIT_BEHIND : STATE_WAIT_MISS;
            behind_next = wb_behind;
            if (wb_send_miss && !wb_park) begin
              outstanding_next = 1'b1;
              miss_send_next = 1'b1;
            end
          end
        endcase
      end

      if (allocate) begin
        valid_next[entry] = 1'b1;
        state_next = wb_park ? STATE_WAIT_BEHIND : STATE_WAIT_MISS;
        negative_next = 1'b0;
        completion_next = COMPLETION_NONE;
        status_next = STATUS_OKAY;
        outstanding_next = wb_send_miss & ~wb_park;
        miss_send_next = wb_send_miss & ~wb_park;
        behind_next = wb_behind;
      end
    end

    assign freed_now[entry] = valid[entry] & ~valid_next[entry];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[entry] <= 1'b0;
        state[entry] <= STATE_WAIT_MISS;
        negative[entry] <= 1'b0;
        completion[entry] <= COMPLETION_NONE;
        status[entry] <= STATUS_OKAY;
        outstanding[entry] <= 1'b0;
        miss_send[entry] <= 1'b0;
        behind[entry] <= '0;
      end else begin
        valid[entry] <= valid_next[entry];
        state[entry] <= state_next;
        negative[entry] <= negative_next;
        completion[entry] <= completion_next;
        status[entry] <= status_next;
        outstanding[entry] <= outstanding_next;
        miss_send[entry] <= miss_send_next;
        behind[entry] <= behind_next;
      end
    end

    // age: a new entry is younger than every entry present
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        older[entry] <= '0;
      end else if (allocate) begin
        older[entry] <= '0;
      end else if (wb_valid && wb_new) begin
        older[entry] <= older[entry] | (wb_entry & {DEPTH{valid[entry]}});
      end
    end

    // entry data behind a clock gate
    logic data_clk;

    atg_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (allocate),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    logic [7:0]  data_set;
    logic [15:0] data_tag;
    logic [5:0]  data_opcode;
    logic [5:0]  data_agent;
    logic [7:0]  data_txn;
    logic [11:0] data_attr;
    logic [9:0]  data_requester;
    logic [20:0] data_offset;
    logic [6:0]  data_tag_index;

    always_ff @(posedge data_clk) begin
      data_set <= wb_set;
      data_tag <= wb_tag;
      data_opcode <= wb_opcode;
      data_agent <= wb_agent;
      data_txn <= wb_txn;
      data_attr <= wb_attr;
      data_requester <= wb_requester;
      data_offset <= wb_offset;
      data_tag_index <= wb_tag_index;
    end

    assign entry_set[entry] = data_set;
    assign entry_tag[entry] = data_tag;
    assign entry_opcode[entry] = data_opcode;
    assign entry_agent[entry] = data_agent;
    assign entry_txn[entry] = data_txn;
    assign entry_attr[entry] = data_attr;
    assign entry_requester[entry] = data_requester;
    assign entry_offset[entry] = data_offset;
    assign entry_tag_index[entry] = data_tag_index;
  end

  // freed entries leave every waiting list a cycle later, before a slot can be handed out again
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed <= '0;
    end else begin
      freed <= freed_now;
    end
  end

endmodule
