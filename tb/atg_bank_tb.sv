module atg_bank_tb;

  localparam int CYCLE_LIMIT = 5000;
  localparam int INIT_LIMIT = 300;
  localparam int HEADER_DELAY = 5;        // lookup at the input pins to its header at the output pins

  // RUN
  string test;
  real   period_ns;
  int    cycle;
  int    errors;
  int    headers_seen;
  int    resets_in_flight;
  int    ecc_single_events;               // ECC event cycles with nonzero set and way
  int    ecc_double_events;
  int    ecc_held_cycles;                 // ecc_valid low with nonzero fields held
  int    miss_cycles;                     // miss_valid high with nonzero tag and set
  int    miss_held_cycles;

  // CLOCK AND RESET
  logic core_clk;
  logic core_rst_n;

  // DUT PORTS
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic        req_in_valid;
  logic [1:0]  req_in_kind;
  logic [1:0]  req_in_lane;
  logic [1:0]  req_in_wait;
  logic [5:0]  req_in_opcode;
  logic [5:0]  req_in_agent;
  logic [7:0]  req_in_txn;
  logic [11:0] req_in_attr;
  logic [9:0]  req_in_requester;
  logic        req_in_requester_valid;
  logic [15:0] req_in_tag;
  logic [7:0]  req_in_set;
  logic [20:0] req_in_offset;
  logic [1:0]  maint_op;
  logic [9:0]  maint_node;
  logic [20:0] maint_frame;
  logic [3:0]  maint_perm;
  logic [1:0]  maint_inject_mode;
  logic [5:0]  maint_inject_bit_a;
  logic [5:0]  maint_inject_bit_b;
  logic        req_out_valid;
  logic [1:0]  req_out_lane;
  logic [1:0]  req_out_wait;
  logic [79:0] req_out_data;
  logic        rsp_in_valid;
  logic        rsp_in_kind;
  logic [1:0]  rsp_in_lane;
  logic [1:0]  rsp_in_wait;
  logic [6:0]  rsp_in_index;
  logic [1:0]  rsp_in_status;
  logic [5:0]  rsp_in_user;
  logic        rsp_out_valid;
  logic [1:0]  rsp_out_lane;
  logic [1:0]  rsp_out_wait;
  logic [39:0] rsp_out_data;
  logic        replay_post;
  logic        complete_post;
  logic        cq_credit;
  logic        miss_valid;
  logic        miss_ready;
  logic [15:0] miss_tag;
  logic [7:0]  miss_set;
  logic        ecc_valid;
  logic        ecc_double;
  logic [7:0]  ecc_set;
  logic [1:0]  ecc_way;
  logic        init_done;
  logic        maint_busy;

  atg_bank dut (
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_n),
    .scan_en                (scan_en),
    .scan_in                (scan_in),
    .scan_out               (scan_out),
    .req_in_valid           (req_in_valid),
    .req_in_kind            (req_in_kind),
    .req_in_lane            (req_in_lane),
    .req_in_wait            (req_in_wait),
    .req_in_opcode          (req_in_opcode),
    .req_in_agent           (req_in_agent),
    .req_in_txn             (req_in_txn),
    .req_in_attr            (req_in_attr),
    .req_in_requester       (req_in_requester),
    .req_in_requester_valid (req_in_requester_valid),
    .req_in_tag             (req_in_tag),
    .req_in_set             (req_in_set),
    .req_in_offset          (req_in_offset),
    .maint_op               (maint_op),
    .maint_node             (maint_node),
    .maint_frame            (maint_frame),
    .maint_perm             (maint_perm),
    .maint_inject_mode      (maint_inject_mode),
    .maint_inject_bit_a     (maint_inject_bit_a),
    .maint_inject_bit_b     (maint_inject_bit_b),
    .req_out_valid          (req_out_valid),
    .req_out_lane           (req_out_lane),
    .req_out_wait           (req_out_wait),
    .req_out_data           (req_out_data),
    .rsp_in_valid           (rsp_in_valid),
    .rsp_in_kind            (rsp_in_kind),
    .rsp_in_lane            (rsp_in_lane),
    .rsp_in_wait            (rsp_in_wait),
    .rsp_in_index           (rsp_in_index),
    .rsp_in_status          (rsp_in_status),
    .rsp_in_user            (rsp_in_user),
    .rsp_out_valid          (rsp_out_valid),
    .rsp_out_lane           (rsp_out_lane),
    .rsp_out_wait           (rsp_out_wait),
    .rsp_out_data           (rsp_out_data),
    .replay_post            (replay_post),
    .complete_post          (complete_post),
    .cq_credit              (cq_credit),
    .miss_valid             (miss_valid),
    .miss_ready             (miss_ready),
    .miss_tag               (miss_tag),
    .miss_set               (miss_set),
    .ecc_valid              (ecc_valid),
    .ecc_double             (ecc_double),
    .ecc_set                (ecc_set),
    .ecc_way                (ecc_way),
    .init_done              (init_done),
    .maint_busy             (maint_busy)
  );

  // CLOCK GENERATION
  initial begin
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    forever begin
      #(period_ns * 0.5 * 1ns);
      core_clk = 1'b1;
      #(period_ns * 0.5 * 1ns);
      core_clk = 1'b0;
    end
  end

  initial cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  // ERRORS AND WATCHDOG
  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endfunction

  always @(negedge core_clk) begin
    if (cycle >= CYCLE_LIMIT) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test, CYCLE_LIMIT));
      $finish;
    end
    if (errors > 20) begin
      $display("BENCH FAIL run %s: %0d errors", test, errors);
      $finish;
    end
  end

  // COMPLETION ORDER STATE
  typedef struct {
    logic [5:0]  agent;
    logic [7:0]  txn;
    logic [1:0]  status;
    logic [5:0]  opcode;
    logic [11:0] attr;
    string       what;
    bit          kept;                    // kept in a pending entry, not queued
    int          age;                     // first lookup order of a kept one
    int          waits;                   // first cycle it can be posted, -1 until its fill is over
    int          posted;                  // cycle of its post, a pulse one cycle later
  } completion_t;

  typedef struct packed {
    logic [15:0] tag;
    logic [7:0]  set;
    logic [5:0]  opcode;
    logic [5:0]  agent;
    logic [7:0]  txn;
    logic [11:0] attr;
    logic [9:0]  requester;
    logic [20:0] offset;
    logic [6:0]  tag_index;
    logic [15:0] age;
  } parked_t;

  bit          order_checks;              // completion_order run past its reset
  completion_t completions_due [$];       // not yet waiting for their post
  completion_t queue_waiting [$];         // in queue order
  completion_t entries_waiting [$];
  completion_t completions_ready [$];     // in the order of their complete_post pulses
  completion_t post_next;
  bit          post_due;                  // post_next pulses complete_post this cycle
  bit          entry_first;               // the queue had the last post while an entry waited
  bit          maint_busy_seen;
  logic [79:0] headers_out [$];
  logic [23:0] misses_taken [$];          // tag, set
  logic [23:0] windows_used [$];
  int          miss_pause;
  int          replay_posts_free;
  int          complete_posts_free;
  int          reservations;
  int          completions_sent;
  int          completions_in_order;
  int          most_unsent;               // posted completions not yet sent, seen at a response
  int          most_kept_unsent;          // the same for pending entries alone
  int          tokens_while_posting;
  int          queue_first_ties;          // posts with the queue and an entry both waiting
  int          entry_first_ties;
  int          rounds;
  logic [7:0]  next_txn;
  logic [15:0] lookups_sent;
  bit          tag_busy [128];

  assign miss_ready = !order_checks || miss_pause == 0;

  // OUTPUT CHECKS
  // Every output but scan_out (a chain end in the netlist) reads zero after a reset edge, and the request
  // and response fields read zero while their valid is low. The miss and ECC fields instead hold the last
  // request or event while miss_valid or ecc_valid is low, and zero if there was none since the last reset
  // edge. Each lookup or replay token leaves one header five cycles after it reached the pins, with its
  // lane and wait, unless a reset edge comes first.
  typedef struct packed {
    int         due;
    logic [1:0] lane;
    logic [1:0] wait_cycles;
  } header_due_t;

  header_due_t headers_due [$];
  bit          reset_edge;                // the outputs show a reset edge
  bit          armed;                     // a reset edge has passed since power-up
  logic        init_done_before;
  logic [10:0] ecc_held;                  // double, set, way
  logic [23:0] miss_held;                 // tag, set

  initial begin
    reset_edge = 0;
    armed = 0;
    init_done_before = 0;
    ecc_held = '0;
    miss_held = '0;
  end

  // Read before the edge takes effect: the outputs show the last edge, and the inputs are this edge's.
  always @(posedge core_clk) begin
    header_due_t header;
    if (reset_edge && {req_out_valid, req_out_lane, req_out_wait, req_out_data, rsp_out_valid, rsp_out_lane,
                       rsp_out_wait, rsp_out_data, replay_post, complete_post, cq_credit, miss_valid, miss_tag,
                       miss_set, ecc_valid, ecc_double, ecc_set, ecc_way, init_done, maint_busy} != '0)
      fail($sformatf("outputs not zero after a reset edge: request %0d %0d %0d %020x, response %0d %0d %0d %010x, pulses %b%b%b, miss %0d %04x %02x, ECC %0d %0d %02x %0d, init done %0d, maintenance busy %0d",
                     req_out_valid, req_out_lane, req_out_wait, req_out_data, rsp_out_valid, rsp_out_lane,
                     rsp_out_wait, rsp_out_data, replay_post, complete_post, cq_credit, miss_valid, miss_tag,
                     miss_set, ecc_valid, ecc_double, ecc_set, ecc_way, init_done, maint_busy));
    if (armed && !req_out_valid && {req_out_lane, req_out_wait, req_out_data} != '0)
      fail($sformatf("request output not zero while req_out_valid is low: lane %0d wait %0d header %020x",
                     req_out_lane, req_out_wait, req_out_data));
    if (armed && !rsp_out_valid && {rsp_out_lane, rsp_out_wait, rsp_out_data} != '0)
      fail($sformatf("response output not zero while rsp_out_valid is low: lane %0d wait %0d data %010x",
                     rsp_out_lane, rsp_out_wait, rsp_out_data));
    if (armed && !reset_edge && init_done_before && !init_done)
      fail("init_done fell with no reset");

    // held miss and ECC fields
    if (reset_edge) begin
      ecc_held = '0;
      miss_held = '0;
    end
    if (armed && ecc_valid) begin
      ecc_held = {ecc_double, ecc_set, ecc_way};
      if (ecc_set != 0 && ecc_way != 0) begin
        if (ecc_double)
          ecc_double_events++;
        else
          ecc_single_events++;
      end
    end else if (armed) begin
      if ({ecc_double, ecc_set, ecc_way} != ecc_held)
        fail($sformatf("ECC fields moved while ecc_valid is low: double %0d set %02x way %0d, last event double %0d set %02x way %0d",
                       ecc_double, ecc_set, ecc_way, ecc_held[10], ecc_held[9:2], ecc_held[1:0]));
      if (ecc_held != 0)
        ecc_held_cycles++;
    end
    if (armed && miss_valid) begin
      miss_held = {miss_tag, miss_set};
      if (miss_tag != 0 && miss_set != 0)
        miss_cycles++;
    end else if (armed) begin
      if ({miss_tag, miss_set} != miss_held)
        fail($sformatf("miss fields moved while miss_valid is low: tag %04x set %02x, last request tag %04x set %02x",
                       miss_tag, miss_set, miss_held[23:8], miss_held[7:0]));
      if (miss_held != 0)
        miss_held_cycles++;
    end

    // headers
    if (armed && req_out_valid) begin
      headers_seen++;
      if (headers_due.size() == 0 || headers_due[0].due != cycle) begin
        fail($sformatf("header on lane %0d with no lookup or replay token five cycles before", req_out_lane));
      end else begin
        header = headers_due.pop_front();
        if (req_out_lane != header.lane || req_out_wait != header.wait_cycles)
          fail($sformatf("header lane %0d wait %0d, expected lane %0d wait %0d", req_out_lane, req_out_wait,
                         header.lane, header.wait_cycles));
        if (order_checks)
          headers_out.push_back(req_out_data);
      end
    end
    if (headers_due.size() > 0 && headers_due[0].due <= cycle)
      fail($sformatf("no header for the lookup or replay token on lane %0d five cycles after it reached the pins",
                     headers_due[0].lane));

    if (!core_rst_n) begin
      if (headers_due.size() > 0 && headers_due[0].due == cycle + 1)
        resets_in_flight++;
      headers_due.delete();
    end else if (req_in_valid && (req_in_kind == 2'd0 || req_in_kind == 2'd1)) begin
      header.due = cycle + HEADER_DELAY;
      header.lane = req_in_lane;
      header.wait_cycles = req_in_wait;
      headers_due.push_back(header);
    end

    init_done_before = init_done;
    reset_edge = !core_rst_n;
    if (!core_rst_n)
      armed = 1;
  end

  // COMPLETION ORDER CHECKS
  // The bench keeps its own schedule of posts by the turn rule and expects each complete_post pulse one
  // cycle after the post. A queued completion, or that of a replay that faults, waits from the cycle its rejected
  // header is on the pins. A negative fill ends the entries of its window in the replay scan after its
  // in-flight period, so their completions wait from the first cycle maint_busy is low again. A token
  // must send the oldest posted completion three cycles after it reached the pins, on its own lane with
  // its own wait.
  localparam int RESPONSE_DELAY = 3;      // token at the input pins to its response at the output pins
  localparam int RESERVATIONS = 16;       // completion queue entries per bank
  localparam int PENDING_ENTRIES = 12;
  localparam int POST_LIMIT = 32;
  localparam int TOKEN_LEAD = 4;          // least gap from a post to a token, as through the top's scheduler

  header_due_t responses_due [$];
  int          post_cycles [$];           // complete_post pulses not yet spent on a token
  int          last_replay_post;

  function automatic string completion_text(completion_t completion);
    return $sformatf("%s completion of agent %0d txn %0d", completion.what, completion.agent, completion.txn);
  endfunction

  function automatic string post_text(completion_t completion);
    return $sformatf("%s (waiting from cycle %0d, posted in cycle %0d)", completion_text(completion),
                     completion.waits, completion.posted);
  endfunction

  function automatic void check_completion(logic [1:0] lane, logic [39:0] data);
    int          found;
    int          kept;
    completion_t expected;
    found = -1;
    for (int i = 0; i < completions_ready.size(); i++)
      if (found < 0 && completions_ready[i].agent == data[39:34] && completions_ready[i].txn == data[33:26])
        found = i;
    completions_sent++;
    if (found < 0) begin
      fail($sformatf("completion token on lane %0d sent agent %0d txn %0d status %0d, which is no posted completion",
                     lane, data[39:34], data[33:26], data[25:24]));
      return;
    end
    expected = completions_ready[found];
    kept = 0;
    foreach (completions_ready[i])
      if (completions_ready[i].kept)
        kept++;
    most_unsent = (completions_ready.size() > most_unsent) ? completions_ready.size() : most_unsent;
    most_kept_unsent = (kept > most_kept_unsent) ? kept : most_kept_unsent;
    if (found > 0)
      fail($sformatf("completion token on lane %0d sent the %s, post %0d of %0d unsent, expected the %s",
                     lane, post_text(expected), found + 1, completions_ready.size(),
                     post_text(completions_ready[0])));
    else
      completions_in_order++;
    if (data != {expected.agent, expected.txn, expected.status, expected.opcode, expected.attr, 6'd0})
      fail($sformatf("%s sent as %010x, expected status %0d opcode %02x attributes %03x user 0",
                     completion_text(expected), data, expected.status, expected.opcode, expected.attr));
    completions_ready.delete(found);
  endfunction

  always @(posedge core_clk) begin
    header_due_t response;
    int          index;
    bit          take_entry;
    if (armed && order_checks) begin
      // posts made a cycle ago
      if (complete_post && !post_due)
        fail("complete_post with no local completion posted a cycle before");
      if (post_due && !complete_post)
        fail($sformatf("no complete_post for the %s", post_text(post_next)));
      if (complete_post && post_due)
        completions_ready.push_back(post_next);
      if (complete_post) begin
        complete_posts_free++;
        post_cycles.push_back(cycle);
      end
      post_due = 0;

      // completions that start to wait
      if (maint_busy_seen && !maint_busy)
        foreach (completions_due[i])
          if (completions_due[i].waits < 0)
            completions_due[i].waits = cycle;
      index = 0;
      while (index < completions_due.size()) begin
        if (completions_due[index].waits == cycle) begin
          if (completions_due[index].kept)
            entries_waiting.push_back(completions_due[index]);
          else
            queue_waiting.push_back(completions_due[index]);
          completions_due.delete(index);
        end else begin
          index++;
        end
      end
      maint_busy_seen = maint_busy;

      // One post a cycle. The queue goes first unless it had the last post while an entry was waiting,
      // and entries go oldest request first.
      if (queue_waiting.size() != 0 || entries_waiting.size() != 0) begin
        take_entry = entries_waiting.size() != 0 && (queue_waiting.size() == 0 || entry_first);
        entry_first = !take_entry && entries_waiting.size() != 0;
        if (queue_waiting.size() != 0 && entries_waiting.size() != 0) begin
          if (take_entry)
            entry_first_ties++;
          else
            queue_first_ties++;
        end
        if (take_entry) begin
          index = 0;
          foreach (entries_waiting[i])
            if (entries_waiting[i].age < entries_waiting[index].age)
              index = i;
          post_next = entries_waiting[index];
          entries_waiting.delete(index);
        end else begin
          post_next = queue_waiting.pop_front();
        end
        post_next.posted = cycle;
        post_due = 1;
      end else begin
        entry_first = 0;
      end

      // replay posts and credits
      if (replay_post) begin
        replay_posts_free++;
        last_replay_post = cycle;
      end
      if (cq_credit) begin
        if (reservations >= RESERVATIONS)
          fail("cq_credit with every completion queue reservation returned");
        else
          reservations++;
      end

      // The bank sees miss_ready through a register, so two cycles pass after a taken request.
      if (miss_valid && miss_ready) begin
        misses_taken.push_back({miss_tag, miss_set});
        miss_pause <= 2;
      end else if (miss_pause > 0) begin
        miss_pause <= miss_pause - 1;
      end

      // responses to completion tokens
      if (rsp_out_valid) begin
        if (responses_due.size() == 0 || responses_due[0].due != cycle) begin
          fail($sformatf("response on lane %0d with no completion token three cycles before", rsp_out_lane));
        end else begin
          response = responses_due.pop_front();
          if (rsp_out_lane != response.lane || rsp_out_wait != response.wait_cycles)
            fail($sformatf("response lane %0d wait %0d, expected lane %0d wait %0d", rsp_out_lane, rsp_out_wait,
                           response.lane, response.wait_cycles));
          check_completion(rsp_out_lane, rsp_out_data);
        end
      end
      if (responses_due.size() > 0 && responses_due[0].due <= cycle) begin
        fail($sformatf("no response for the completion token on lane %0d three cycles after it reached the pins",
                       responses_due[0].lane));
        void'(responses_due.pop_front());
      end
      if (rsp_in_valid) begin
        response.due = cycle + RESPONSE_DELAY;
        response.lane = rsp_in_lane;
        response.wait_cycles = rsp_in_wait;
        responses_due.push_back(response);
      end
    end
  end

  // STIMULUS
  logic [31:0] random_state;

  function automatic int random_below(int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % limit);
  endfunction

  task automatic tick(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic idle_inputs();
    req_in_valid = 1'b0;
    req_in_kind = 2'd0;
    req_in_lane = 2'd0;
    req_in_wait = 2'd0;
    req_in_opcode = '0;
    req_in_agent = '0;
    req_in_txn = '0;
    req_in_attr = '0;
    req_in_requester = '0;
    req_in_requester_valid = 1'b0;
    req_in_tag = '0;
    req_in_set = '0;
    req_in_offset = '0;
  endtask

  task automatic reset_bank(int hold);
    idle_inputs();
    core_rst_n = 1'b0;
    tick(hold);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_init();
    int waited;
    waited = 0;
    while (!init_done && waited < INIT_LIMIT) begin
      tick(1);
      waited++;
    end
    if (!init_done)
      fail($sformatf("init_done still low %0d cycles after reset", INIT_LIMIT));
  endtask

  // One lookup a cycle at most; a lane of -1 takes a random lane and wait.
  task automatic lookups(int count, int percent, int lane);
    for (int i = 0; i < count; i++) begin
      idle_inputs();
      if (random_below(100) < percent) begin
        req_in_valid = 1'b1;
        req_in_lane = (lane < 0) ? 2'(random_below(4)) : 2'(lane);
        req_in_wait = (lane < 0) ? 2'(random_below(4)) : 2'd2;
        req_in_opcode = 6'(random_below(64));
        req_in_agent = 6'(random_below(64));
        req_in_txn = 8'(random_below(256));
        req_in_attr = 12'(random_below(4096));
        req_in_requester = 10'(random_below(1024));
        req_in_requester_valid = random_below(100) < 90;
        req_in_tag = 16'(random_below(65536));
        req_in_set = 8'(random_below(256));
        req_in_offset = 21'(random_below(32'h0020_0000));
      end
      tick(1);
    end
    idle_inputs();
  endtask

  // Fill one entry and wait for the op to end, as the ingress does before the bank's next op.
  task automatic fill_window(logic [15:0] tag, logic [7:0] set, logic [3:0] perm, logic [1:0] inject_mode,
                             logic [5:0] bit_a, logic [5:0] bit_b);
    int waited;
    idle_inputs();
    req_in_valid = 1'b1;
    req_in_kind = 2'd2;
    req_in_tag = tag;
    req_in_set = set;
    maint_op = 2'd0;
    maint_node = 10'(random_below(1024));
    maint_frame = 21'(random_below(32'h0020_0000));
    maint_perm = perm;
    maint_inject_mode = inject_mode;
    maint_inject_bit_a = bit_a;
    maint_inject_bit_b = bit_b;
    tick(1);
    idle_inputs();
    maint_op = '0;
    maint_node = '0;
    maint_frame = '0;
    maint_perm = '0;
    maint_inject_mode = '0;
    maint_inject_bit_a = '0;
    maint_inject_bit_b = '0;

    waited = 0;
    while (!maint_busy && waited < 16) begin
      tick(1);
      waited++;
    end
    if (!maint_busy)
      fail($sformatf("maint_busy never rose for the fill of set %02x", set));
    waited = 0;
    while (maint_busy && waited < 64) begin
      tick(1);
      waited++;
    end
    if (maint_busy)
      fail($sformatf("maint_busy still high 64 cycles into the fill of set %02x", set));
  endtask

  task automatic fill_entry(logic [15:0] tag, logic [7:0] set, logic [1:0] inject_mode, logic [5:0] bit_a,
                            logic [5:0] bit_b);
    fill_window(tag, set, 4'b0111, inject_mode, bit_a, bit_b);
  endtask

  // A mapped read of one window
  task automatic lookup_window(logic [15:0] tag, logic [7:0] set);
    idle_inputs();
    req_in_valid = 1'b1;
    req_in_lane = 2'(random_below(4));
    req_in_wait = 2'(random_below(4));
    req_in_opcode = 6'b000_011;
    req_in_agent = 6'(random_below(64));
    req_in_txn = 8'(random_below(256));
    req_in_attr = 12'(random_below(4096));
    req_in_requester = 10'(random_below(1024));
    req_in_requester_valid = 1'b1;
    req_in_tag = tag;
    req_in_set = set;
    req_in_offset = 21'(random_below(32'h0020_0000));
    tick(1);
    idle_inputs();
  endtask

  // A single error in way 3 of one set and a double error in way 1 of another, with lookups alternating
  // between the rows, then misses on fresh windows. The ways fill in order because the table is empty
  // after the walk, and no later fill touches the two rows, because a fill writes its row back corrected.
  task automatic ecc_and_misses(logic [7:0] single_set, logic [7:0] double_set);
    logic [15:0] base;
    logic [5:0]  bit_a;
    logic [5:0]  bit_b;
    logic [7:0]  set;

    base = 16'(random_below(65536));
    for (int way = 0; way < 4; way++) begin
      bit_a = 6'(random_below(64));
      fill_entry(base ^ 16'(way * 16'h0101), single_set, (way == 3) ? 2'd1 : 2'd0, bit_a, '0);
    end
    for (int way = 0; way < 2; way++) begin
      bit_a = 6'(random_below(64));
      bit_b = bit_a + 6'(1 + random_below(63));
      fill_entry(base ^ 16'(way * 16'h0101), double_set, (way == 1) ? 2'd2 : 2'd0, bit_a, bit_b);
    end
    tick(4);

    // a double error makes its way miss, so the last lookup also sends a miss request
    for (int i = 0; i < 3; i++) begin
      lookup_window(base ^ 16'(i * 16'h0101), single_set);
      tick(6);
      lookup_window(base, double_set);
      tick(6);
    end
    lookup_window(base ^ 16'h0101, double_set);
    tick(8);

    lookup_window(16'hffff, 8'hff);
    tick(8);
    for (int i = 0; i < 5; i++) begin
      do
        set = 8'(1 + random_below(255));
      while (set == single_set || set == double_set);
      lookup_window(16'(1 + random_below(65535)), set);
      tick(8);
    end
    lookup_window(base, single_set);
    tick(8);
  endtask

  // COMPLETION ORDER STIMULUS
  int completions_expected;

  task automatic idle_responses();
    rsp_in_valid = 1'b0;
    rsp_in_kind = 1'b0;
    rsp_in_lane = '0;
    rsp_in_wait = '0;
    rsp_in_index = '0;
    rsp_in_status = '0;
    rsp_in_user = '0;
  endtask

  function automatic void expect_completion(logic [5:0] agent, logic [7:0] txn, logic [1:0] status,
                                            logic [5:0] opcode, logic [11:0] attr, string what, int waits,
                                            bit kept = 0, int age = 0);
    completion_t completion;
    completion.agent = agent;
    completion.txn = txn;
    completion.status = status;
    completion.opcode = opcode;
    completion.attr = attr;
    completion.what = what;
    completion.kept = kept;
    completion.age = age;
    completion.waits = waits;
    completion.posted = -1;
    completions_due.push_back(completion);
    completions_expected++;
  endfunction

  function automatic void expect_kept(parked_t parked, logic [1:0] status, string what, int waits);
    expect_completion(parked.agent, parked.txn, status, parked.opcode, parked.attr, what, waits, 1,
                      int'(parked.age));
  endfunction

  function automatic int posts_left();
    return completions_due.size() + queue_waiting.size() + entries_waiting.size() + int'(post_due);
  endfunction

  task automatic wait_posts();
    int          waited;
    completion_t oldest;
    waited = 0;
    while (posts_left() != 0 && waited < POST_LIMIT) begin
      tick(1);
      waited++;
    end
    if (posts_left() != 0) begin
      if (queue_waiting.size() != 0)
        oldest = queue_waiting[0];
      else if (entries_waiting.size() != 0)
        oldest = entries_waiting[0];
      else
        oldest = completions_due[0];
      fail($sformatf("%0d local completions not posted within %0d cycles, among them the %s", posts_left(),
                     POST_LIMIT, completion_text(oldest)));
      completions_due.delete();
      queue_waiting.delete();
      entries_waiting.delete();
    end
  endtask

  task automatic take_header(output logic [79:0] header, input string what);
    int waited;
    waited = 0;
    while (headers_out.size() == 0 && waited < HEADER_DELAY + 2) begin
      tick(1);
      waited++;
    end
    if (headers_out.size() == 0) begin
      fail($sformatf("no header for the %s", what));
      header = '0;
      return;
    end
    header = headers_out.pop_front();
  endtask

  function automatic void check_header(logic [79:0] header, logic [79:0] expected, string what);
    if (header != expected)
      fail($sformatf("%s header %020x, expected %020x", what, header, expected));
  endfunction

  // Every window gets a set of its own, so no fill evicts another.
  task automatic fresh_window(output logic [15:0] tag, output logic [7:0] set);
    bit used;
    do begin
      tag = 16'(random_below(65536));
      set = 8'(random_below(256));
      used = 0;
      foreach (windows_used[i])
        if (windows_used[i][7:0] == set)
          used = 1;
    end while (used);
    windows_used.push_back({tag, set});
  endtask

  task automatic send_lookup(logic [5:0] opcode, logic [5:0] agent, logic [7:0] txn, logic [11:0] attr,
                             logic [9:0] requester, logic requester_valid, logic [15:0] tag, logic [7:0] set,
                             logic [20:0] offset);
    if (reservations == 0)
      fail("lookup sent with no completion queue reservation left");
    reservations--;
    lookups_sent++;
    idle_inputs();
    req_in_valid = 1'b1;
    req_in_lane = 2'(random_below(4));
    req_in_wait = 2'(random_below(4));
    req_in_opcode = opcode;
    req_in_agent = agent;
    req_in_txn = txn;
    req_in_attr = attr;
    req_in_requester = requester;
    req_in_requester_valid = requester_valid;
    req_in_tag = tag;
    req_in_set = set;
    req_in_offset = offset;
    tick(1);
    idle_inputs();
  endtask

  task automatic wait_miss(logic [15:0] tag, logic [7:0] set);
    int waited;
    int found;
    waited = 0;
    found = -1;
    while (found < 0 && waited < POST_LIMIT) begin
      foreach (misses_taken[i])
        if (found < 0 && misses_taken[i] == {tag, set})
          found = i;
      if (found < 0) begin
        tick(1);
        waited++;
      end
    end
    if (found < 0)
      fail($sformatf("no miss request for tag %04x set %02x within %0d cycles of its deferral", tag, set, POST_LIMIT));
    else
      misses_taken.delete(found);
  endtask

  // A write of a window not in the table is deferred.
  task automatic defer_write(inout parked_t parked);
    logic [79:0] header;
    parked.opcode = {3'd1, 3'(random_below(4))};
    parked.agent = 6'(random_below(64));
    parked.txn = next_txn;
    next_txn++;
    parked.attr = 12'(random_below(4096));
    parked.requester = 10'(random_below(1024));
    parked.offset = 21'(random_below(32'h0020_0000));
    parked.age = lookups_sent;
    send_lookup(parked.opcode, parked.agent, parked.txn, parked.attr, parked.requester, 1'b1, parked.tag,
                parked.set, parked.offset);
    take_header(header, "deferred write");
    parked.tag_index = header[58:52];
    check_header(header, {parked.opcode, 2'd1, parked.requester, 3'd0, parked.tag_index, 31'd0, parked.offset},
                 "deferred write");
    if (tag_busy[parked.tag_index])
      fail($sformatf("deferred write took tag %0d, still in use", parked.tag_index));
    tag_busy[parked.tag_index] = 1;
  endtask

  // The first write parked on a window asks for it.
  task automatic park_write(output parked_t parked);
    fresh_window(parked.tag, parked.set);
    defer_write(parked);
    wait_miss(parked.tag, parked.set);
  endtask

  // A later write of the same window parks behind it and asks for nothing.
  task automatic park_behind(output parked_t parked, input parked_t first);
    parked.tag = first.tag;
    parked.set = first.set;
    defer_write(parked);
  endtask

  // Spend a replay post on a token no sooner than the top's scheduler would.
  task automatic take_replay_post(string what);
    int waited;
    waited = 0;
    while (replay_posts_free == 0 && waited < POST_LIMIT) begin
      tick(1);
      waited++;
    end
    if (replay_posts_free == 0)
      fail($sformatf("no replay_post for the %s within %0d cycles", what, POST_LIMIT));
    else
      replay_posts_free--;
    while (cycle < last_replay_post + TOKEN_LEAD)
      tick(1);
  endtask

  // A replay token carries no request fields, so the fields hold whatever the lane had.
  task automatic replay_token();
    idle_inputs();
    req_in_valid = 1'b1;
    req_in_kind = 2'd1;
    req_in_lane = 2'(random_below(4));
    req_in_wait = 2'(random_below(4));
    req_in_opcode = 6'(random_below(64));
    req_in_agent = 6'(random_below(64));
    req_in_txn = 8'(random_below(256));
    req_in_attr = 12'(random_below(4096));
    req_in_requester = 10'(random_below(1024));
    req_in_requester_valid = random_below(2) == 1;
    req_in_tag = 16'(random_below(65536));
    req_in_set = 8'(random_below(256));
    req_in_offset = 21'(random_below(32'h0020_0000));
    tick(1);
    idle_inputs();
  endtask

  function automatic logic [79:0] held_header(parked_t parked);
    return {parked.opcode, 2'd3, parked.requester, 3'd0, parked.tag_index, 51'd0, 1'b1};
  endfunction

  // A read-only fill of the window makes the parked write's replay fault, with a held rejection.
  task automatic fault_replay(parked_t parked);
    logic [79:0] header;
    fill_window(parked.tag, parked.set, 4'b0001, 2'd0, '0, '0);
    take_replay_post("replay fault");
    expect_kept(parked, 2'd2, "replay fault", cycle + HEADER_DELAY);
    replay_token();
    take_header(header, "replay fault");
    check_header(header, held_header(parked), "replay fault");
    tag_busy[parked.tag_index] = 0;
    wait_posts();
  endtask

  // The replay of an entry ended by a negative fill only sends its held rejection.
  task automatic drop_replay(parked_t parked);
    logic [79:0] header;
    take_replay_post("negative fill");
    replay_token();
    take_header(header, "negative fill");
    check_header(header, held_header(parked), "negative fill");
    tag_busy[parked.tag_index] = 0;
  endtask

  // The remap entry of the agent is not valid, so the first lookup is rejected with a fault.
  task automatic unmapped_item(output logic [79:0] header);
    logic [5:0]  opcode;
    logic [5:0]  agent;
    logic [7:0]  txn;
    logic [11:0] attr;
    opcode = 6'(random_below(64));
    agent = 6'(random_below(64));
    txn = next_txn;
    next_txn++;
    attr = 12'(random_below(4096));
    expect_completion(agent, txn, 2'd2, opcode, attr, "unmapped agent", cycle + HEADER_DELAY);
    header = {opcode, 2'd3, 72'd0};
    send_lookup(opcode, agent, txn, attr, 10'(random_below(1024)), 1'b0, 16'(random_below(65536)),
                8'(random_below(256)), 21'(random_below(32'h0020_0000)));
  endtask

  task automatic unmapped_lookup();
    logic [79:0] header;
    logic [79:0] expected;
    unmapped_item(expected);
    take_header(header, "unmapped agent");
    check_header(header, expected, "unmapped agent");
    wait_posts();
  endtask

  // A write to a read-only window in the table is rejected with a fault on its first lookup.
  task automatic denied_item(logic [23:0] window, output logic [79:0] header);
    logic [5:0]  opcode;
    logic [5:0]  agent;
    logic [7:0]  txn;
    logic [11:0] attr;
    logic [9:0]  requester;
    opcode = {3'd1, 3'(random_below(4))};
    agent = 6'(random_below(64));
    txn = next_txn;
    next_txn++;
    attr = 12'(random_below(4096));
    requester = 10'(random_below(1024));
    expect_completion(agent, txn, 2'd2, opcode, attr, "denied write", cycle + HEADER_DELAY);
    header = {opcode, 2'd3, requester, 62'd0};
    send_lookup(opcode, agent, txn, attr, requester, 1'b1, window[23:8], window[7:0],
                21'(random_below(32'h0020_0000)));
  endtask

  task automatic negative_fill(logic [15:0] tag, logic [7:0] set);
    idle_inputs();
    req_in_valid = 1'b1;
    req_in_kind = 2'd2;
    req_in_tag = tag;
    req_in_set = set;
    maint_op = 2'd1;
    maint_node = 10'(random_below(1024));
    maint_frame = 21'(random_below(32'h0020_0000));
    maint_perm = 4'(random_below(16));
    tick(1);
    idle_inputs();
    maint_op = '0;
    maint_node = '0;
    maint_frame = '0;
    maint_perm = '0;
  endtask

  // One item a cycle on the pins, from a schedule: n negative fill of the next window parked in ended,
  // u unmapped first lookup, d write to the read-only window denied, r replay token of the next entry in
  // faulted, . nothing. Entries of one window stand together in ended. A fill's write slot comes three
  // cycles after it reaches the pins and must be left empty. A first lookup waits for a reservation and
  // a negative fill for the last op to end, which only adds idle cycles. With hold_tokens set the caller
  // sends the tokens.
  task automatic burst(string schedule, parked_t ended [$], parked_t faulted [$], logic [23:0] denied,
                       bit hold_tokens = 0);
    logic [79:0] expected [$];
    string       what [$];
    logic [79:0] header;
    logic [23:0] window;
    parked_t     parked;
    int          next_end;
    next_end = 0;
    for (int i = 0; i < schedule.len(); i++) begin
      case (schedule[i])
        "n": begin
          wait_maintenance();
          window = {ended[next_end].tag, ended[next_end].set};
          while (next_end < ended.size() && {ended[next_end].tag, ended[next_end].set} == window) begin
            expect_kept(ended[next_end], 2'd3, "negative fill", -1);
            next_end++;
          end
          negative_fill(window[23:8], window[7:0]);
        end
        "u": begin
          wait_reservation();
          unmapped_item(header);
          expected.push_back(header);
          what.push_back("unmapped agent");
        end
        "d": begin
          wait_reservation();
          denied_item(denied, header);
          expected.push_back(header);
          what.push_back("denied write");
        end
        "r": begin
          parked = faulted.pop_front();
          if (replay_posts_free == 0)
            fail("replay token in a burst with no replay_post to spend");
          else if (cycle < last_replay_post + TOKEN_LEAD)
            fail("replay token in a burst too soon after its replay_post");
          else
            replay_posts_free--;
          expect_kept(parked, 2'd2, "replay fault", cycle + HEADER_DELAY);
          replay_token();
          expected.push_back(held_header(parked));
          what.push_back("replay fault");
          tag_busy[parked.tag_index] = 0;
        end
        default:
          tick(1);
      endcase
    end

    foreach (expected[k]) begin
      take_header(header, what[k]);
      check_header(header, expected[k], what[k]);
    end
    wait_posts();
    foreach (ended[k])
      drop_replay(ended[k]);
    if (!hold_tokens)
      send_tokens(complete_posts_free, 1);
  endtask

  task automatic wait_reservation();
    int waited;
    waited = 0;
    while (reservations == 0 && waited < POST_LIMIT) begin
      tick(1);
      waited++;
    end
  endtask

  // The model must have seen the last op's maint_busy fall before the next negative fill's entries are
  // expected, or it would start them waiting at that fall.
  task automatic wait_maintenance();
    int waited;
    waited = 0;
    while ((maint_busy || maint_busy_seen) && waited < 64) begin
      tick(1);
      waited++;
    end
    if (maint_busy || maint_busy_seen)
      fail("negative fill held 64 cycles waiting for maint_busy to fall");
  endtask

  // Each token spends the oldest unspent post and comes no sooner after it than the top's scheduler
  // allows, so tokens may go while newer completions are still being posted. Up to spread idle cycles
  // follow a token.
  task automatic send_token(int spread);
    complete_posts_free--;
    while (cycle < post_cycles[0] + TOKEN_LEAD)
      tick(1);
    void'(post_cycles.pop_front());
    if (posts_left() != 0)
      tokens_while_posting++;
    rsp_in_valid = 1'b1;
    rsp_in_kind = 1'b1;
    rsp_in_lane = 2'(random_below(4));
    rsp_in_wait = 2'(random_below(4));
    rsp_in_index = 7'(random_below(128));
    rsp_in_status = 2'(random_below(4));
    rsp_in_user = 6'(random_below(64));
    tick(1);
    idle_responses();
    tick(random_below(spread + 1));
  endtask

  task automatic send_tokens(int count, int spread);
    for (int i = 0; i < count; i++) begin
      if (complete_posts_free == 0) begin
        fail("completion token with no complete_post left to spend");
        return;
      end
      send_token(spread);
    end
    tick(RESPONSE_DELAY + 1);
  endtask

  task automatic end_round();
    int waited;
    waited = 0;
    while ((responses_due.size() != 0 || reservations != RESERVATIONS) && waited < POST_LIMIT) begin
      tick(1);
      waited++;
    end
    rounds++;
    if (completions_ready.size() != 0)
      fail($sformatf("round %0d: %0d ready completions never sent, the oldest the %s", rounds,
                     completions_ready.size(), completion_text(completions_ready[0])));
    if (replay_posts_free != 0)
      fail($sformatf("round %0d: %0d replay_post pulses with no entry left to replay", rounds, replay_posts_free));
    if (misses_taken.size() != 0)
      fail($sformatf("round %0d: %0d miss requests for windows nobody waits for", rounds, misses_taken.size()));
    if (reservations != RESERVATIONS)
      fail($sformatf("round %0d: %0d completion queue reservations never came back", rounds,
                     RESERVATIONS - reservations));
    completions_ready.delete();
    replay_posts_free = 0;
    misses_taken.delete();
    reservations = RESERVATIONS;
  endtask

  task automatic completion_order_run();
    parked_t     older;
    parked_t     younger;
    parked_t     first;
    parked_t     second;
    parked_t     third;
    parked_t     faulted;
    parked_t     ended [$];
    parked_t     replayed [$];
    logic [15:0] denied_tag;
    logic [7:0]  denied_set;
    bit          stream_done;
    completions_expected = 0;
    completions_sent = 0;
    completions_in_order = 0;
    most_unsent = 0;
    most_kept_unsent = 0;
    tokens_while_posting = 0;
    queue_first_ties = 0;
    entry_first_ties = 0;
    rounds = 0;
    next_txn = 8'(random_below(256));
    lookups_sent = 0;
    reset_bank(8);
    wait_init();
    reservations = RESERVATIONS;
    replay_posts_free = 0;
    complete_posts_free = 0;
    post_cycles.delete();
    last_replay_post = 0;
    post_due = 0;
    entry_first = 0;
    maint_busy_seen = 0;
    order_checks = 1;

    // a replay fault ready ahead of three unmapped first lookups
    for (int round = 0; round < 3; round++) begin
      park_write(older);
      fault_replay(older);
      repeat (3)
        unmapped_lookup();
      send_tokens(1, 0);
      send_tokens(3, round);
      end_round();
    end

    // Two parked writes fault in the reverse of their parking order, so the younger entry's completion
    // is ready first, with unmapped first lookups around them. The second round sends tokens early.
    for (int round = 0; round < 2; round++) begin
      park_write(older);
      park_write(younger);
      unmapped_lookup();
      fault_replay(younger);
      if (round == 1)
        send_tokens(1, 0);
      unmapped_lookup();
      fault_replay(older);
      if (round == 1)
        send_tokens(2, 1);
      unmapped_lookup();
      send_tokens((round == 1) ? 2 : 5, 2);
      end_round();
    end

    // A negative fill ends three writes parked on one window while unmapped first lookups stream in,
    // so the queue and the entries take turns.
    park_write(first);
    park_behind(second, first);
    park_behind(third, first);
    ended = {first, second, third};
    replayed = {};
    burst("nuu.uuuuuuu", ended, replayed, '0);
    end_round();

    // The same with the replay fault of an older write joining the stream. It waits less than the last
    // entry of the negative fill and goes ahead of it, being older.
    park_write(faulted);
    fill_window(faulted.tag, faulted.set, 4'b0001, 2'd0, '0, '0);
    park_write(first);
    park_behind(second, first);
    park_behind(third, first);
    ended = {first, second, third};
    replayed = {faulted};
    burst("nuu.uuruuuu", ended, replayed, '0);
    end_round();

    // Two entries end among writes denied by a read-only window. A replay fault then comes while the
    // queue still has a backlog and no entry waits, so the queue goes first once more.
    fresh_window(denied_tag, denied_set);
    fill_window(denied_tag, denied_set, 4'b0001, 2'd0, '0, '0);
    park_write(faulted);
    fill_window(faulted.tag, faulted.set, 4'b0001, 2'd0, '0, '0);
    park_write(first);
    park_behind(second, first);
    ended = {first, second};
    replayed = {faulted};
    burst("nud.duuurdu", ended, replayed, {denied_tag, denied_set});
    end_round();

    // Five replay faults and a negative fill ending seven writes on one window fill every pending entry,
    // and sixteen rejected first lookups take every reservation. All 28 completions are posted before
    // the first token, so both post order lists reach their last places.
    fresh_window(denied_tag, denied_set);
    fill_window(denied_tag, denied_set, 4'b0001, 2'd0, '0, '0);
    repeat (5) begin
      park_write(faulted);
      fault_replay(faulted);
    end
    park_write(first);
    ended = {first};
    replayed = {};
    repeat (6) begin
      park_behind(second, first);
      ended.push_back(second);
    end
    burst("nuu.duuuduuuuduuuu", ended, replayed, {denied_tag, denied_set}, 1);
    send_tokens(12, 0);
    send_tokens(complete_posts_free, 3);
    end_round();

    // Twelve entries again, ended by four replay faults and the negative fills of two windows. Tokens
    // start once 20 completions stand posted and go on while first lookups are still being rejected,
    // each lookup past the sixteenth taking a reservation that a sent queued completion gave back.
    replayed = {};
    repeat (4) begin
      park_write(faulted);
      fill_window(faulted.tag, faulted.set, 4'b0001, 2'd0, '0, '0);
      replayed.push_back(faulted);
    end
    ended = {};
    repeat (2) begin
      park_write(first);
      ended.push_back(first);
      repeat (3) begin
        park_behind(second, first);
        ended.push_back(second);
      end
    end
    stream_done = 0;
    fork
      begin
        burst("rurudrurudunuu.uuduuuuudunuu.uuduuuu", ended, replayed, {denied_tag, denied_set}, 1);
        stream_done = 1;
      end
      begin
        while (!stream_done && completions_ready.size() < 20)
          tick(1);
        while (!stream_done)
          if (complete_posts_free != 0)
            send_token(2);
          else
            tick(1);
      end
    join
    send_tokens(complete_posts_free, 1);
    end_round();

    if (completions_sent != completions_expected)
      fail($sformatf("%0d local completions sent, expected %0d", completions_sent, completions_expected));
    if (queue_first_ties == 0 || entry_first_ties == 0)
      fail($sformatf("turns not covered: %0d posts to the queue and %0d to an entry with both waiting",
                     queue_first_ties, entry_first_ties));
    if (most_unsent < RESERVATIONS + PENDING_ENTRIES || most_kept_unsent < PENDING_ENTRIES)
      fail($sformatf("deep lists not covered: at most %0d completions posted and unsent, %0d of them from entries",
                     most_unsent, most_kept_unsent));
    if (tokens_while_posting == 0)
      fail("no completion token sent while completions were still to be posted");
    $display("run %s: %0d rounds, %0d local completions sent, %0d of them the oldest posted one", test, rounds,
             completions_sent, completions_in_order);
    $display("run %s: %0d posts to the queue and %0d to an entry with both waiting", test, queue_first_ties,
             entry_first_ties);
    $display("run %s: at most %0d completions posted and unsent at a token, %0d of them from entries; %0d tokens sent with posts still to come",
             test, most_unsent, most_kept_unsent, tokens_while_posting);
  endtask

  task automatic reset_in_flight_run();
    reset_bank(8);
    wait_init();
    ecc_and_misses(8'ha5, 8'h3c);
    lookups(200, 70, -1);
    tick(10);

    // a reset edge with lookups in every stage, all on lane 3
    lookups(24, 100, 3);
    reset_bank(4);
    wait_init();
    ecc_and_misses(8'h5a, 8'hc3);
    lookups(100, 70, -1);
    tick(10);

    if (resets_in_flight == 0)
      fail("no reset edge met a header in the last stage");
    if (headers_due.size() != 0)
      fail($sformatf("%0d headers never left", headers_due.size()));
    if (ecc_single_events == 0 || ecc_double_events == 0 || ecc_held_cycles == 0)
      fail($sformatf("ECC events not covered: %0d single and %0d double with nonzero set and way, %0d cycles held",
                     ecc_single_events, ecc_double_events, ecc_held_cycles));
    if (miss_cycles == 0 || miss_held_cycles == 0)
      fail($sformatf("miss requests not covered: %0d cycles with nonzero tag and set, %0d cycles held",
                     miss_cycles, miss_held_cycles));
    $display("run %s: %0d headers, %0d reset edges with a header in the last stage", test, headers_seen,
             resets_in_flight);
    $display("run %s: ECC event cycles %0d single and %0d double (nonzero set and way), %0d cycles held; miss cycles %0d, %0d held",
             test, ecc_single_events, ecc_double_events, ecc_held_cycles, miss_cycles, miss_held_cycles);
  endtask

  // MAIN
  initial begin
    errors = 0;
    headers_seen = 0;
    resets_in_flight = 0;
    ecc_single_events = 0;
    ecc_double_events = 0;
    ecc_held_cycles = 0;
    miss_cycles = 0;
    miss_held_cycles = 0;
    random_state = 32'h6b8b_4567;
    core_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    maint_op = '0;
    maint_node = '0;
    maint_frame = '0;
    maint_perm = '0;
    maint_inject_mode = '0;
    maint_inject_bit_a = '0;
    maint_inject_bit_b = '0;
    idle_responses();
    order_checks = 0;
    miss_pause = 0;
    idle_inputs();
    if (!$value$plusargs("test=%s", test))
      test = "reset_in_flight";

    if (test == "reset_in_flight")
      reset_in_flight_run();
    else if (test == "completion_order")
      completion_order_run();
    else
      fail($sformatf("no run named %s", test));
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL run %s: %0d errors", test, errors);
    $finish;
  end

endmodule
