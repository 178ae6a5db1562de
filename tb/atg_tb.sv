module atg_tb;

  // CONSTANTS
  localparam int TXN_MAX = 65536;
  localparam int CYCLE_MAX = 65536;
  localparam int CORE_GRACE = 4;          // raw reset to ports, through the 2-flop synchroniser
  localparam int AXI_GRACE = 8;
  localparam int INIT_CYCLES = 256;       // post-reset walk of every row
  localparam int EAST_LATENCY = 11;
  localparam int WEST_LATENCY = 9;
  localparam int ORDER_SLACK = 3;         // unknown lane-queue wait on either side

  localparam int S_DONE = 0;
  localparam int S_EAST = 1;              // accepted, header due at +11
  localparam int S_HELD = 2;              // deferred, the link holds the payload
  localparam int S_ANSWER = 3;            // translated, the link owes a response
  localparam int S_WEST = 4;              // response accepted, due west at +9
  localparam int S_COMPLETE = 5;          // rejected, a local completion is owed
  localparam int S_EARLY = 6;             // parked entry completed before its rejected header

  localparam int META_MUST_TRANSLATE = 32'h0010_0000;
  localparam int META_MUST_DEFER = 32'h0020_0000;
  localparam int META_MEASURE = 32'h0040_0000;
  localparam int META_OWN_PAIR = 32'h0080_0000;
  localparam int META_EXPECTED = 32'h0100_0000;
  localparam int META_REISSUE = 32'h0200_0000;  // sent again after a retry, as a fabric agent would
  localparam int META_INDEX = 32'h000f_ffff;

  localparam logic [11:0] REG_STATUS = 12'h000;
  localparam logic [11:0] REG_INVALIDATE = 12'h004;
  localparam logic [11:0] REG_ECC_INJECT = 12'h008;
  localparam logic [11:0] REG_ECC_LOG = 12'h010;
  localparam logic [11:0] REG_ECC_SINGLE = 12'h014;
  localparam logic [11:0] REG_ECC_DOUBLE = 12'h018;
  localparam logic [11:0] REG_REMAP = 12'h100;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // RUN
  string test;
  real   period_ns;
  int    cycle;
  int    errors;
  int    max_cycles;
  bit    stopping;
  int    stop_cycle;

  // CLOCKS AND RESETS
  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic core_model_reset;
  logic cfg_model_reset;
  bit   core_in_reset;
  bit   cfg_in_reset;
  int   core_reset_cycle;
  int   core_release_cycle;
  int   cfg_reset_cycle;

  // DUT PORTS
  logic [3:0]   west_req_valid;
  logic [3:0]   west_req_ready;
  logic [319:0] west_req_data;
  logic [3:0]   west_rsp_valid;
  logic [159:0] west_rsp_data;
  logic [3:0]   west_rsp_credit;
  logic [3:0]   east_req_valid;
  logic [319:0] east_req_data;
  logic [3:0]   east_req_credit;
  logic [3:0]   east_rsp_valid;
  logic [3:0]   east_rsp_ready;
  logic [159:0] east_rsp_data;
  logic         fill_req_valid;
  logic         fill_req_ready;
  logic [26:0]  fill_req_window;
  logic         fill_rsp_valid;
  logic         fill_rsp_ready;
  logic [26:0]  fill_rsp_window;
  logic         fill_rsp_found;
  logic [9:0]   fill_rsp_node;
  logic [20:0]  fill_rsp_frame;
  logic [3:0]   fill_rsp_perm;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_en;
  logic         test_mode;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;

  atg_top dut (
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .west_req_valid  (west_req_valid),
    .west_req_ready  (west_req_ready),
    .west_req_data   (west_req_data),
    .west_rsp_valid  (west_rsp_valid),
    .west_rsp_data   (west_rsp_data),
    .west_rsp_credit (west_rsp_credit),
    .east_req_valid  (east_req_valid),
    .east_req_data   (east_req_data),
    .east_req_credit (east_req_credit),
    .east_rsp_valid  (east_rsp_valid),
    .east_rsp_ready  (east_rsp_ready),
    .east_rsp_data   (east_rsp_data),
    .fill_req_valid  (fill_req_valid),
    .fill_req_ready  (fill_req_ready),
    .fill_req_window (fill_req_window),
    .fill_rsp_valid  (fill_rsp_valid),
    .fill_rsp_ready  (fill_rsp_ready),
    .fill_rsp_window (fill_rsp_window),
    .fill_rsp_found  (fill_rsp_found),
    .fill_rsp_node   (fill_rsp_node),
    .fill_rsp_frame  (fill_rsp_frame),
    .fill_rsp_perm   (fill_rsp_perm),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // PORT MODELS
  tb_fabric_station u_fabric (
    .clk             (core_clk),
    .model_reset     (core_model_reset),
    .cycle           (cycle),
    .west_req_valid  (west_req_valid),
    .west_req_ready  (west_req_ready),
    .west_req_data   (west_req_data),
    .west_rsp_valid  (west_rsp_valid),
    .west_rsp_data   (west_rsp_data),
    .west_rsp_credit (west_rsp_credit)
  );

  tb_link_layer u_link (
    .clk             (core_clk),
    .model_reset     (core_model_reset),
    .cycle           (cycle),
    .east_req_valid  (east_req_valid),
    .east_req_data   (east_req_data),
    .east_req_credit (east_req_credit),
    .east_rsp_valid  (east_rsp_valid),
    .east_rsp_ready  (east_rsp_ready),
    .east_rsp_data   (east_rsp_data)
  );

  tb_fill_walker u_walker (
    .clk             (core_clk),
    .model_reset     (core_model_reset),
    .cycle           (cycle),
    .fill_req_valid  (fill_req_valid),
    .fill_req_ready  (fill_req_ready),
    .fill_req_window (fill_req_window),
    .fill_rsp_valid  (fill_rsp_valid),
    .fill_rsp_ready  (fill_rsp_ready),
    .fill_rsp_window (fill_rsp_window),
    .fill_rsp_found  (fill_rsp_found),
    .fill_rsp_node   (fill_rsp_node),
    .fill_rsp_frame  (fill_rsp_frame),
    .fill_rsp_perm   (fill_rsp_perm)
  );

  tb_axi_master u_axi (
    .cfg_clk         (cfg_clk),
    .abort           (cfg_model_reset),
    .cycle           (cycle),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp)
  );

  // CLOCK GENERATION
  // cfg_clk toggles on every core rising edge, so its rising edges fall on every other core rising edge.
  initial begin
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(period_ns * 0.5 * 1ns);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns * 0.5 * 1ns);
      core_clk = 1'b0;
    end
  end

  initial cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  // ASSERTION ARMING
  // Before the first reset has acted, registers hold their power-up values (random in the gate-level runs),
  // so the design's own assertions are switched off until the reset of both domains has been held.
  initial $assertoff(0, dut);

  // TRACE
  // +trace prints every handshake at the ports, for debugging a failing run.
  bit trace;

  always @(posedge cfg_clk) begin
    if (trace) begin
      if (axi_awvalid && axi_awready)
        $display("trace %0d: AXI AW %03x", cycle, axi_awaddr);
      if (axi_wvalid && axi_wready)
        $display("trace %0d: AXI W %08x strobe %x", cycle, axi_wdata, axi_wstrb);
      if (axi_bvalid)
        $display("trace %0d: AXI B %0d ready %0d", cycle, axi_bresp, axi_bready);
      if (axi_arvalid && axi_arready)
        $display("trace %0d: AXI AR %03x", cycle, axi_araddr);
      if (axi_rvalid)
        $display("trace %0d: AXI R %08x %0d ready %0d", cycle, axi_rdata, axi_rresp, axi_rready);
    end
  end

  always @(posedge core_clk) begin
    if (trace) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (west_req_valid[lane] && west_req_ready[lane])
          $display("trace %0d: west request lane %0d %020x", cycle, lane, west_req_data[80*lane +: 80]);
        if (east_req_valid[lane])
          $display("trace %0d: east header lane %0d %s", cycle, lane, header_text(east_req_data[80*lane +: 80]));
        if (east_rsp_valid[lane] && east_rsp_ready[lane])
          $display("trace %0d: east response lane %0d %010x", cycle, lane, east_rsp_data[40*lane +: 40]);
        if (west_rsp_valid[lane])
          $display("trace %0d: west response lane %0d %010x", cycle, lane, west_rsp_data[40*lane +: 40]);
      end
      if (fill_req_valid && fill_req_ready)
        $display("trace %0d: fill request %07x", cycle, fill_req_window);
      if (fill_rsp_valid && fill_rsp_ready)
        $display("trace %0d: fill %07x found %0d node %03x frame %06x perm %x", cycle, fill_rsp_window,
                 fill_rsp_found, fill_rsp_node, fill_rsp_frame, fill_rsp_perm);
    end
  end

  // AXI HANDSHAKE TIMES
  int   write_taken;                      // core cycle of the last write address handshake
  int   bvalid_rise;                      // core cycle in which BVALID was last seen rising
  logic bvalid_before;

  always @(posedge cfg_clk) begin
    if (axi_awvalid && axi_awready)
      write_taken = cycle;
  end

  always @(posedge core_clk) begin
    if (axi_bvalid && !bvalid_before)
      bvalid_rise = cycle;
    bvalid_before = axi_bvalid;
  end

  // ERRORS AND WATCHDOG
  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endfunction

  function automatic int error_total();
    return errors + u_fabric.errors + u_link.errors + u_walker.errors + u_axi.errors;
  endfunction

  always @(negedge core_clk) begin
    if (cycle >= max_cycles && !stopping)
      fail($sformatf("watchdog: run %s still going after %0d cycles", test, max_cycles));
    if (error_total() > 0 && !stopping) begin
      stopping = 1;
      stop_cycle = cycle + 20;
    end
    if (stopping && cycle >= stop_cycle) begin
      $display("BENCH FAIL run %s: %0d errors", test, error_total());
      $finish;
    end
  end

  // CASE FILES
  logic [63:0]  page_lines [0:4095];
  logic [31:0]  remap_lines [0:63];
  logic [26:0]  thrash_lines [0:15];
  logic [26:0]  readonly_lines [0:15];
  logic [26:0]  negative_lines [0:15];
  logic [323:0] request_lines [0:4095];
  logic [83:0]  expect_lines [0:16383];
  int           page_count;
  int           request_count;
  int           expect_count;
  int           expect_by_lane [4][$];

  function automatic int count_lines(string name);
    int     file;
    int     lines;
    string  text;
    file = $fopen(name, "r");
    if (file == 0) begin
      fail($sformatf("case file %s is missing", name));
      return 0;
    end
    lines = 0;
    while ($fgets(text, file) > 0) begin
      if (text.len() > 1 && text.substr(0, 1) != "//")
        lines++;
    end
    $fclose(file);
    return lines;
  endfunction

  // WINDOWS
  logic [26:0] page_windows [$];
  logic [26:0] work_windows [8][$];
  logic [26:0] thrash_windows [$];
  logic [26:0] readonly_window [8];
  logic [26:0] negative_window [8];
  bit          set_used [8][256];
  bit          node_used [1024];
  logic [35:0] page_old [logic [26:0]];  // mapping before a page-table change
  int          page_old_until [logic [26:0]];
  logic [26:0] moved_windows [$];
  int          fresh_tag;

  function automatic logic [10:0] fold(logic [15:0] tag);
    return tag[10:0] ^ {6'b0, tag[15:11]};
  endfunction

  function automatic logic [10:0] index_of(logic [26:0] window);
    return window[10:0] ^ fold(window[26:11]);
  endfunction

  function automatic int bank_of(logic [26:0] window);
    logic [10:0] index;
    index = index_of(window);
    return int'(index[2:0]);
  endfunction

  function automatic int set_of(logic [26:0] window);
    logic [10:0] index;
    index = index_of(window);
    return int'(index[10:3]);
  endfunction

  function automatic logic [26:0] window_from(int bank, int set, logic [15:0] tag);
    logic [10:0] index;
    index = {8'(set), 3'(bank)};
    return {tag, index ^ fold(tag)};
  endfunction

  function automatic bit permitted(logic [5:0] opcode, logic [3:0] perm);
    case (opcode[5:3])
      3'd1: return perm[1];
      3'd2: return perm[2];
      default: return perm[0];
    endcase
  endfunction

  function automatic void add_page(logic [26:0] window, logic found, logic [9:0] node, logic [20:0] frame,
                                   logic [3:0] perm);
    u_walker.map(window, found, node, frame, perm);
    page_windows.push_back(window);
    set_used[bank_of(window)][set_of(window)] = 1;
    if (found)
      node_used[node] = 1;
  endfunction

  // A window of its own in an unused set of the bank, so that its first fill goes to way 0.
  function automatic logic [26:0] fresh_window(int bank, logic [9:0] node, logic [20:0] frame,
                                               logic [3:0] perm);
    logic [26:0] window;
    int          set;
    set = pair_span - 1;
    while (set >= 0) begin
      if (!set_used[bank][set]) begin
        fresh_tag++;
        window = window_from(bank, set, 16'(16'hc000 + fresh_tag));
        add_page(window, 1'b1, node, frame, perm);
        return window;
      end
      set--;
    end
    fail($sformatf("no unused set left in bank %0d", bank));
    return '0;
  endfunction

  function automatic logic [9:0] fresh_node();
    int node;
    node = 4 * pair_span - 1;
    while (node > 0) begin
      if (!node_used[node]) begin
        node_used[node] = 1;
        return 10'(node);
      end
      node--;
    end
    fail("no unused node left");
    return '0;
  endfunction

  function automatic void move_node(logic [9:0] node, logic [9:0] new_node);
    logic [35:0] entry;
    foreach (page_windows[i]) begin
      entry = u_walker.lookup(page_windows[i]);
      if (entry[35] && entry[34:25] == node) begin
        page_old[page_windows[i]] = entry;
        page_old_until[page_windows[i]] = 32'h7fff_ffff;
        moved_windows.push_back(page_windows[i]);
        u_walker.map(page_windows[i], 1'b1, new_node, entry[24:4] ^ 21'h15a5a, entry[3:0]);
      end
    end
    node_used[new_node] = 1;
  endfunction

  // Requests whose reference cycle is after the invalidate was seen done must use the new mapping.
  function automatic void fence_moved(int done_cycle);
    foreach (moved_windows[i])
      page_old_until[moved_windows[i]] = done_cycle;
    moved_windows.delete();
  endfunction

  // Returns 1 when the page table allows this translation for a lookup at reference cycle when.
  function automatic bit translation_allowed(logic [26:0] window, logic [9:0] node, logic [20:0] frame,
                                             int when, output logic [3:0] perm);
    logic [35:0] entry;
    perm = '0;
    entry = u_walker.lookup(window);
    if (entry[35] && entry[34:25] == node && entry[24:4] == frame) begin
      perm = entry[3:0];
      return 1;
    end
    if (page_old.exists(window) && when <= page_old_until[window]) begin
      entry = page_old[window];
      if (entry[35] && entry[34:25] == node && entry[24:4] == frame) begin
        perm = entry[3:0];
        return 1;
      end
    end
    return 0;
  endfunction

  // Statuses a failed replay may end with: bit 3 unmapped window, bit 2 permission fault.
  function automatic logic [3:0] replay_faults(logic [26:0] window, logic [5:0] opcode, int when);
    logic [3:0]  result;
    logic [35:0] entry;
    result = '0;
    entry = u_walker.lookup(window);
    if (!entry[35])
      result[3] = 1'b1;
    else if (!permitted(opcode, entry[3:0]))
      result[2] = 1'b1;
    if (page_old.exists(window) && when <= page_old_until[window]) begin
      entry = page_old[window];
      if (!entry[35])
        result[3] = 1'b1;
      else if (!permitted(opcode, entry[3:0]))
        result[2] = 1'b1;
    end
    return result;
  endfunction

  // REMAP SHADOW {valid, requester}
  logic [10:0] remap_now [64];
  logic [10:0] remap_before [64];
  logic [10:0] remap_staged [64];
  bit          remap_pending [64];
  int          remap_written [64];

  function automatic void clear_remap_shadow();
    for (int agent = 0; agent < 64; agent++) begin
      remap_now[agent] = '0;
      remap_before[agent] = '0;
      remap_staged[agent] = '0;
      remap_pending[agent] = 0;
      remap_written[agent] = 0;
    end
  endfunction

  // TRANSACTIONS
  logic [79:0] t_request [TXN_MAX];
  int          t_lane [TXN_MAX];
  int          t_accept [TXN_MAX];
  int          t_first [TXN_MAX];
  int          t_park [TXN_MAX];              // last deferred header, first or repeated
  int          t_state [TXN_MAX];
  int          t_meta [TXN_MAX];
  logic [3:0]  t_statuses [TXN_MAX];
  logic [1:0]  t_early_status [TXN_MAX];
  logic [9:0]  t_tag [TXN_MAX];
  logic [9:0]  t_requester [TXN_MAX];
  logic [10:0] t_remap_a [TXN_MAX];
  logic [10:0] t_remap_b [TXN_MAX];
  int          txn_count;
  int          open_count;
  bit          open_ids [int];

  typedef struct packed {
    int          due;
    int          id;
    logic [39:0] data;
  } west_due_t;

  typedef struct packed {
    int first;
    int resolved;
    int id;
  } order_t;

  typedef struct packed {
    int older;
    int younger;
    int seen;
    int parked;
  } turn_t;

  int          east_due [4][$];
  west_due_t   west_due [4][$];
  int          tag_owner [1024];
  int          bank_tags [8];
  int          bank_parked [8];
  int          bank_crowded [8];          // last cycle with the tags or pending queue near full
  int          retry_seen [8];
  order_t      window_order [logic [26:0]][$];
  int          window_parked [logic [26:0]][$];  // requests deferred at their first lookup
  turn_t       turn_doubts [$];
  bit          window_seen [logic [26:0]];
  logic [3:0]  west_ready_history [32];
  logic [3:0]  east_ready_history [32];
  logic [3:0]  west_accept_history [32];
  logic [3:0]  east_accept_history [32];
  int          replays_behind_request;  // bubble right after an acceptance on the same lane
  int          completions_behind_response;
  int          last_progress;
  bit          monitor_on;
  int          last_fill_cycle;
  logic [26:0] last_fill_window;
  int          miss_unanswered [logic [26:0]];  // miss requests still owed a fill
  int          miss_sent [logic [26:0]];
  logic [26:0] miss_order [$];                  // fill_req windows in the order they left
  int          park_headers [logic [26:0]];     // deferred headers, first or repeated
  int          seen_translated;
  int          seen_deferred;
  int          seen_replayed;
  int          seen_deferred_again;
  int          seen_rejected;
  int          seen_rejected_held;
  int          seen_responses;
  int          seen_completions [4];
  int          seen_fills;

  // one parked request's completion against newer ones of its bank
  int          wait_id;
  int          wait_bank;
  int          wait_fill;                 // cycle its negative fill was taken
  int          wait_seen;                 // cycle its completion left west
  int          wait_overtaken;            // completions sent ahead of it for requests accepted after the fill

  // Requests whose completions each bank posted, first post first, checked while not empty. A bank serves
  // its posts in order, but its tokens reach it after lane-queue waits of their own, so a completion may
  // leave west up to ORDER_SLACK cycles after one posted later.
  int          order_expected [8][$];
  int          post_deadline [int];      // by request: last cycle for a completion that was overtaken
  int          sent_bank;                // bank whose completions are kept in sent_order, -1 for none
  int          sent_order [$];           // requests in the order in which their completions left west

  // agent and transaction pairs of the bench's own requests, unique while open
  bit          pair_busy [64][256];
  int          pair_next [64];
  int          search_limit;              // loop bounds kept as variables so that the searches stay loops
  int          pair_span;

  // MEASUREMENT
  bit          measuring;
  int          measure_accept [4][$];
  int          measure_answer [4][$];
  int          measure_bank_east [4][$];
  int          measure_bank_west [4][$];
  int          translated_at [CYCLE_MAX];
  int          west_at [CYCLE_MAX];
  int          hit_min [8];
  int          hit_max [8];
  int          answer_min [8];
  int          answer_max [8];
  int          measured_first_east;
  int          measured_last_east;
  int          measured_first_west;
  int          measured_last_west;
  int          ready_check_from;
  int          ready_check_to;
  int          answer_ready_from;
  int          answer_ready_to;

  function automatic void clear_scoreboard();
    foreach (open_ids[id]) begin
      if (t_meta[id] & META_OWN_PAIR)
        pair_busy[t_request[id][73:68]][t_request[id][67:60]] = 0;
      t_state[id] = S_DONE;
    end
    open_ids.delete();
    open_count = 0;
    for (int lane = 0; lane < 4; lane++) begin
      east_due[lane].delete();
      west_due[lane].delete();
      measure_accept[lane].delete();
      measure_answer[lane].delete();
      measure_bank_east[lane].delete();
      measure_bank_west[lane].delete();
    end
    for (int tag = 0; tag < 1024; tag++)
      tag_owner[tag] = -1;
    for (int bank = 0; bank < 8; bank++) begin
      bank_tags[bank] = 0;
      bank_parked[bank] = 0;
      order_expected[bank].delete();
    end
    post_deadline.delete();
    sent_order.delete();
    window_order.delete();
    window_parked.delete();
    turn_doubts.delete();
    window_seen.delete();
    miss_unanswered.delete();
    miss_sent.delete();
    park_headers.delete();
  endfunction

  function automatic void finish_txn(int id);
    if (t_meta[id] & META_OWN_PAIR)
      pair_busy[t_request[id][73:68]][t_request[id][67:60]] = 0;
    t_state[id] = S_DONE;
    open_ids.delete(id);
    open_count--;
  endfunction

  function automatic string describe(int id);
    logic [79:0] request;
    request = t_request[id];
    return $sformatf("request %0d (lane %0d, accepted %0d, agent %0d, txn %02x, opcode %02x, window %07x bank %0d set %0d)",
                     id, t_lane[id], t_accept[id], request[73:68], request[67:60], request[79:74],
                     request[59:33], bank_of(request[59:33]), set_of(request[59:33]));
  endfunction

  function automatic string header_text(logic [79:0] header);
    return $sformatf("opcode %02x kind %0d requester %03x tag %03x node %03x frame %06x offset %06x",
                     header[79:74], header[73:72], header[71:62], header[61:52], header[51:42],
                     header[41:21], header[20:0]);
  endfunction

  function automatic bit requester_matches(int id, logic [9:0] requester);
    return (t_remap_a[id][10] && t_remap_a[id][9:0] == requester)
        || (t_remap_b[id][10] && t_remap_b[id][9:0] == requester);
  endfunction

  function automatic bit agent_may_be_unmapped(int id);
    return !t_remap_a[id][10] || !t_remap_b[id][10];
  endfunction

  // ORDER PER WINDOW
  // A request whose first lookup surely issued before another's must not resolve surely after it.
  function automatic void resolve(int id, int now);
    logic [26:0] window;
    order_t      entry;
    window = t_request[id][59:33];
    if (window_order.exists(window)) begin
      for (int i = 0; i < window_order[window].size(); i++) begin
        entry = window_order[window][i];
        if (t_first[id] + ORDER_SLACK < entry.first && now > entry.resolved + ORDER_SLACK)
          fail($sformatf("window %07x: %s resolved in %0d, after the younger request %0d resolved in %0d",
                         window, describe(id), now, entry.id, entry.resolved));
      end
    end
    entry.first = t_first[id];
    entry.resolved = now;
    entry.id = id;
    window_order[window].push_back(entry);
    if (window_order[window].size() > 48)
      void'(window_order[window].pop_front());
  endfunction

  // PARKED REQUESTS OF ONE WINDOW
  // A request parked behind older ones of its window becomes ready only when they have gone, or when a
  // fill of its set replays the whole set in age order. So a replay header of a request whose surely older
  // neighbour is still parked, and has had no replay since the younger one parked, is early. Replay
  // headers of one bank may leave up to ORDER_SLACK cycles out of the bank's order, so the older one is
  // judged that much later.
  function automatic bit surely_older(int first, int second);
    return (t_lane[first] == t_lane[second] && t_accept[first] < t_accept[second])
        || t_accept[first] + ORDER_SLACK < t_accept[second];
  endfunction

  function automatic void replay_in_turn(int id, int now);
    logic [26:0] window;
    int          older;
    window = t_request[id][59:33];
    if (!window_parked.exists(window))
      return;
    foreach (window_parked[window][i]) begin
      older = window_parked[window][i];
      if (older != id && t_state[older] == S_HELD && surely_older(older, id)
          && t_park[older] + ORDER_SLACK < t_park[id])
        turn_doubts.push_back('{older: older, younger: id, seen: now, parked: t_park[id]});
    end
  endfunction

  function automatic void audit_turns(int now);
    turn_t doubt;
    while (turn_doubts.size() > 0 && turn_doubts[0].seen + ORDER_SLACK < now) begin
      doubt = turn_doubts.pop_front();
      if (t_state[doubt.older] == S_HELD && t_park[doubt.older] + ORDER_SLACK < doubt.parked)
        fail($sformatf("%s: replay header in %0d while the older request %0d of its window stayed parked, with no replay since %0d, and this one had parked in %0d",
                       describe(doubt.younger), doubt.seen, doubt.older, t_park[doubt.older], doubt.parked));
    end
  endfunction

  function automatic void leave_window(int id);
    logic [26:0] window;
    window = t_request[id][59:33];
    if (!window_parked.exists(window))
      return;
    for (int i = window_parked[window].size() - 1; i >= 0; i--) begin
      if (window_parked[window][i] == id)
        window_parked[window].delete(i);
    end
    if (window_parked[window].size() == 0)
      window_parked.delete(window);
  endfunction

  function automatic void take_tag(int id, logic [9:0] tag);
    tag_owner[tag] = id;
    t_tag[id] = tag;
    bank_tags[tag[9:7]]++;
  endfunction

  function automatic void drop_tag(int id);
    tag_owner[t_tag[id]] = -1;
    bank_tags[t_tag[id][9:7]]--;
  endfunction

  // ACCEPTANCE
  function automatic void accept_request(int lane, logic [79:0] request, int meta, int now);
    int          id;
    logic [5:0]  agent;
    id = txn_count;
    if (id >= TXN_MAX) begin
      fail("transaction table full");
      return;
    end
    txn_count++;
    agent = request[73:68];
    t_request[id] = request;
    t_lane[id] = lane;
    t_accept[id] = now;
    t_first[id] = 0;
    t_park[id] = 0;
    t_state[id] = S_EAST;
    t_meta[id] = meta;
    t_statuses[id] = '0;
    t_early_status[id] = '0;
    t_tag[id] = '0;
    t_requester[id] = '0;
    t_remap_a[id] = remap_now[agent];
    if (remap_pending[agent])
      t_remap_b[id] = remap_staged[agent];
    else if (now <= remap_written[agent])
      t_remap_b[id] = remap_before[agent];
    else
      t_remap_b[id] = remap_now[agent];
    window_seen[request[59:33]] = 1;
    east_due[lane].push_back(id);
    open_ids[id] = 1;
    open_count++;
    if (measuring && (meta & META_MEASURE)) begin
      measure_accept[lane].push_back(now);
      measure_bank_east[lane].push_back(bank_of(request[59:33]));
    end
  endfunction

  // MISS REQUESTS
  // Only a request that parks sends a miss request, and never while an older one for its window is
  // still owed a fill.
  function automatic void count_park(logic [26:0] window);
    if (park_headers.exists(window))
      park_headers[window]++;
    else
      park_headers[window] = 1;
  endfunction

  function automatic void audit_misses(string what);
    int parked;
    foreach (miss_sent[window]) begin
      parked = park_headers.exists(window) ? park_headers[window] : 0;
      if (miss_sent[window] > parked)
        fail($sformatf("%s: %0d miss requests for window %07x but only %0d deferred headers for it", what,
                       miss_sent[window], window, parked));
    end
  endfunction

  // FIRST HEADER, 11 CYCLES AFTER ACCEPTANCE
  function automatic void first_header(int id, logic [79:0] header, int now);
    logic [79:0] request;
    logic [26:0] window;
    logic [1:0]  kind;
    logic [9:0]  tag;
    logic [3:0]  perm;
    logic [3:0]  faults;
    logic [83:0] expected;
    int          bank;
    request = t_request[id];
    window = request[59:33];
    bank = bank_of(window);
    kind = header[73:72];
    tag = header[61:52];
    t_first[id] = now;

    if (header[79:74] != request[79:74])
      fail($sformatf("%s: east opcode %02x", describe(id), header[79:74]));

    if (t_meta[id] & META_EXPECTED) begin
      expected = expect_lines[t_meta[id] & META_INDEX];
      if ({header[79:62], 10'd0, header[51:0]} != expected[79:0])
        fail($sformatf("%s: east header %s, expected %s", describe(id), header_text(header),
                       header_text(expected[79:0])));
    end

    case (kind)
      2'd0: begin
        if (t_meta[id] & META_MUST_DEFER)
          fail($sformatf("%s: translated at its first lookup, expected a miss", describe(id)));
        if (!requester_matches(id, header[71:62]))
          fail($sformatf("%s: translated with requester %03x, remap table gives %03x/%03x", describe(id),
                         header[71:62], t_remap_a[id], t_remap_b[id]));
        if (int'(tag[9:7]) != bank)
          fail($sformatf("%s: tag %03x names bank %0d", describe(id), tag, tag[9:7]));
        if (tag_owner[tag] >= 0)
          fail($sformatf("%s: tag %03x is still in use by request %0d", describe(id), tag, tag_owner[tag]));
        if (!translation_allowed(window, header[51:42], header[41:21], now - EAST_LATENCY, perm))
          fail($sformatf("%s: translated to node %03x frame %06x, not in the page table", describe(id),
                         header[51:42], header[41:21]));
        else if (!permitted(request[79:74], perm))
          fail($sformatf("%s: translated although permission %x forbids it", describe(id), perm));
        if (header[20:0] != request[32:12])
          fail($sformatf("%s: offset %06x", describe(id), header[20:0]));
        t_requester[id] = header[71:62];
        take_tag(id, tag);
        t_state[id] = S_ANSWER;
        seen_translated++;
        resolve(id, now);
        if (measuring && (t_meta[id] & META_MEASURE) && now < CYCLE_MAX)
          translated_at[now]++;
      end
      2'd1: begin
        if (t_meta[id] & META_MUST_TRANSLATE)
          fail($sformatf("%s: deferred, expected a hit that leaves translated", describe(id)));
        if (!requester_matches(id, header[71:62]))
          fail($sformatf("%s: deferred with requester %03x, remap table gives %03x/%03x", describe(id),
                         header[71:62], t_remap_a[id], t_remap_b[id]));
        if (int'(tag[9:7]) != bank)
          fail($sformatf("%s: tag %03x names bank %0d", describe(id), tag, tag[9:7]));
        if (tag_owner[tag] >= 0)
          fail($sformatf("%s: tag %03x is still in use by request %0d", describe(id), tag, tag_owner[tag]));
        if (header[51:21] != '0 || header[20:0] != request[32:12])
          fail($sformatf("%s: deferred header %s", describe(id), header_text(header)));
        t_requester[id] = header[71:62];
        take_tag(id, tag);
        bank_parked[bank]++;
        seen_deferred++;
        count_park(window);
        t_park[id] = now;
        window_parked[window].push_back(id);
        t_state[id] = S_HELD;
      end
      2'd2: begin
        fail($sformatf("%s: replayed kind at its first lookup: %s", describe(id), header_text(header)));
        t_state[id] = S_DONE;
      end
      default: begin
        if (t_meta[id] & (META_MUST_TRANSLATE | META_MUST_DEFER))
          fail($sformatf("%s: rejected at its first lookup: %s", describe(id), header_text(header)));
        if (header[61:0] != '0)
          fail($sformatf("%s: rejected header with fields set: %s", describe(id), header_text(header)));
        faults = replay_faults(window, request[79:74], now - EAST_LATENCY);
        if (header[71:62] == '0 && agent_may_be_unmapped(id))
          t_statuses[id][2] = 1'b1;
        if (requester_matches(id, header[71:62])) begin
          t_statuses[id][1] = 1'b1;
          t_statuses[id][2] = t_statuses[id][2] | faults[2];
          if (!faults[2])
            retry_seen[bank]++;
        end
        if (t_statuses[id] == '0)
          fail($sformatf("%s: rejected with requester %03x, remap table gives %03x/%03x", describe(id),
                         header[71:62], t_remap_a[id], t_remap_b[id]));
        seen_rejected++;
        t_state[id] = S_COMPLETE;
      end
    endcase
  endfunction

  // TOKEN HEADERS: REPLAYS AND REJECTIONS OF PARKED REQUESTS
  function automatic void token_header(int lane, logic [79:0] header, int now);
    logic [1:0]  kind;
    logic [9:0]  tag;
    logic [3:0]  perm;
    logic [3:0]  faults;
    logic [79:0] request;
    logic [26:0] window;
    int          id;
    kind = header[73:72];
    tag = header[61:52];
    if (west_ready_history[(now - EAST_LATENCY) & 31][lane])
      fail($sformatf("east transfer on lane %0d with no acceptance and no bubble 11 cycles before: %s", lane,
                     header_text(header)));
    if (west_accept_history[(now - EAST_LATENCY - 1) & 31][lane])
      replays_behind_request++;
    id = tag_owner[tag];
    if (id < 0 || !(t_state[id] == S_HELD || t_state[id] == S_EARLY)) begin
      fail($sformatf("east transfer on lane %0d is no request's and its tag holds no parked request: %s",
                     lane, header_text(header)));
      return;
    end
    request = t_request[id];
    window = request[59:33];
    if (header[79:74] != request[79:74] || header[71:62] != t_requester[id])
      fail($sformatf("%s: replay header %s does not carry its opcode and requester %03x", describe(id),
                     header_text(header), t_requester[id]));
    replay_in_turn(id, now);
    case (kind)
      2'd0: fail($sformatf("%s: translated kind in a replay slot", describe(id)));
      2'd1: begin
        if (header[51:21] != '0 || header[20:0] != request[32:12])
          fail($sformatf("%s: deferred again with %s", describe(id), header_text(header)));
        seen_deferred_again++;
        count_park(window);
        t_park[id] = now;
      end
      2'd2: begin
        if (t_state[id] == S_EARLY)
          fail($sformatf("%s: replayed after its local completion was sent", describe(id)));
        if (!translation_allowed(window, header[51:42], header[41:21], now - EAST_LATENCY, perm))
          fail($sformatf("%s: replayed to node %03x frame %06x, not in the page table", describe(id),
                         header[51:42], header[41:21]));
        else if (!permitted(request[79:74], perm))
          fail($sformatf("%s: replayed although permission %x forbids it", describe(id), perm));
        if (header[20:0] != request[32:12])
          fail($sformatf("%s: replay offset %06x", describe(id), header[20:0]));
        bank_parked[bank_of(window)]--;
        t_state[id] = S_ANSWER;
        seen_replayed++;
        resolve(id, now);
        leave_window(id);
      end
      default: begin
        if (!header[0] || header[51:1] != '0)
          fail($sformatf("%s: rejected replay without the HELD flag or with fields set: %s", describe(id),
                         header_text(header)));
        faults = replay_faults(window, request[79:74], now - EAST_LATENCY) & 4'b1100;
        if (faults == '0)
          fail($sformatf("%s: rejected on replay, but the window is mapped with permission", describe(id)));
        bank_parked[bank_of(window)]--;
        drop_tag(id);
        seen_rejected_held++;
        resolve(id, now);
        leave_window(id);
        if (t_state[id] == S_EARLY) begin
          if (!faults[t_early_status[id]])
            fail($sformatf("%s: completed with status %0d before its rejection", describe(id),
                           t_early_status[id]));
          finish_txn(id);
        end else begin
          t_statuses[id] = faults;
          t_state[id] = S_COMPLETE;
        end
      end
    endcase
  endfunction

  // LOCAL COMPLETIONS
  function automatic void local_completion(int lane, logic [39:0] data, int now);
    logic [1:0]  status;
    logic [79:0] request;
    logic [3:0]  faults;
    int          found;
    int          bank;
    int          place;
    status = data[25:24];
    if (east_ready_history[(now - WEST_LATENCY) & 31][lane])
      fail($sformatf("west transfer on lane %0d with no response accepted and no bubble 9 cycles before", lane));
    if (east_accept_history[(now - WEST_LATENCY - 1) & 31][lane])
      completions_behind_response++;
    if (data[5:0] != '0)
      fail($sformatf("local completion on lane %0d with user %02x", lane, data[5:0]));
    found = -1;
    foreach (open_ids[id]) begin
      request = t_request[id];
      if (found < 0 && (t_state[id] == S_COMPLETE || t_state[id] == S_HELD)
          && data[39:34] == request[73:68] && data[33:26] == request[67:60]
          && data[23:18] == request[79:74] && data[17:6] == request[11:0]) begin
        if (t_state[id] == S_COMPLETE && t_statuses[id][status])
          found = id;
        if (t_state[id] == S_HELD && (status == 2'd2 || status == 2'd3)) begin
          faults = replay_faults(request[59:33], request[79:74], now - WEST_LATENCY);
          if (faults[status])
            found = id;
        end
      end
    end
    if (found < 0) begin
      fail($sformatf("local completion on lane %0d (agent %0d txn %02x status %0d opcode %02x attributes %03x) matches no request owed one",
                     lane, data[39:34], data[33:26], status, data[23:18], data[17:6]));
      return;
    end
    request = t_request[found];
    bank = bank_of(request[59:33]);
    if (bank == sent_bank)
      sent_order.push_back(found);
    if (order_expected[bank].size() > 0) begin
      place = -1;
      foreach (order_expected[bank][i]) begin
        if (place < 0 && order_expected[bank][i] == found)
          place = i;
      end
      if (place < 0) begin
        fail($sformatf("%s: local completion that bank %0d did not post", describe(found), bank));
      end else begin
        for (int i = 0; i < place; i++) begin
          if (!post_deadline.exists(order_expected[bank][i]))
            post_deadline[order_expected[bank][i]] = now + ORDER_SLACK;
        end
        order_expected[bank].delete(place);
        post_deadline.delete(found);
      end
    end
    if (found == wait_id)
      wait_seen = now;
    else if (wait_id >= 0 && wait_seen < 0 && bank_of(request[59:33]) == wait_bank && t_accept[found] > wait_fill)
      wait_overtaken++;
    if (t_state[found] == S_HELD) begin
      t_state[found] = S_EARLY;
      t_early_status[found] = status;
      seen_completions[status]++;
      return;
    end
    if (status == 2'd1 && bank_crowded[bank_of(request[59:33])] < t_first[found] - 24)
      fail($sformatf("%s: retry completion although its bank had free tags and pending entries", describe(found)));
    seen_completions[status]++;
    finish_txn(found);
    if (status == 2'd1 && (t_meta[found] & META_REISSUE)) begin
      if (t_meta[found] & META_OWN_PAIR)
        pair_busy[request[73:68]][request[67:60]] = 1;
      u_fabric.push(t_lane[found], request, now + 4, t_meta[found]);
    end
  endfunction

  function automatic void audit_posts(int now);
    int late [$];
    foreach (post_deadline[id]) begin
      if (post_deadline[id] < now)
        late.push_back(id);
    end
    foreach (late[i]) begin
      fail($sformatf("%s: no local completion %0d cycles after one that its bank posted later", describe(late[i]),
                     ORDER_SLACK + 1));
      post_deadline.delete(late[i]);
    end
  endfunction

  // MONITOR
  always @(posedge core_clk) begin
    if (monitor_on)
      monitor(cycle);
  end

  task automatic monitor(int now);
    logic [79:0] header;
    logic [39:0] data;
    logic [79:0] request;
    west_due_t   item;
    int          id;
    bit          slot;
    int          latency;
    int          bank;

    // ports held not ready in reset and during the initialisation walk
    if ((core_in_reset && now >= core_reset_cycle + CORE_GRACE)
        || (!core_in_reset && now < core_release_cycle + INIT_CYCLES)) begin
      if (west_req_ready != '0 || east_rsp_ready != '0 || fill_rsp_ready)
        fail($sformatf("ready during core reset or initialisation (west %b east %b fill %b)", west_req_ready,
                       east_rsp_ready, fill_rsp_ready));
    end
    if (((core_in_reset && now >= core_reset_cycle + AXI_GRACE)
         || (!core_in_reset && now < core_release_cycle + INIT_CYCLES))
        && (axi_awready || axi_wready || axi_arready))
      fail("AXI ready during core reset or initialisation");
    if (core_in_reset && now >= core_reset_cycle + CORE_GRACE
        && (east_req_valid != '0 || west_rsp_valid != '0 || fill_req_valid))
      fail("transfer offered during core reset");
    if (cfg_in_reset && now >= cfg_reset_cycle + AXI_GRACE && (axi_awready || axi_wready || axi_arready))
      fail("AXI ready during cfg reset");

    west_ready_history[now & 31] = west_req_ready;
    east_ready_history[now & 31] = east_rsp_ready;
    west_accept_history[now & 31] = west_req_valid & west_req_ready;
    east_accept_history[now & 31] = east_rsp_valid & east_rsp_ready;
    if (core_in_reset)
      return;
    audit_turns(now);
    if (post_deadline.size() > 0)
      audit_posts(now);

    // acceptances
    for (int lane = 0; lane < 4; lane++) begin
      if (west_req_valid[lane] && west_req_ready[lane]) begin
        accept_request(lane, west_req_data[80*lane +: 80], u_fabric.shown_meta[lane], now);
        last_progress = now;
      end
      if (now >= ready_check_from && now <= ready_check_to && !west_req_ready[lane])
        fail($sformatf("lane %0d not ready in the sustained window with four banks a cycle", lane));
      if (now >= answer_ready_from && now <= answer_ready_to && east_rsp_valid[lane] && !east_rsp_ready[lane])
        fail($sformatf("east response lane %0d not ready in the sustained window", lane));
    end

    // east transfers
    for (int lane = 0; lane < 4; lane++) begin
      slot = east_due[lane].size() > 0 && t_accept[east_due[lane][0]] + EAST_LATENCY == now;
      if (east_req_valid[lane]) begin
        last_progress = now;
        header = east_req_data[80*lane +: 80];
        if (slot) begin
          id = east_due[lane].pop_front();
          first_header(id, header, now);
        end else begin
          token_header(lane, header, now);
        end
        if (measuring && measure_accept[lane].size() > 0) begin
          latency = now - measure_accept[lane].pop_front();
          bank = measure_bank_east[lane].pop_front();
          if (latency < hit_min[bank])
            hit_min[bank] = latency;
          if (latency > hit_max[bank])
            hit_max[bank] = latency;
          if (measured_first_east < 0)
            measured_first_east = now;
          measured_last_east = now;
        end
      end else if (slot) begin
        id = east_due[lane].pop_front();
        fail($sformatf("%s: no east transfer 11 cycles after acceptance", describe(id)));
      end
    end

    // responses accepted from the link
    for (int lane = 0; lane < 4; lane++) begin
      if (east_rsp_valid[lane] && east_rsp_ready[lane]) begin
        last_progress = now;
        data = east_rsp_data[40*lane +: 40];
        id = tag_owner[data[39:30]];
        if (id < 0 || t_state[id] != S_ANSWER) begin
          fail($sformatf("response for tag %03x accepted, but no translated request holds it", data[39:30]));
        end else begin
          request = t_request[id];
          item.due = now + WEST_LATENCY;
          item.id = id;
          item.data = {request[73:68], request[67:60], data[29:28], request[79:74], request[11:0], data[21:16]};
          west_due[lane].push_back(item);
          drop_tag(id);
          t_state[id] = S_WEST;
          if (measuring && (t_meta[id] & META_MEASURE)) begin
            measure_answer[lane].push_back(now);
            measure_bank_west[lane].push_back(int'(data[39:37]));
          end
        end
      end
    end

    // west transfers
    for (int lane = 0; lane < 4; lane++) begin
      slot = west_due[lane].size() > 0 && west_due[lane][0].due == now;
      if (west_rsp_valid[lane]) begin
        last_progress = now;
        data = west_rsp_data[40*lane +: 40];
        if (slot) begin
          item = west_due[lane].pop_front();
          seen_responses++;
          if (data != item.data)
            fail($sformatf("%s: west response agent %0d txn %02x status %0d opcode %02x attributes %03x user %02x, expected agent %0d txn %02x status %0d opcode %02x attributes %03x user %02x",
                           describe(item.id), data[39:34], data[33:26], data[25:24], data[23:18], data[17:6],
                           data[5:0], item.data[39:34], item.data[33:26], item.data[25:24], item.data[23:18],
                           item.data[17:6], item.data[5:0]));
          finish_txn(item.id);
        end else begin
          local_completion(lane, data, now);
        end
        if (measuring && measure_answer[lane].size() > 0) begin
          latency = now - measure_answer[lane].pop_front();
          bank = measure_bank_west[lane].pop_front();
          if (latency < answer_min[bank])
            answer_min[bank] = latency;
          if (latency > answer_max[bank])
            answer_max[bank] = latency;
          if (measured_first_west < 0)
            measured_first_west = now;
          measured_last_west = now;
          if (now < CYCLE_MAX)
            west_at[now]++;
        end
      end else if (slot) begin
        item = west_due[lane].pop_front();
        fail($sformatf("%s: no west transfer 9 cycles after its response was accepted", describe(item.id)));
      end
    end

    // fill port
    if (fill_req_valid && fill_req_ready) begin
      last_progress = now;
      if (!window_seen.exists(fill_req_window))
        fail($sformatf("fill request for window %07x that no request named", fill_req_window));
      if (miss_unanswered.exists(fill_req_window) && miss_unanswered[fill_req_window] > 0)
        fail($sformatf("second miss request for window %07x (bank %0d set %0d) while the first is owed a fill",
                       fill_req_window, bank_of(fill_req_window), set_of(fill_req_window)));
      if (miss_unanswered.exists(fill_req_window))
        miss_unanswered[fill_req_window]++;
      else
        miss_unanswered[fill_req_window] = 1;
      if (miss_sent.exists(fill_req_window))
        miss_sent[fill_req_window]++;
      else
        miss_sent[fill_req_window] = 1;
      miss_order.push_back(fill_req_window);
      if (miss_order.size() > 16)
        void'(miss_order.pop_front());
    end
    if (fill_rsp_valid && fill_rsp_ready) begin
      if (miss_unanswered.exists(fill_rsp_window) && miss_unanswered[fill_rsp_window] > 0)
        miss_unanswered[fill_rsp_window]--;
      last_progress = now;
      last_fill_cycle = now;
      last_fill_window = fill_rsp_window;
      seen_fills++;
    end

    for (int b = 0; b < 8; b++) begin
      if (bank_tags[b] >= 118 || bank_parked[b] >= 7)
        bank_crowded[b] = now;
    end

    if (open_count > 0 && now - last_progress > 3000)
      fail($sformatf("no transfer for 3000 cycles with %0d requests open", open_count));
  endtask

  // SEQUENCING TASKS
  task automatic tick(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic reset_core(int hold);
    core_rst_n = 1'b0;
    core_model_reset = 1'b1;
    core_in_reset = 1;
    core_reset_cycle = cycle;
    clear_scoreboard();
    clear_remap_shadow();
    tick(hold);
    core_rst_n = 1'b1;
    core_model_reset = 1'b0;
    core_in_reset = 0;
    core_release_cycle = cycle;
    last_progress = cycle;
  endtask

  task automatic reset_cfg(int hold);
    cfg_reset_fall();
    tick(hold);
    cfg_reset_rise();
  endtask

  function automatic void cfg_reset_fall();
    cfg_rst_n = 1'b0;
    cfg_model_reset = 1'b1;
    cfg_in_reset = 1;
    cfg_reset_cycle = cycle;
  endfunction

  function automatic void cfg_reset_rise();
    cfg_rst_n = 1'b1;
    cfg_model_reset = 1'b0;
    cfg_in_reset = 0;
  endfunction

  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [1:0] expected);
    logic [1:0] response;
    bit         ok;
    u_axi.write(address, data, 4'hf, response, ok);
    @(negedge core_clk);
    if (!ok)
      fail($sformatf("AXI write to %03x did not complete", address));
    else if (response != expected)
      fail($sformatf("AXI write to %03x answered %0d, expected %0d", address, response, expected));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    bit         ok;
    u_axi.read(address, data, response, ok);
    @(negedge core_clk);
    if (!ok)
      fail($sformatf("AXI read of %03x did not complete", address));
    else if (response != expected)
      fail($sformatf("AXI read of %03x answered %0d, expected %0d", address, response, expected));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(address, data, OKAY);
    if ((data & mask) != value)
      fail($sformatf("%s: register %03x reads %08x, expected %08x under mask %08x", what, address, data, value,
                     mask));
  endtask

  task automatic remap_write(int agent, logic [31:0] value);
    logic [1:0] response;
    bit         ok;
    remap_staged[agent] = {value[31], value[9:0]};
    remap_pending[agent] = 1;
    u_axi.write(REG_REMAP + 12'(4 * agent), value, 4'hf, response, ok);
    if (ok) begin
      remap_before[agent] = remap_now[agent];
      remap_now[agent] = remap_staged[agent];
      remap_written[agent] = u_axi.last_cycle;
      remap_pending[agent] = 0;
      if (response != OKAY)
        fail($sformatf("remap write for agent %0d answered %0d", agent, response));
    end
    @(negedge core_clk);
  endtask

  task automatic program_remap();
    for (int agent = 0; agent < 64; agent++) begin
      if (remap_lines[agent][31])
        remap_write(agent, remap_lines[agent]);
    end
  endtask

  task automatic wait_init();
    logic [31:0] data;
    int          tries;
    tries = 0;
    data = '0;
    while (!data[0] && tries < 40) begin
      reg_read(REG_STATUS, data, OKAY);
      tries++;
    end
    if (!data[0])
      fail("STATUS never showed the initialisation done");
    if (cycle < core_release_cycle + INIT_CYCLES)
      fail($sformatf("STATUS showed the initialisation done %0d cycles after reset", cycle - core_release_cycle));
  endtask

  // Polls STATUS until the invalidate is over and returns the cycle at which it was seen done.
  task automatic wait_invalidate(output int done_cycle);
    logic [31:0] data;
    int          tries;
    tries = 0;
    data = 32'h2;
    while (data[1] && tries < 2000) begin
      tick(16);
      reg_read(REG_STATUS, data, OKAY);
      tries++;
    end
    done_cycle = u_axi.last_cycle;
    if (data[1])
      fail("invalidate still busy after 2000 polls");
    else if (data[3:2] != 2'b01)
      fail($sformatf("invalidate ended with STATUS %08x, expected done without error", data));
  endtask

  task automatic default_models();
    for (int lane = 0; lane < 4; lane++) begin
      u_fabric.initial_credits[lane] = 16;
      u_link.initial_credits[lane] = 24;
    end
    u_fabric.credit_delay_min = 1;
    u_fabric.credit_delay_max = 4;
    u_fabric.withhold = '0;
    traffic_depth = 2;
    u_link.credit_delay_min = 1;
    u_link.credit_delay_max = 4;
    u_link.withhold = '0;
    u_link.answer_delay_min = 8;
    u_link.answer_delay_max = 40;
    u_link.lane_mode = 1;
    u_link.retry_percent = 5;
    u_link.fault_percent = 5;
    u_link.hold_banks = '0;
    u_walker.ready_percent = 80;
    u_walker.delay_min = 4;
    u_walker.delay_max = 30;
    u_walker.duplicate_percent = 0;
    u_walker.hold_all = 0;
  endtask

  // Power-on reset of both domains, initialisation, remap table.
  task automatic start_run();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_model_reset = 1'b1;
    cfg_model_reset = 1'b1;
    core_in_reset = 1;
    cfg_in_reset = 1;
    core_reset_cycle = 0;
    cfg_reset_cycle = 0;
    monitor_on = 1;
    tick(20);
    $asserton(0, dut);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    core_model_reset = 1'b0;
    cfg_model_reset = 1'b0;
    core_in_reset = 0;
    cfg_in_reset = 0;
    core_release_cycle = cycle;
    last_progress = cycle;
    wait_init();
    program_remap();
  endtask

  // REQUESTS
  logic [31:0] random_state;

  function automatic int random_below(int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return (limit <= 1) ? 0 : int'(random_state % limit);
  endfunction

  function automatic logic [5:0] pick_opcode(logic [3:0] perm, bit fault);
    logic [2:0] choices [$];
    logic [2:0] operation;
    if (fault) begin
      if (!perm[1])
        choices.push_back(3'd1);
      if (!perm[2])
        choices.push_back(3'd2);
      if (!perm[0]) begin
        choices.push_back(3'd0);
        choices.push_back(3'(3 + random_below(5)));
      end
    end
    if (choices.size() == 0) begin
      if (perm[0]) begin
        choices.push_back(3'd0);
        choices.push_back(3'(3 + random_below(5)));
      end
      if (perm[1])
        choices.push_back(3'd1);
      if (perm[2])
        choices.push_back(3'd2);
    end
    if (choices.size() == 0)
      choices.push_back(3'd0);
    operation = choices[random_below(choices.size())];
    return {operation, 3'(random_below(7))};
  endfunction

  // Picks a free agent and transaction pair, mapped or not; -1 when none is found.
  function automatic int claim_pair(bit mapped);
    int agent;
    int transaction;
    int tries;
    int step;
    tries = 0;
    while (tries < search_limit) begin
      agent = random_below(64);
      if (remap_now[agent][10] == mapped && !remap_pending[agent]) begin
        step = 0;
        while (step < pair_span) begin
          transaction = (pair_next[agent] + step) % 256;
          if (!pair_busy[agent][transaction]) begin
            pair_busy[agent][transaction] = 1;
            pair_next[agent] = (transaction + 1) % 256;
            return agent * 256 + transaction;
          end
          step++;
        end
      end
      tries++;
    end
    return -1;
  endfunction

  // Requests of the bench's own are ordered here and built in one place, which keeps the simulator
  // from copying the builder into every caller.
  typedef struct packed {
    int          lane;
    logic [26:0] window;
    bit          fault;
    bit          unmapped;
    int          meta;
    int          not_before;
    int          agent;                   // -1 for any free agent
  } send_order_t;

  send_order_t orders [$];
  int     orders_dropped;

  function automatic void send(int lane, logic [26:0] window, bit fault, bit unmapped, int meta, int not_before,
                               int forced_agent = -1);
    send_order_t order;
    order.lane = lane;
    order.window = window;
    order.fault = fault;
    order.unmapped = unmapped;
    order.meta = meta;
    order.not_before = not_before;
    order.agent = forced_agent;
    orders.push_back(order);
  endfunction

  function automatic int queued(int lane);
    int count;
    count = u_fabric.depth(lane);
    foreach (orders[i]) begin
      if (orders[i].lane == lane)
        count++;
    end
    return count;
  endfunction

  // Returns 0 when no agent and transaction pair is free.
  function automatic bit build(send_order_t order);
    logic [35:0] entry;
    logic [79:0] request;
    int          pair;
    int          transaction;
    entry = u_walker.lookup(order.window);
    if (order.agent >= 0) begin
      pair = -1;
      transaction = 0;
      while (transaction < pair_span && pair < 0) begin
        if (!pair_busy[order.agent][transaction]) begin
          pair_busy[order.agent][transaction] = 1;
          pair = order.agent * 256 + transaction;
        end
        transaction++;
      end
    end else begin
      pair = claim_pair(!order.unmapped);
    end
    if (pair < 0)
      return 0;
    request[79:74] = pick_opcode(entry[35] ? entry[3:0] : 4'b0111, order.fault);
    request[73:68] = 6'(pair / 256);
    request[67:60] = 8'(pair % 256);
    request[59:33] = order.window;
    request[32:12] = 21'(random_below(32'h0020_0000));
    request[11:0] = 12'(random_below(4096));
    u_fabric.push(order.lane, request, order.not_before, order.meta | META_OWN_PAIR);
    return 1;
  endfunction

  task automatic wait_drain(int limit, string what);
    int waited;
    int first;
    waited = 0;
    while ((open_count > 0 || u_fabric.waiting() > 0 || orders.size() > 0) && waited < limit && !stopping) begin
      tick(1);
      waited++;
    end
    if (open_count == 0)
      audit_misses(what);
    if (open_count > 0 || u_fabric.waiting() > 0 || orders.size() > 0) begin
      first = -1;
      foreach (open_ids[id]) begin
        if (first < 0)
          first = id;
      end
      if (first >= 0)
        fail($sformatf("%s: %0d requests still open after %0d cycles, the oldest %s in state %0d tag %03x", what,
                       open_count, limit, describe(first), t_state[first], t_tag[first]));
      else
        fail($sformatf("%s: %0d requests never accepted after %0d cycles", what, u_fabric.waiting(), limit));
    end
  endtask

  // BACKGROUND TRAFFIC
  bit          traffic_on;
  logic [3:0]  traffic_lanes;
  int          traffic_percent;
  int          traffic_depth;
  int          traffic_fault_percent;
  int          traffic_unmapped_percent;
  int          traffic_sent;
  logic [26:0] pool [$];

  function automatic void pool_work(int bank, int first, int count);
    for (int i = first; i < first + count && i < work_windows[bank].size(); i++)
      pool.push_back(work_windows[bank][i]);
  endfunction

  always @(negedge core_clk) begin
    send_order_t order;
    while (orders.size() > 0) begin
      if (!build(orders.pop_front()))
        orders_dropped++;
    end
    if (traffic_on && !core_in_reset && pool.size() > 0) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (traffic_lanes[lane] && u_fabric.depth(lane) < traffic_depth && random_below(100) < traffic_percent) begin
          order.lane = lane;
          order.window = pool[random_below(pool.size())];
          order.fault = random_below(100) < traffic_fault_percent;
          order.unmapped = random_below(100) < traffic_unmapped_percent;
          order.meta = 0;
          order.not_before = cycle;
          order.agent = -1;
          if (build(order))
            traffic_sent++;
        end
      end
    end
  end

  task automatic run_traffic(int cycles, int percent, int fault_percent, int unmapped_percent);
    traffic_lanes = 4'hf;
    traffic_percent = percent;
    traffic_fault_percent = fault_percent;
    traffic_unmapped_percent = unmapped_percent;
    traffic_on = 1;
    tick(cycles);
    traffic_on = 0;
  endtask

  // CASE-FILE PLAYBACK
  // Each line is one cycle; a lane's requests keep their order if the gateway holds it not ready.
  task automatic play_requests(string name, int meta, bit expected);
    int base;
    int taken [4];
    logic [323:0] line;
    request_count = count_lines(name);
    if (request_count > 4096) begin
      fail($sformatf("%s has more lines than the bench holds", name));
      return;
    end
    $readmemh(name, request_lines, 0, request_count - 1);
    for (int lane = 0; lane < 4; lane++)
      taken[lane] = 0;
    base = cycle + 2;
    for (int i = 0; i < request_count; i++) begin
      line = request_lines[i];
      for (int lane = 0; lane < 4; lane++) begin
        if (line[320 + lane]) begin
          if (expected) begin
            if (taken[lane] >= expect_by_lane[lane].size()) begin
              fail($sformatf("%s has more requests on lane %0d than its expected headers", name, lane));
              return;
            end
            u_fabric.push(lane, line[80*lane +: 80], base + i,
                          meta | META_EXPECTED | expect_by_lane[lane][taken[lane]]);
          end else begin
            u_fabric.push(lane, line[80*lane +: 80], base + i, meta);
          end
          taken[lane]++;
        end
      end
    end
    if (expected) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (taken[lane] != expect_by_lane[lane].size())
          fail($sformatf("%s has %0d requests on lane %0d but %0d expected headers", name, taken[lane], lane,
                         expect_by_lane[lane].size()));
      end
    end
  endtask

  task automatic load_expected(string name);
    logic [83:0] line;
    expect_count = count_lines(name);
    if (expect_count > 16384) begin
      fail($sformatf("%s has more lines than the bench holds", name));
      return;
    end
    $readmemh(name, expect_lines, 0, expect_count - 1);
    for (int lane = 0; lane < 4; lane++)
      expect_by_lane[lane].delete();
    for (int i = 0; i < expect_count; i++) begin
      line = expect_lines[i];
      expect_by_lane[line[81:80]].push_back(i);
    end
  endtask

  // Every working-set window once, each a miss on a cold table.
  // A cold lookup cannot be translated; one turned away for retry while fills catch up is sent again.
  task automatic warm_table();
    int ready_percent;
    int delay_max;
    ready_percent = u_walker.ready_percent;
    delay_max = u_walker.delay_max;
    u_walker.ready_percent = 100;
    u_walker.delay_max = 8;
    play_requests("tests/cases/warm_req.hex", META_REISSUE, 0);
    wait_drain(request_count + 4000, "warm-up");
    u_walker.ready_percent = ready_percent;
    u_walker.delay_max = delay_max;
  endtask

  function automatic void load_cases();
    int  count;
    logic [63:0] line;
    bit  special [logic [26:0]];
    for (int i = 0; i < 4096; i++)
      page_lines[i] = 64'h1;
    for (int i = 0; i < 16; i++) begin
      thrash_lines[i] = '1;
      readonly_lines[i] = '1;
      negative_lines[i] = '1;
    end
    page_count = count_lines("tests/cases/page_table.hex");
    if (page_count == 0 || page_count > 4096)
      return;
    $readmemh("tests/cases/page_table.hex", page_lines, 0, page_count - 1);
    if (count_lines("tests/cases/remap.hex") != 64)
      fail("tests/cases/remap.hex must hold 64 lines");
    else
      $readmemh("tests/cases/remap.hex", remap_lines);
    count = count_lines("tests/cases/thrash_windows.hex");
    if (count > 0 && count <= 16)
      $readmemh("tests/cases/thrash_windows.hex", thrash_lines, 0, count - 1);
    count = count_lines("tests/cases/readonly_windows.hex");
    if (count > 0 && count <= 16)
      $readmemh("tests/cases/readonly_windows.hex", readonly_lines, 0, count - 1);
    count = count_lines("tests/cases/negative_windows.hex");
    if (count > 0 && count <= 16)
      $readmemh("tests/cases/negative_windows.hex", negative_lines, 0, count - 1);

    for (int i = 0; i < 16; i++) begin
      if (thrash_lines[i] != '1) begin
        thrash_windows.push_back(thrash_lines[i]);
        special[thrash_lines[i]] = 1;
      end
      if (readonly_lines[i] != '1) begin
        readonly_window[bank_of(readonly_lines[i])] = readonly_lines[i];
        special[readonly_lines[i]] = 1;
      end
      if (negative_lines[i] != '1) begin
        negative_window[bank_of(negative_lines[i])] = negative_lines[i];
        special[negative_lines[i]] = 1;
      end
    end
    if (thrash_windows.size() != 5)
      fail("tests/cases/thrash_windows.hex must list five windows");

    for (int i = 0; i < page_count; i++) begin
      line = page_lines[i];
      add_page(line[63:37], line[36], line[35:26], line[25:5], line[4:1]);
      if (!special.exists(line[63:37]) && line[36])
        work_windows[bank_of(line[63:37])].push_back(line[63:37]);
    end
    for (int bank = 0; bank < 8; bank++) begin
      if (work_windows[bank].size() < 32)
        fail($sformatf("page table has only %0d working-set windows in bank %0d", work_windows[bank].size(),
                       bank));
    end
  endfunction

  // CREDIT AUDIT AND END OF RUN
  function automatic bit east_credits_spent();
    for (int lane = 0; lane < 4; lane++) begin
      if (u_link.received[lane] != u_link.granted[lane])
        return 0;
    end
    return 1;
  endfunction

  function automatic bit west_credits_spent();
    for (int lane = 0; lane < 4; lane++) begin
      if (u_fabric.received[lane] != u_fabric.granted[lane])
        return 0;
    end
    return 1;
  endfunction

  task automatic feed_audit(int round);
    for (int lane = 0; lane < 4; lane++) begin
      if (queued(lane) < 2)
        send(lane, work_windows[(round + 2 * lane) % 8][(round / 8) % 8], 0, 0, 0, cycle);
    end
  endtask

  // With the receiver holding its returns back, the gateway must spend every credit it was given.
  task automatic audit_credits();
    int waited;
    wait_drain(4000, "drain before the credit audit");
    u_link.withhold = 4'hf;
    waited = 0;
    while (!east_credits_spent() && waited < 800 && !stopping) begin
      feed_audit(waited);
      tick(1);
      waited++;
    end
    if (!east_credits_spent())
      fail($sformatf("credit audit: east credits left unspent (granted %0d/%0d/%0d/%0d, used %0d/%0d/%0d/%0d)",
                     u_link.granted[0], u_link.granted[1], u_link.granted[2], u_link.granted[3],
                     u_link.received[0], u_link.received[1], u_link.received[2], u_link.received[3]));

    u_fabric.withhold = 4'hf;
    u_link.withhold = '0;
    u_link.lane_mode = 2;
    u_link.hold_banks = '0;
    spend_west_credits("credit audit");
    u_fabric.withhold = '0;
    wait_drain(4000, "drain after the credit audit");
  endtask

  // With the fabric holding its returns back and the link sending responses, the gateway must spend every
  // west credit it was given.
  task automatic spend_west_credits(string what);
    int waited;
    waited = 0;
    while (!west_credits_spent() && waited < 1200 && !stopping) begin
      feed_audit(waited);
      tick(1);
      waited++;
    end
    if (!west_credits_spent())
      fail($sformatf("%s: west credits left unspent (granted %0d/%0d/%0d/%0d, used %0d/%0d/%0d/%0d)", what,
                     u_fabric.granted[0], u_fabric.granted[1], u_fabric.granted[2], u_fabric.granted[3],
                     u_fabric.received[0], u_fabric.received[1], u_fabric.received[2], u_fabric.received[3]));
  endtask

  task automatic finish_run();
    traffic_on = 0;
    audit_credits();
    tick(50);
    if (test != "ecc") begin
      reg_expect(REG_ECC_SINGLE, 32'h0000_ffff, 32'd0, "ECC_SINGLE_COUNT with no error injected");
      reg_expect(REG_ECC_DOUBLE, 32'h0000_ffff, 32'd0, "ECC_DOUBLE_COUNT with no error injected");
      reg_expect(REG_ECC_LOG, 32'h0000_ffff, 32'd0, "ECC_LOG with no error injected");
    end
    if (u_link.held_count != 0 || u_link.answer_count != 0)
      fail($sformatf("link still holds %0d payloads and owes %0d responses at the end", u_link.held_count,
                     u_link.answer_count));
    if (open_count != 0)
      fail($sformatf("%0d requests unaccounted for at the end", open_count));
    $display("run %s: %0d requests: %0d translated, %0d deferred, %0d replayed, %0d deferred again, %0d rejected, %0d rejected held; %0d fills; %0d responses; completions %0d retry %0d fault %0d unmapped",
             test, txn_count, seen_translated, seen_deferred, seen_replayed, seen_deferred_again, seen_rejected,
             seen_rejected_held, seen_fills, seen_responses, seen_completions[1], seen_completions[2],
             seen_completions[3]);
    $display("run %s: %0d replay bubbles right behind a request of their lane, %0d completion bubbles right behind a response of theirs",
             test, replays_behind_request, completions_behind_response);
    $display("FIGURE cycles %0d", cycle);
    if (error_total() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL run %s: %0d errors", test, error_total());
    end
    $finish;
  endtask

  // FIGURES
  function automatic void clear_measurement();
    for (int bank = 0; bank < 8; bank++) begin
      hit_min[bank] = 32'h7fff_ffff;
      hit_max[bank] = 0;
      answer_min[bank] = 32'h7fff_ffff;
      answer_max[bank] = 0;
    end
    for (int i = 0; i < CYCLE_MAX; i++) begin
      translated_at[i] = 0;
      west_at[i] = 0;
    end
    measured_first_east = -1;
    measured_last_east = -1;
    measured_first_west = -1;
    measured_last_west = -1;
  endfunction

  function automatic real rate_over(bit east, int from, int to);
    int total;
    total = 0;
    for (int i = from; i < to && i < CYCLE_MAX; i++)
      total += east ? translated_at[i] : west_at[i];
    return (to > from) ? real'(total) / real'(to - from) : 0.0;
  endfunction

  // RUNS
  task automatic run_workload();
    int  hit_low;
    int  hit_high;
    int  answer_low;
    int  answer_high;
    int  base;
    real translations;
    real responses;
    default_models();
    for (int lane = 0; lane < 4; lane++) begin
      u_fabric.initial_credits[lane] = 40;
      u_link.initial_credits[lane] = 40;
    end
    u_fabric.credit_delay_max = 2;
    u_link.credit_delay_max = 2;
    u_link.answer_delay_min = 16;
    u_link.answer_delay_max = 16;
    u_link.lane_mode = 0;
    u_link.retry_percent = 0;
    u_link.fault_percent = 0;
    start_run();
    warm_table();

    load_expected("tests/cases/workload_exp.hex");
    clear_measurement();
    measuring = 1;
    base = cycle + 2;
    play_requests("tests/cases/workload_req.hex", META_MEASURE | META_MUST_TRANSLATE, 1);
    ready_check_from = base + 20;
    ready_check_to = base + request_count - 20;
    answer_ready_from = base + EAST_LATENCY + 16 + 40;
    answer_ready_to = base + request_count + EAST_LATENCY - 40;
    wait_drain(request_count + 3000, "workload");
    measuring = 0;
    ready_check_to = -1;
    answer_ready_to = -1;

    hit_low = 32'h7fff_ffff;
    hit_high = 0;
    answer_low = 32'h7fff_ffff;
    answer_high = 0;
    for (int bank = 0; bank < 8; bank++) begin
      $display("bank %0d: hit latency %0d to %0d, response latency %0d to %0d", bank, hit_min[bank], hit_max[bank],
               answer_min[bank], answer_max[bank]);
      hit_low = (hit_min[bank] < hit_low) ? hit_min[bank] : hit_low;
      hit_high = (hit_max[bank] > hit_high) ? hit_max[bank] : hit_high;
      answer_low = (answer_min[bank] < answer_low) ? answer_min[bank] : answer_low;
      answer_high = (answer_max[bank] > answer_high) ? answer_max[bank] : answer_high;
    end
    translations = rate_over(1, measured_first_east + 100, measured_last_east - 100);
    responses = rate_over(0, measured_first_west + 100, measured_last_west - 100);
    $display("steady window: east %0d to %0d, west %0d to %0d", measured_first_east + 100,
             measured_last_east - 100, measured_first_west + 100, measured_last_west - 100);
    $display("FIGURE translations_per_cycle %0.3f", translations);
    $display("FIGURE responses_per_cycle %0.3f", responses);
    $display("FIGURE hit_latency_min %0d", hit_low);
    $display("FIGURE hit_latency_max %0d", hit_high);
    $display("FIGURE response_latency_min %0d", answer_low);
    $display("FIGURE response_latency_max %0d", answer_high);
    finish_run();
  endtask

  task automatic run_random_banks();
    real translations;
    default_models();
    for (int lane = 0; lane < 4; lane++) begin
      u_fabric.initial_credits[lane] = 40;
      u_link.initial_credits[lane] = 40;
    end
    u_link.answer_delay_min = 12;
    u_link.answer_delay_max = 24;
    u_link.lane_mode = 0;
    start_run();
    warm_table();

    load_expected("tests/cases/random_exp.hex");
    clear_measurement();
    measuring = 1;
    play_requests("tests/cases/random_req.hex", META_MEASURE | META_MUST_TRANSLATE, 1);
    wait_drain(4 * request_count + 3000, "random banks");
    measuring = 0;
    translations = rate_over(1, measured_first_east + 50, measured_last_east - 50);
    $display("FIGURE random_translations_per_cycle %0.3f", translations);
    finish_run();
  endtask

  // Four lanes on one bank: waits of 0 to 3 cycles, replays and completions all meet at bank 2.
  task automatic run_one_bank();
    default_models();
    u_walker.delay_min = 4;
    u_walker.delay_max = 16;
    start_run();
    pool.delete();
    pool_work(2, 0, 16);
    pool.push_back(readonly_window[2]);
    traffic_depth = 3;
    run_traffic(700, 100, 5, 3);
    wait_drain(3000, "one bank");
    parked_completion_wait();
    finish_run();
  endtask

  // Cold table with a link that grants two credits a lane.
  task automatic run_cold();
    int base;
    default_models();
    for (int lane = 0; lane < 4; lane++)
      u_link.initial_credits[lane] = 2;
    u_link.credit_delay_min = 8;
    u_link.credit_delay_max = 30;
    u_walker.delay_min = 10;
    u_walker.delay_max = 60;
    start_run();

    // eight misses, permission faults on replay and unmapped agents on each lane right after reset
    base = cycle;
    for (int i = 0; i < 8; i++) begin
      send(0, work_windows[i][40], 0, 0, META_MUST_DEFER, base);
      send(1, work_windows[i][41], 0, 0, META_MUST_DEFER, base);
      send(2, readonly_window[i], 1, 0, META_MUST_DEFER, base);
      send(3, work_windows[i][42], 0, 1, 0, base);
    end
    wait_drain(4000, "cold start");

    pool.delete();
    for (int bank = 0; bank < 8; bank++) begin
      pool_work(bank, 0, 24);
      pool.push_back(readonly_window[bank]);
      pool.push_back(negative_window[bank]);
    end
    run_traffic(900, 60, 10, 5);
    wait_drain(4000, "cold traffic");
    finish_run();
  endtask

  // TAG CYCLE
  // With every response held, a bank translates exactly 128 hits and retries the rest. Then each tag
  // in turn is answered, taken by a request parked on an unmapped window, freed by its held rejection,
  // and must be the one free tag that the next hit takes.
  task automatic tag_cycle();
    logic [26:0] hit_window [8];
    int          prior [8];
    int          base;
    int          lane;
    int          completions;
    int          rejections;
    int          waited;
    int          group;
    u_link.answer_delay_min = 8;
    u_link.answer_delay_max = 12;
    u_walker.ready_percent = 100;
    u_walker.delay_min = 4;
    u_walker.delay_max = 8;
    base = cycle + 1;
    for (int b = 0; b < 8; b++) begin
      hit_window[b] = work_windows[b][30];
      send(b % 4, hit_window[b], 0, 0, META_REISSUE, base + b / 4);
    end
    wait_drain(2000, "tag cycle warm-up");

    u_link.hold_banks = 8'hff;
    for (int b = 0; b < 8; b++)
      prior[b] = retry_seen[b];
    base = cycle + 1;
    for (int k = 0; k < 264; k++) begin
      for (lane = 0; lane < 4; lane++)
        send(lane, hit_window[lane + 4 * (k % 2)], 0, 0, (k < 256) ? META_MUST_TRANSLATE : 0, base + k);
    end
    tick(400);
    for (int b = 0; b < 8; b++) begin
      if (retry_seen[b] - prior[b] != 4)
        fail($sformatf("bank %0d: %0d of 132 hits rejected for retry with every response held, expected 4",
                       b, retry_seen[b] - prior[b]));
    end

    // In the second pass the fabric first holds its credits back and unmapped agents use up the
    // gateway's west credits, so each completion leaves after its rejected header.
    for (int step = 0; step < 32; step++) begin
      group = step % 16;
      for (int b = 0; b < 8; b++) begin
        for (int k = 0; k < 8; k++)
          u_link.release_tag({3'(b), 7'(8 * group + k)});
      end
      tick(60);
      if (step >= 16) begin
        u_fabric.withhold = 4'hf;
        base = cycle + 1;
        for (int k = 0; k < 48; k++)
          send(k % 4, hit_window[k % 8], 0, 1, 0, base + k / 4);
        tick(60);
      end
      completions = seen_completions[3] + 64;
      rejections = seen_rejected_held + 64;
      base = cycle + 1;
      for (int b = 0; b < 8; b++) begin
        for (int k = 0; k < 8; k++)
          send(b % 4, negative_window[b], 0, 0, META_MUST_DEFER, base + 8 * (b / 4) + k);
      end
      waited = 0;
      while (seen_rejected_held < rejections && waited < 1000 && !stopping) begin
        tick(1);
        waited++;
      end
      tick(20);
      u_fabric.withhold = '0;
      while ((seen_completions[3] < completions || seen_rejected_held < rejections) && waited < 1000 && !stopping) begin
        tick(1);
        waited++;
      end
      if (seen_completions[3] < completions || seen_rejected_held < rejections)
        fail($sformatf("tag cycle group %0d: %0d held rejections and %0d completions missing after %0d cycles", group,
                       rejections - seen_rejected_held, completions - seen_completions[3], waited));
      tick(20);
      base = cycle + 1;
      for (int b = 0; b < 8; b++) begin
        for (int k = 0; k < 8; k++)
          send(b % 4, hit_window[b], 0, 0, META_MUST_TRANSLATE, base + 8 * (b / 4) + k);
      end
      tick(40);
    end
    u_link.hold_banks = '0;
    wait_drain(4000, "tag cycle");
  endtask

  // ECC SWEEP
  // One injected fill a bank, at way bank % 4 behind fills of the lower ways, with single and double
  // errors on the overall parity bit, check bits, the valid bit and data bits. The log must name the
  // bank, set and way, and the counters the class.
  task automatic ecc_sweep();
    logic [26:0] window;
    logic [31:0] data;
    logic [5:0]  bit_a [8];
    logic [5:0]  bit_b [8];
    logic [1:0]  mode [8];
    int          way;
    int          set;
    bit_a = '{6'd6, 6'd0, 6'd5, 6'd63, 6'd6, 6'd1, 6'd62, 6'd30};
    bit_b = '{6'd0, 6'd0, 6'd0, 6'd0, 6'd40, 6'd3, 6'd7, 6'd0};
    mode = '{2'd1, 2'd1, 2'd1, 2'd1, 2'd2, 2'd2, 2'd2, 2'd1};
    u_walker.ready_percent = 100;
    u_walker.delay_min = 4;
    u_walker.delay_max = 8;
    for (int b = 0; b < 8; b++) begin
      way = b % 4;
      window = fresh_window(b, fresh_node(), 21'(21'h1e000 + b), 4'b0111);
      set = set_of(window);
      for (int filler = 0; filler < way; filler++) begin
        u_walker.map(window_from(b, set, 16'(16'hd000 + filler)), 1'b1, 10'h155, 21'(filler), 4'b0111);
        u_walker.offer(window_from(b, set, 16'(16'hd000 + filler)));
      end
      fills_settle();
      reg_write(REG_ECC_INJECT, {10'd0, bit_b[b], 2'd0, bit_a[b], 6'd0, mode[b]}, OKAY);
      reg_write(REG_ECC_LOG, 32'h1, OKAY);
      reg_write(REG_ECC_SINGLE, 32'h1, OKAY);
      reg_write(REG_ECC_DOUBLE, 32'h1, OKAY);
      send(b % 4, window, 0, 0, META_MUST_DEFER, cycle);
      wait_drain(2000, "injected fill");
      tick(20);
      if (mode[b] == 2'd1) begin
        reg_expect(REG_ECC_SINGLE, 32'h0000_ffff, 32'd1, $sformatf("ECC_SINGLE_COUNT after bit %0d flipped in bank %0d",
                                                                  bit_a[b], b));
        reg_expect(REG_ECC_DOUBLE, 32'h0000_ffff, 32'd0, $sformatf("ECC_DOUBLE_COUNT after bit %0d flipped in bank %0d",
                                                                  bit_a[b], b));
        reg_expect(REG_ECC_LOG, 32'h0000_ffff, {16'd0, 2'(way), 8'(set), 3'(b), 3'b001},
                   $sformatf("ECC_LOG of a single error at bit %0d in bank %0d way %0d", bit_a[b], b, way));
      end else begin
        reg_read(REG_ECC_DOUBLE, data, OKAY);
        if (data[15:0] < 16'd1 || data[15:0] > 16'd3)
          fail($sformatf("ECC_DOUBLE_COUNT reads %0d after bits %0d and %0d flipped in bank %0d, expected 1 to 3",
                         data[15:0], bit_a[b], bit_b[b], b));
        reg_expect(REG_ECC_SINGLE, 32'h0000_ffff, 32'd0, $sformatf("ECC_SINGLE_COUNT after bits %0d and %0d flipped in bank %0d",
                                                                  bit_a[b], bit_b[b], b));
        reg_expect(REG_ECC_LOG, 32'h0000_fffb, {16'd0, 2'(way), 8'(set), 3'(b), 3'b011},
                   $sformatf("ECC_LOG of a double error at bits %0d and %0d in bank %0d way %0d", bit_a[b], bit_b[b],
                             b, way));
      end
      send(b % 4, window, 0, 0, META_MUST_TRANSLATE, cycle);
      wait_drain(1000, "hit on the corrected or refilled way");
    end
  endtask

  // SINGLE-ERROR CORRECTION OF EVERY CODEWORD BIT
  // For each bit, an empty set of bank bit % 8 takes four fills with that bit flipped, into ways 0 to 3
  // in turn. Each fill's row read finds the error of the way before it and writes it back corrected, and
  // a negative fill of the set does the same for way 3. All four windows must then translate to their
  // own node and frame with no further event, so a bit the decoder leaves wrong shows up either in the
  // translation or as an event on the row written back.
  task automatic injected_fill(logic [26:0] window, logic [5:0] bit_index);
    logic [31:0] data;
    int          tries;
    reg_write(REG_ECC_INJECT, {18'd0, bit_index, 6'd0, 2'd1}, OKAY);
    u_walker.offer(window);
    tries = 0;
    data = 32'h1;
    while (data[1:0] != 2'd0 && tries < 20) begin
      tick(4);
      reg_read(REG_ECC_INJECT, data, OKAY);
      tries++;
    end
    if (data[1:0] != 2'd0)
      fail($sformatf("ECC_INJECT still reads mode %0d after a fill of bit %0d", data[1:0], bit_index));
  endtask

  task automatic ecc_bit_sweep();
    logic [26:0] window [4];
    logic [26:0] negative;
    logic [9:0]  node;
    int          bank;
    int          set;
    int          base;
    u_walker.ready_percent = 100;
    u_walker.delay_min = 4;
    u_walker.delay_max = 8;
    node = fresh_node();
    reg_write(REG_ECC_DOUBLE, 32'h1, OKAY);
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      bank = bit_index % 8;
      window[0] = fresh_window(bank, node, 21'(21'h1c0000 + 4 * bit_index), 4'b0111);
      set = set_of(window[0]);
      for (int way = 1; way < 4; way++) begin
        window[way] = window_from(bank, set, 16'(16'ha000 + way));
        add_page(window[way], 1'b1, node, 21'(21'h1c0000 + 4 * bit_index + way), 4'b0111);
      end
      negative = window_from(bank, set, 16'ha00f);
      add_page(negative, 1'b0, '0, '0, '0);
      reg_write(REG_ECC_LOG, 32'h1, OKAY);
      reg_write(REG_ECC_SINGLE, 32'h1, OKAY);

      for (int way = 0; way < 4; way++)
        injected_fill(window[way], 6'(bit_index));
      u_walker.offer(negative);
      fills_settle();

      base = cycle + 1;
      for (int way = 0; way < 4; way++)
        send(way, window[way], 0, 0, META_MUST_TRANSLATE, base + way);
      wait_drain(1000, $sformatf("hits after bit %0d was corrected in every way", bit_index));
      tick(20);
      reg_expect(REG_ECC_SINGLE, 32'h0000_ffff, 32'd4,
                 $sformatf("ECC_SINGLE_COUNT after bit %0d was flipped in ways 0 to 3 of bank %0d", bit_index, bank));
      reg_expect(REG_ECC_LOG, 32'h0000_ffff, {16'd0, 2'd0, 8'(set), 3'(bank), 3'b101},
                 $sformatf("ECC_LOG after bit %0d was flipped in ways 0 to 3 of bank %0d", bit_index, bank));
    end
    reg_expect(REG_ECC_DOUBLE, 32'h0000_ffff, 32'd0, "ECC_DOUBLE_COUNT after single errors only");
  endtask

  // MISS REQUESTS ONE BANK AT A TIME
  // Two misses in a row from a bank with no other bank asking, for each bank in turn.
  task automatic lone_misses();
    for (int b = 0; b < 8; b++) begin
      send(b % 4, work_windows[b][50], 0, 0, META_MUST_DEFER, cycle);
      send(b % 4, work_windows[b][51], 0, 0, META_MUST_DEFER, cycle + 8);
      wait_drain(1000, "two misses of one bank");
    end
  endtask

  // MISS REQUEST ROTATION
  // A lone miss leaves its bank as the last one served. Misses in four other banks then reach the fill
  // unit in one cycle and must leave on fill_req in round-robin order from the next bank. Two of the four
  // banks follow the last one and two lie across the ring, and the lanes run in reverse bank order, so
  // that lane priority cannot pass for the rotation.
  task automatic miss_rotation();
    logic [26:0] window [4];
    logic [9:0]  node;
    int          bank [4];
    int          first;
    int          base;
    string       seen;
    u_walker.ready_percent = 100;
    u_walker.delay_min = 4;
    u_walker.delay_max = 8;
    u_walker.duplicate_percent = 0;
    node = fresh_node();
    for (int last = 0; last < 8; last++) begin
      send(last % 4, fresh_window(last, node, 21'(21'h0e000 + 16 * last), 4'b0111), 0, 0, META_MUST_DEFER,
           cycle);
      wait_drain(1000, "lone miss ahead of a rotation");
      tick(10);

      bank = '{(last + 1) % 8, (last + 2) % 8, (last + 5) % 8, (last + 6) % 8};
      for (int k = 0; k < 4; k++)
        window[k] = fresh_window(bank[k], node, 21'(21'h0e000 + 16 * last + 1 + k), 4'b0111);
      miss_order.delete();
      first = txn_count;
      base = cycle + 1;
      for (int k = 0; k < 4; k++)
        send(3 - k, window[k], 0, 0, META_MUST_DEFER, base);
      wait_drain(1000, "four misses in one cycle");

      if (txn_count != first + 4 || t_accept[first] != t_accept[first + 1] || t_accept[first] != t_accept[first + 2]
          || t_accept[first] != t_accept[first + 3]) begin
        fail($sformatf("miss rotation after bank %0d: the four misses were not accepted in one cycle", last));
      end else begin
        seen = "";
        foreach (miss_order[i])
          seen = {seen, $sformatf(" %0d", bank_of(miss_order[i]))};
        if (miss_order.size() != 4 || miss_order[0] != window[0] || miss_order[1] != window[1]
            || miss_order[2] != window[2] || miss_order[3] != window[3])
          fail($sformatf("miss requests after a lone one of bank %0d left for banks%s, expected %0d %0d %0d %0d",
                         last, seen, bank[0], bank[1], bank[2], bank[3]));
      end
    end
  endtask

  // PARKED REQUESTS BEHIND PARKED REQUESTS
  // Twelve parked entries of four windows, pairs of one window one to three cycles apart and later ones
  // behind the parked entries. The windows are then filled one at a time under a stream of lookups.
  task automatic deep_queue();
    logic [26:0] window [4];
    int          base;
    int          lane;
    int          other;
    u_walker.ready_percent = 100;
    u_walker.delay_min = 4;
    u_walker.delay_max = 8;
    u_walker.duplicate_percent = 0;
    for (int b = 0; b < 8; b++) begin
      lane = b % 4;
      other = (b + 1) % 4;
      for (int i = 0; i < 4; i++) begin
        window[i] = work_windows[b][52 + i];
        u_walker.hold_window(window[i]);
      end
      base = cycle + 1;
      send(lane, window[0], 0, 0, META_MUST_DEFER, base);
      send(lane, window[0], 0, 0, META_MUST_DEFER, base + 1);
      send(lane, window[1], 0, 0, META_MUST_DEFER, base + 2);
      send(lane, window[1], 0, 0, META_MUST_DEFER, base + 4);
      send(lane, window[2], 0, 0, META_MUST_DEFER, base + 5);
      send(lane, window[2], 0, 0, META_MUST_DEFER, base + 8);
      send(lane, window[3], 0, 0, META_MUST_DEFER, base + 9);
      send(lane, window[3], 0, 0, META_MUST_DEFER, base + 30);
      for (int i = 0; i < 4; i++)
        send(lane, window[i], 0, 0, META_MUST_DEFER, base + 40 + i);
      tick(80);
      for (int i = 0; i < 4; i++) begin
        u_walker.release_window(window[i]);
        for (int k = 0; k < 24; k++)
          send(other, window[i], 0, 0, 0, cycle + k);
        tick(60);
      end
      wait_drain(2000, "parked requests behind parked requests");
    end
  endtask

  // ONE PARKED REQUEST BEHIND ANOTHER
  // Held windows park one request each and, 20 cycles later, a second one behind it alone. Zero, two or
  // four parked requests of other windows go first, so the older request of a pair moves across the
  // pending entries from round to round. The twelve requests of a round fill the pending queue. The
  // younger one must not be replayed while the older one waits, neither before the fill nor after it.
  task automatic lone_behind();
    logic [26:0] window [12];
    logic [9:0]  node;
    int          base;
    int          lane;
    int          pairs;
    u_walker.ready_percent = 100;
    u_walker.delay_min = 4;
    u_walker.delay_max = 8;
    u_walker.duplicate_percent = 0;
    node = fresh_node();
    for (int b = 0; b < 8; b++) begin
      lane = (b + 2) % 4;
      for (int fillers = 0; fillers <= 4; fillers += 2) begin
        pairs = (12 - fillers) / 2;
        for (int i = 0; i < fillers + pairs; i++) begin
          window[i] = fresh_window(b, node, 21'(32 * fillers + i), 4'b0111);
          u_walker.hold_window(window[i]);
        end
        base = cycle + 1;
        for (int i = 0; i < fillers + pairs; i++)
          send(lane, window[i], 0, 0, META_MUST_DEFER, base + i);
        for (int i = fillers; i < fillers + pairs; i++)
          send(lane, window[i], 0, 0, META_MUST_DEFER, base + 20 + i);
        tick(100);
        for (int i = fillers + pairs - 1; i >= 0; i--) begin
          u_walker.release_window(window[i]);
          tick(20);
        end
        wait_drain(2000, "one parked request behind another");
      end
    end
  endtask

  // A PARKED REQUEST REPLAYED BY ANOTHER WINDOW'S FILL
  // A held window waits behind 1 to 8 requests of other held windows, one more per bank. The newest of
  // those is then filled, so that a younger request of the held window may take the pending entry it
  // leaves. A fill of a second window of the set replays both: the older one misses again and the
  // younger one must park behind it once more, with no further replay until the held window is filled.
  task automatic behind_freed_entry();
    logic [26:0] window [9];
    logic [26:0] neighbour;
    logic [9:0]  node;
    int          ahead;
    int          base;
    int          lane;
    u_walker.ready_percent = 100;
    u_walker.delay_min = 4;
    u_walker.delay_max = 8;
    u_walker.duplicate_percent = 0;
    node = fresh_node();
    for (int b = 0; b < 8; b++) begin
      lane = (b + 1) % 4;
      ahead = b + 1;
      for (int i = 0; i <= ahead; i++) begin
        window[i] = fresh_window(b, node, 21'(21'h0d000 + 16 * b + i), 4'b0111);
        u_walker.hold_window(window[i]);
      end
      neighbour = window_from(b, set_of(window[ahead]), 16'h9abc);
      add_page(neighbour, 1'b1, node, 21'(21'h0d0f0 + b), 4'b0111);

      base = cycle + 1;
      for (int i = 0; i <= ahead; i++)
        send(lane, window[i], 0, 0, META_MUST_DEFER, base + i);
      tick(60);
      u_walker.release_window(window[ahead - 1]);
      tick(60);
      send(lane, window[ahead], 0, 0, META_MUST_DEFER, cycle);
      tick(40);
      u_walker.offer(neighbour);
      tick(160);

      u_walker.release_window(window[ahead]);
      tick(60);
      for (int i = 0; i < ahead - 1; i++)
        u_walker.release_window(window[i]);
      wait_drain(2000, "a parked request behind one in a later pending entry");
    end
  endtask

  // PSEUDO-LRU SWEEP
  // Every set of every bank from reset: four fills nobody asked for take ways 0 to 3, two hits use
  // ways c % 4 and c / 4 % 4 with c = (set + 3) % 16, and a fifth fill must evict the way the tree then
  // points at. The victim's window then misses after hits on the other four, and its refill must evict
  // the next victim. In some sets a miss on an unmapped window runs right ahead of the first hit and
  // must not move the tree.
  function automatic logic [26:0] sweep_window(int bank, int set, int slot);
    logic [26:0] window;
    window = window_from(bank, set, 16'(16'hb000 + 16'h0100 * slot));
    return window;
  endfunction

  task automatic fills_settle();
    while (u_walker.outstanding() > 0 && !stopping)
      tick(1);
    tick(40);
  endtask

  task automatic plru_sweep();
    int          victim_of [16];
    int          evicted_of [16];
    int          class_of;
    int          first_use;
    int          second_use;
    int          base;
    int          position;
    int          bank;
    logic [26:0] window;
    victim_of = '{2, 2, 3, 2, 2, 2, 3, 2, 1, 0, 0, 0, 1, 0, 0, 0};
    evicted_of = '{0, 0, 0, 0, 0, 0, 0, 0, 2, 2, 2, 2, 2, 2, 2, 2};
    u_walker.ready_percent = 100;
    u_walker.delay_min = 4;
    u_walker.delay_max = 8;
    u_walker.duplicate_percent = 0;
    for (int b = 0; b < 8; b++) begin
      for (int set = 0; set < 256; set++) begin
        for (int slot = 0; slot < 6; slot++) begin
          if (u_walker.lookup(sweep_window(b, set, slot)) != '0)
            fail($sformatf("sweep window %07x is already in the page table", sweep_window(b, set, slot)));
        end
        for (int slot = 0; slot < 5; slot++)
          u_walker.map(sweep_window(b, set, slot), 1'b1, 10'(10'h200 + slot), 21'({b[2:0], set[7:0], 4'(slot)}),
                       4'b0111);
        u_walker.map(sweep_window(b, set, 5), 1'b0, '0, '0, '0);
      end
    end

    // ways 0 to 3 by the lowest invalid way
    for (int slot = 0; slot < 4; slot++) begin
      for (int set = 0; set < 256; set++) begin
        for (int b = 0; b < 8; b++)
          u_walker.offer(sweep_window(b, set, slot));
      end
    end
    fills_settle();

    // two uses a set; lane l serves banks l and l + 4, so a set's lookups reach its bank back to back
    base = cycle + 1;
    for (int lane = 0; lane < 4; lane++) begin
      position = 0;
      for (int set = 0; set < 256; set++) begin
        for (int half = 0; half < 2; half++) begin
          bank = lane + 4 * half;
          class_of = (set + 3) % 16;
          first_use = class_of % 4;
          second_use = (class_of / 4) % 4;
          if (class_of == 10 || class_of == 14) begin
            send(lane, sweep_window(bank, set, 5), 0, 0, META_MUST_DEFER, base + position);
            position++;
          end
          send(lane, sweep_window(bank, set, first_use), 0, 0, META_MUST_TRANSLATE, base + position);
          send(lane, sweep_window(bank, set, second_use), 0, 0, META_MUST_TRANSLATE, base + position + 1);
          position += 2;
        end
      end
    end
    wait_drain(20000, "pseudo-LRU uses");
    fills_settle();

    // the fifth window evicts the victim
    for (int set = 0; set < 256; set++) begin
      for (int b = 0; b < 8; b++)
        u_walker.offer(sweep_window(b, set, 4));
    end
    fills_settle();

    // the victim's window misses and every other window of the set hits; the misses are spaced so that
    // the refills keep up and the pending queues never fill
    base = cycle + 1;
    for (int lane = 0; lane < 4; lane++) begin
      position = 0;
      for (int set = 0; set < 256; set++) begin
        for (int half = 0; half < 2; half++) begin
          bank = lane + 4 * half;
          class_of = (set + 3) % 16;
          for (int slot = 0; slot < 5; slot++) begin
            if (slot != victim_of[class_of]) begin
              send(lane, sweep_window(bank, set, slot), 0, 0, META_MUST_TRANSLATE, base + position);
              position++;
            end
          end
          send(lane, sweep_window(bank, set, victim_of[class_of]), 0, 0, META_MUST_DEFER, base + position);
          position += 8;
        end
      end
    end
    wait_drain(60000, "pseudo-LRU victims");
    fills_settle();

    // the refill of the victim's window evicted the next victim
    base = cycle + 1;
    for (int lane = 0; lane < 4; lane++) begin
      position = 0;
      for (int set = 0; set < 256; set++) begin
        for (int half = 0; half < 2; half++) begin
          bank = lane + 4 * half;
          class_of = (set + 3) % 16;
          for (int slot = 0; slot < 5; slot++) begin
            if (slot != evicted_of[class_of]) begin
              send(lane, sweep_window(bank, set, slot), 0, 0, META_MUST_TRANSLATE, base + position);
              position++;
            end
          end
          send(lane, sweep_window(bank, set, evicted_of[class_of]), 0, 0, META_MUST_DEFER, base + position);
          position += 8;
        end
      end
    end
    wait_drain(60000, "pseudo-LRU second victims");
  endtask

  task automatic run_thrash();
    logic [26:0] window;
    int          base;
    default_models();
    u_walker.delay_min = 4;
    u_walker.delay_max = 40;
    u_walker.duplicate_percent = 10;
    start_run();
    plru_sweep();
    u_walker.ready_percent = 80;
    u_walker.delay_min = 4;
    u_walker.delay_max = 40;
    u_walker.duplicate_percent = 10;

    // five windows on one set of four ways
    pool.delete();
    foreach (thrash_windows[i])
      pool.push_back(thrash_windows[i]);
    run_traffic(500, 70, 0, 0);
    wait_drain(6000, "thrash");

    // a stream on two lanes to a window while its fill arrives
    u_walker.duplicate_percent = 0;
    u_walker.delay_min = 20;
    u_walker.delay_max = 20;
    window = work_windows[0][0];
    base = cycle + 1;
    for (int i = 0; i < 48; i++) begin
      send(0, window, 0, 0, 0, base + i);
      send(1, window, 0, 0, 0, base + i);
    end
    wait_drain(2000, "stream to a page being filled");

    // back-to-back hits to the resident window, then four lanes in one cycle
    while (u_walker.outstanding() > 0)
      tick(1);
    tick(40);
    base = cycle + 1;
    send(0, window, 0, 0, META_MUST_TRANSLATE, base);
    send(0, window, 0, 0, META_MUST_TRANSLATE, base + 1);
    send(0, window, 0, 0, META_MUST_TRANSLATE, base + 2);
    send(1, window, 0, 0, META_MUST_TRANSLATE, base + 1);
    for (int lane = 0; lane < 4; lane++)
      send(lane, window, 0, 0, META_MUST_TRANSLATE, base + 8);
    wait_drain(1000, "back-to-back hits");
    finish_run();
  endtask

  task automatic run_faults();
    int base;
    int prior;
    default_models();
    for (int lane = 0; lane < 4; lane++)
      u_fabric.initial_credits[lane] = 8;
    start_run();

    // warm windows of banks 1 and 6 and every read-only window
    base = cycle;
    for (int i = 0; i < 16; i++) begin
      send(i % 4, work_windows[6][i], 0, 0, META_REISSUE, base + i);
      if (i < 8) begin
        send(i % 4, work_windows[1][i], 0, 0, META_REISSUE, base + i);
        send(i % 4, readonly_window[i], 0, 0, META_REISSUE, base + i);
      end
    end
    wait_drain(3000, "fault warm-up");

    // permission faults on hits, on replays, and unmapped agents
    base = cycle;
    for (int bank = 0; bank < 8; bank++) begin
      send(bank % 4, readonly_window[bank], 1, 0, 0, base + bank);
      send((bank + 1) % 4, fresh_window(bank, 10'h3f0, 21'(bank), 4'b0001), 1, 0, META_MUST_DEFER,
                 base + bank);
      send((bank + 2) % 4, work_windows[bank][0], 0, 1, 0, base + bank);
    end
    wait_drain(3000, "permission faults and unmapped agents");

    // negative fill of three parked requests, then enough traffic on the bank to reuse their tags
    base = cycle;
    for (int lane = 0; lane < 3; lane++)
      send(lane, negative_window[4], 0, 0, META_MUST_DEFER, base);
    for (int i = 0; i < 150; i++)
      send(i % 4, work_windows[4][i % 12], 0, 0, 0, base + 20 + i / 4);
    send(3, negative_window[4], 1, 0, 0, base + 30);
    wait_drain(3000, "negative fills");

    // pending queue full while the fabric withholds response credits
    u_walker.hold_all = 1;
    u_fabric.withhold = 4'hf;
    prior = retry_seen[2];
    base = cycle;
    for (int i = 0; i < 28; i++)
      send(i % 4, work_windows[2][20 + i], 0, 0, 0, base + i);
    for (int i = 0; i < 48; i++)
      send(i % 4, work_windows[6][i % 16], 0, 0, 0, base + i);
    tick(400);
    if (retry_seen[2] == prior)
      fail("28 misses parked on bank 2 with no fill, yet none was rejected for retry");
    u_fabric.withhold = '0;
    u_walker.hold_all = 0;
    wait_drain(4000, "retries under withheld response credits");

    // no free tag while the link keeps every response of bank 6
    u_link.hold_banks = 8'h40;
    prior = retry_seen[6];
    base = cycle;
    for (int i = 0; i < 170; i++)
      send(i % 4, work_windows[6][i % 16], 0, 0, 0, base + i / 4);
    tick(300);
    if (retry_seen[6] == prior)
      fail("170 requests to bank 6 with every response held, yet none was rejected for retry");
    u_link.hold_banks = '0;
    wait_drain(4000, "retries with no free tag");

    // faults answered locally while responses stream to the same bank
    u_link.answer_delay_min = 8;
    u_link.answer_delay_max = 16;
    traffic_lanes = 4'h7;
    traffic_percent = 100;
    traffic_depth = 2;
    traffic_fault_percent = 0;
    traffic_unmapped_percent = 0;
    pool.delete();
    pool_work(1, 0, 8);
    traffic_on = 1;
    for (int i = 0; i < 300; i++) begin
      if (queued(3) < 2)
        send(3, (i % 3 == 0) ? work_windows[1][i % 8] : readonly_window[1], i % 3 != 0, i % 3 == 0, 0,
                   cycle);
      tick(1);
    end
    traffic_on = 0;
    wait_drain(3000, "faults while responses stream");
    tag_cycle();
    finish_run();
  endtask

  task automatic run_races();
    logic [9:0]  node;
    logic [9:0]  new_node;
    logic [26:0] node_windows [$];
    logic [26:0] window;
    int          base;
    int          done_cycle;
    int          waited;
    default_models();
    start_run();
    lone_misses();
    miss_rotation();
    deep_queue();
    lone_behind();
    behind_freed_entry();
    u_walker.ready_percent = 80;
    u_walker.delay_min = 4;
    u_walker.delay_max = 30;
    u_walker.duplicate_percent = 30;

    // several lanes miss on one window in one cycle, with duplicate fills
    base = cycle;
    for (int i = 0; i < 6; i++) begin
      for (int lane = 0; lane < 4; lane++)
        send(lane, work_windows[i][10], 0, 0, (lane == 0) ? META_MUST_DEFER : 0, base + 4 * i);
    end
    wait_drain(2000, "fill races");
    u_walker.duplicate_percent = 0;
    tick(60);

    // a long miss in a set while hits to the other windows of that set go on
    base = cycle;
    for (int i = 0; i < 3; i++)
      send(i, thrash_windows[i], 0, 0, META_MUST_DEFER, base);
    wait_drain(2000, "set warm-up");
    tick(40);
    u_walker.hold_window(thrash_windows[3]);
    send(0, thrash_windows[3], 0, 0, META_MUST_DEFER, cycle);
    tick(30);
    base = cycle;
    for (int i = 0; i < 60; i++)
      send(1 + i % 3, thrash_windows[i % 3], 0, 0, META_MUST_TRANSLATE, base + i / 3);
    tick(100);
    u_walker.release_window(thrash_windows[3]);
    wait_drain(2000, "miss among hits of its set");

    // invalidate by node during traffic, raced against a fill just accepted, and remap writes
    node = fresh_node();
    for (int bank = 0; bank < 8; bank++)
      node_windows.push_back(fresh_window(bank, node, 21'(100 + bank), 4'b0111));
    window = fresh_window(0, node, 21'h1234, 4'b0111);
    pool.delete();
    for (int bank = 0; bank < 8; bank++)
      pool_work(bank, 0, 8);
    foreach (node_windows[i])
      pool.push_back(node_windows[i]);
    traffic_lanes = 4'hf;
    traffic_percent = 50;
    traffic_depth = 2;
    traffic_fault_percent = 0;
    traffic_unmapped_percent = 0;
    traffic_on = 1;
    tick(200);
    u_walker.delay_min = 2;
    u_walker.delay_max = 4;
    last_fill_window = '0;
    send(0, window, 0, 0, META_MUST_DEFER, cycle);
    waited = 0;
    while (last_fill_window != window && waited < 500) begin
      tick(1);
      waited++;
    end
    if (last_fill_window != window)
      fail($sformatf("the fill of window %07x was never taken", window));
    new_node = fresh_node();
    move_node(node, new_node);
    reg_write(REG_INVALIDATE, {22'd0, node}, OKAY);
    remap_write(1, {1'b1, 21'd0, 10'h3a1});
    remap_write(2, 32'd0);
    remap_write(3, {1'b1, 21'd0, 10'h3a3});
    u_walker.delay_min = 4;
    u_walker.delay_max = 30;
    wait_invalidate(done_cycle);
    fence_moved(done_cycle);
    for (int i = 0; i < 24; i++)
      send(i % 4, (i % 2 == 0) ? window : node_windows[i % 8], 0, 0, 0, cycle, 1 + i % 3);
    tick(300);
    traffic_on = 0;
    wait_drain(3000, "invalidate during traffic");
    for (int agent = 1; agent <= 3; agent++)
      remap_write(agent, remap_lines[agent]);
    finish_run();
  endtask

  task automatic run_ecc();
    logic [9:0]  node_single;
    logic [9:0]  node_double;
    logic [26:0] window_single;
    logic [26:0] window_double;
    logic [31:0] data;
    int          base;
    int          done_cycle;
    int          walk;
    default_models();
    u_axi.stall_percent = 40;
    start_run();
    node_single = fresh_node();
    node_double = fresh_node();
    window_single = fresh_window(3, node_single, 21'h0abcd, 4'b0111);
    window_double = fresh_window(5, node_double, 21'h1beef, 4'b0111);

    // single error: flip a node bit of the filled way, then six hits on alternating core phases
    reg_write(REG_ECC_INJECT, 32'h0000_2801, OKAY);
    reg_expect(REG_ECC_INJECT, 32'h003f_3f03, 32'h0000_2801, "ECC_INJECT after a write");
    send(0, window_single, 0, 0, META_MUST_DEFER, cycle);
    wait_drain(1000, "single-error fill");
    reg_expect(REG_ECC_INJECT, 32'h0000_0003, 32'h0, "ECC_INJECT mode after the fill took it");
    base = cycle + 1;
    for (int i = 0; i < 6; i++)
      send(i % 4, window_single, 0, 0, META_MUST_TRANSLATE, base + 3 * i);
    wait_drain(1000, "hits on a corrected way");
    tick(20);
    reg_expect(REG_ECC_SINGLE, 32'h0000_ffff, 32'd7, "ECC_SINGLE_COUNT after a replay and six hits");
    reg_expect(REG_ECC_DOUBLE, 32'h0000_ffff, 32'd0, "ECC_DOUBLE_COUNT with single errors only");
    reg_expect(REG_ECC_LOG, 32'h0000_ffff, {16'd0, 2'd0, 8'(set_of(window_single)), 3'd3, 3'b101},
               "ECC_LOG of a single error in bank 3 way 0 with overflow");
    reg_write(REG_ECC_LOG, 32'h1, OKAY);
    reg_write(REG_ECC_SINGLE, 32'h1, OKAY);
    reg_expect(REG_ECC_LOG, 32'h0000_ffff, 32'd0, "ECC_LOG after a clearing write");
    reg_expect(REG_ECC_SINGLE, 32'h0000_ffff, 32'd0, "ECC_SINGLE_COUNT after a clearing write");

    // double error: the way reads invalid, the replay misses and a clean fill follows
    reg_write(REG_ECC_INJECT, 32'h0029_2602, OKAY);
    send(1, window_double, 0, 0, META_MUST_DEFER, cycle);
    wait_drain(2000, "double-error fill");
    tick(20);
    reg_read(REG_ECC_DOUBLE, data, OKAY);
    if (data[15:0] < 16'd1 || data[15:0] > 16'd3)
      fail($sformatf("ECC_DOUBLE_COUNT reads %0d after one double error, expected 1 to 3", data[15:0]));
    reg_expect(REG_ECC_SINGLE, 32'h0000_ffff, 32'd0, "ECC_SINGLE_COUNT with a double error only");
    reg_expect(REG_ECC_LOG, 32'h0000_fffb, {16'd0, 2'd0, 8'(set_of(window_double)), 3'd5, 3'b011},
               "ECC_LOG of a double error in bank 5 way 0");
    send(2, window_double, 0, 0, META_MUST_TRANSLATE, cycle);
    wait_drain(1000, "hit after the clean fill");

    // invalidates back to back: the second write while busy is refused
    reg_write(REG_INVALIDATE, {22'd0, node_single}, OKAY);
    reg_write(REG_INVALIDATE, {22'd0, node_double}, SLVERR);
    wait_invalidate(done_cycle);
    base = cycle;
    reg_write(REG_INVALIDATE, {22'd0, node_double}, OKAY);
    wait_invalidate(done_cycle);
    walk = done_cycle - base;
    base = cycle;
    send(0, window_single, 0, 0, META_MUST_DEFER, base);
    send(1, window_double, 0, 0, META_MUST_DEFER, base);
    wait_drain(1000, "lookups after the invalidates");

    // A write strobe acting twice would walk again and drop the entries just filled.
    tick(walk + 100);
    send(2, window_single, 0, 0, META_MUST_TRANSLATE, cycle);
    send(3, window_double, 0, 0, META_MUST_TRANSLATE, cycle);
    wait_drain(1000, "hits one walk after the invalidates");

    ecc_sweep();
    ecc_bit_sweep();

    // unlisted addresses and a write with no strobe
    reg_read(12'h00c, data, SLVERR);
    if (data != '0)
      fail($sformatf("read of an unlisted address returned %08x", data));
    reg_write(12'h200, 32'h1, SLVERR);
    begin
      logic [1:0] response;
      bit         ok;
      u_axi.write(REG_REMAP + 12'd8, 32'h8000_0155, 4'h0, response, ok);
      reg_expect(REG_REMAP + 12'd8, 32'h8000_03ff, remap_lines[2] & 32'h8000_03ff, "REMAP after a write with no strobe");
    end
    finish_run();
  endtask

  task automatic run_credits();
    int base;
    default_models();
    u_link.initial_credits[0] = 1;
    u_fabric.initial_credits[2] = 1;
    u_link.withhold[0] = 1'b0;
    start_run();
    u_link.withhold[0] = 1'b1;
    u_fabric.withhold[2] = 1'b1;
    u_link.lane_mode = 3;
    u_link.fixed_lane = 0;

    // one east credit on lane 0 and no return: exactly one acceptance
    base = cycle;
    for (int i = 0; i < 10; i++)
      send(0, work_windows[i % 8][1], 0, 0, 0, base);
    tick(150);
    if (u_fabric.accepted[0] != 1)
      fail($sformatf("lane 0 with one east credit accepted %0d requests", u_fabric.accepted[0]));
    u_link.withhold[0] = 1'b0;
    u_link.grant(0, 15);
    wait_drain(2000, "lane 0 after its credits came back");

    // one west credit on lane 2 and no return: exactly one response taken on that lane
    u_link.fixed_lane = 2;
    base = cycle;
    for (int i = 0; i < 12; i++)
      send(i % 4, work_windows[i % 8][1], 0, 0, 0, base + i);
    tick(250);
    if (u_link.responses[2] != 1)
      fail($sformatf("east response lane 2 with one west credit took %0d responses", u_link.responses[2]));
    u_fabric.withhold[2] = 1'b0;
    u_fabric.grant(2, 15);
    u_link.lane_mode = 1;
    wait_drain(2000, "lane 2 after its credits came back");

    // random starvation of both credit kinds
    pool.delete();
    for (int bank = 0; bank < 8; bank++) begin
      pool_work(bank, 0, 12);
      pool.push_back(readonly_window[bank]);
    end
    traffic_lanes = 4'hf;
    traffic_percent = 70;
    traffic_depth = 2;
    traffic_fault_percent = 5;
    traffic_unmapped_percent = 3;
    traffic_on = 1;
    for (int i = 0; i < 24; i++) begin
      u_link.withhold = 4'(random_below(16));
      u_fabric.withhold = 4'(random_below(16));
      tick(50);
    end
    traffic_on = 0;
    u_link.withhold = '0;
    u_fabric.withhold = '0;
    wait_drain(3000, "credit starvation");
    completions_held_back();
    completions_in_turn();
    finish_run();
  endtask

  task automatic run_core_reset();
    logic [9:0]  node;
    logic [31:0] data;
    logic [26:0] window;
    default_models();
    start_run();
    pool.delete();
    for (int bank = 0; bank < 8; bank++) begin
      pool_work(bank, 0, 8);
      pool.push_back(readonly_window[bank]);
      pool.push_back(negative_window[bank]);
    end
    traffic_lanes = 4'hf;
    traffic_percent = 60;
    traffic_depth = 2;
    traffic_fault_percent = 10;
    traffic_unmapped_percent = 5;
    traffic_on = 1;
    tick(300);

    // an invalidate under way when the core reset comes
    node = fresh_node();
    void'(fresh_window(6, node, 21'h00777, 4'b0011));
    move_node(node, fresh_node());
    reg_write(REG_INVALIDATE, {22'd0, node}, OKAY);
    tick(100);
    traffic_on = 0;

    // The second reset runs with the synchronisers bypassed, as a tester would apply it.
    test_mode = 1'b1;
    reset_core(20);
    fence_moved(cycle);

    // a request and an AXI read offered in the first cycle after the reset
    window = work_windows[3][0];
    send(1, window, 0, 0, 0, cycle, 5);
    reg_read(REG_STATUS, data, OKAY);
    if (data[3:0] != 4'b1101)
      fail($sformatf("STATUS after a core reset cut an invalidate short reads %08x, expected init done, done, error",
                     data));
    reg_expect(REG_REMAP + 12'd20, 32'hffff_ffff, 32'h0, "REMAP after a core reset");
    reg_expect(REG_ECC_SINGLE, 32'h0000_ffff, 32'h0, "ECC_SINGLE_COUNT after a core reset");
    wait_drain(2000, "request offered at the end of the core reset");
    test_mode = 1'b0;
    program_remap();
    traffic_on = 1;
    tick(300);
    traffic_on = 0;
    wait_drain(3000, "traffic after the core reset");
    writes_across_reset();
    finish_run();
  endtask

  task automatic run_cfg_reset();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [1:0]  response;
    bit          ok;
    default_models();
    start_run();
    pool.delete();
    for (int bank = 0; bank < 8; bank++)
      pool_work(bank, 0, 8);
    traffic_lanes = 4'hf;
    traffic_percent = 60;
    traffic_depth = 2;
    traffic_fault_percent = 5;
    traffic_unmapped_percent = 5;
    traffic_on = 1;
    reg_write(REG_ECC_INJECT, 32'h0015_0a00, OKAY);
    tick(100);

    // a remap write cut by a cfg reset while core traffic goes on
    old_value = remap_lines[5];
    new_value = {1'b1, 21'd0, 10'h2c5};
    fork
      begin
        remap_staged[5] = {new_value[31], new_value[9:0]};
        remap_pending[5] = 1;
        u_axi.write(REG_REMAP + 12'd20, new_value, 4'hf, response, ok);
        if (ok)
          fail("the AXI write cut by a cfg reset completed");
      end
      begin
        tick(1);
        reset_cfg(12);
      end
    join

    // an access in the first cycle after the cfg reset
    reg_read(REG_REMAP + 12'd20, data, OKAY);
    if (data != old_value && data != new_value)
      fail($sformatf("REMAP[5] reads %08x after the cut write, expected %08x or %08x", data, old_value, new_value));
    remap_before[5] = (data == old_value) ? {new_value[31], new_value[9:0]} : {old_value[31], old_value[9:0]};
    remap_now[5] = {data[31], data[9:0]};
    remap_written[5] = u_axi.last_cycle;
    remap_pending[5] = 0;
    reg_expect(REG_REMAP + 12'd28, 32'hffff_ffff, remap_lines[7], "REMAP[7] across a cfg reset");
    reg_expect(REG_ECC_INJECT, 32'h003f_3f03, 32'h0015_0a00, "ECC_INJECT across a cfg reset");
    reg_expect(REG_STATUS, 32'h1, 32'h1, "STATUS init done across a cfg reset");
    reg_write(REG_ECC_INJECT, 32'h0, OKAY);
    remap_write(5, old_value);
    tick(200);
    traffic_on = 0;
    wait_drain(3000, "traffic across the cfg reset");
    status_across_cfg_reset();
    status_at_cfg_release();
    finish_run();
  endtask

  // Replay bubbles against delayed requests, local completions against delayed responses, one bank.
  task automatic run_collisions();
    int base;
    default_models();
    u_walker.delay_min = 4;
    u_walker.delay_max = 12;
    u_link.answer_delay_min = 8;
    u_link.answer_delay_max = 24;
    start_run();
    base = cycle;
    for (int i = 0; i < 12; i++)
      send(i % 4, work_windows[5][i], 0, 0, META_REISSUE, base + i);
    wait_drain(2000, "collision warm-up");
    pool.delete();
    pool_work(5, 0, 24);
    pool.push_back(readonly_window[5]);
    traffic_depth = 3;
    run_traffic(700, 100, 10, 5);
    wait_drain(3000, "collisions");
    finish_run();
  endtask

  // PARKED REJECTION AGAINST A STREAM OF LOCAL COMPLETIONS
  // A request parks on a window whose negative fill the walker holds back. Requests with no remap entry
  // then arrive on every lane in every cycle for windows of the same bank that are in the table, so the
  // bank always has first-lookup completions waiting. Once the negative fill is taken, the parked request's
  // completion must leave ahead of nearly all completions that became ready after it.
  task automatic parked_completion_wait();
    logic [26:0] window;
    int          base;
    int          waited;
    wait_bank = 3;
    base = cycle;
    for (int i = 0; i < 8; i++)
      send(i % 4, work_windows[wait_bank][i], 0, 0, META_REISSUE, base + i);
    wait_drain(2000, "completion wait warm-up");

    // the parked request
    window = negative_window[wait_bank];
    u_walker.hold_window(window);
    wait_id = txn_count;
    send(1, window, 0, 0, META_MUST_DEFER, cycle);
    waited = 0;
    while (!(txn_count > wait_id && t_state[wait_id] == S_HELD && u_walker.outstanding() > 0) && waited < 500
           && !stopping) begin
      tick(1);
      waited++;
    end
    if (!(txn_count > wait_id && t_state[wait_id] == S_HELD && u_walker.outstanding() > 0))
      fail($sformatf("window %07x: no request parked with its miss request taken after %0d cycles", window, waited));

    // unmapped stream on every lane
    pool.delete();
    pool_work(wait_bank, 0, 8);
    traffic_lanes = 4'hf;
    traffic_percent = 100;
    traffic_depth = 2;
    traffic_fault_percent = 0;
    traffic_unmapped_percent = 100;
    traffic_on = 1;
    tick(200);

    // negative fill
    u_walker.release_window(window);
    waited = 0;
    while (last_fill_window != window && waited < 500 && !stopping) begin
      tick(1);
      waited++;
    end
    if (last_fill_window != window)
      fail($sformatf("the negative fill of window %07x was never taken", window));
    wait_fill = last_fill_cycle;

    // The stream runs on until the completion leaves, so that it always has newer ones to compete with.
    while (wait_seen < 0 && cycle < wait_fill + 2000 && !stopping)
      tick(1);
    if (wait_seen < 0)
      fail($sformatf("%s: no local completion 2000 cycles after the negative fill taken in %0d, while %0d completions of bank %0d for requests accepted after the fill left",
                     describe(wait_id), wait_fill, wait_overtaken, wait_bank));
    else if (wait_overtaken > 40)
      fail($sformatf("%s: local completion left in %0d, %0d cycles after the negative fill, behind %0d completions of bank %0d for requests accepted after the fill (at most 40)",
                     describe(wait_id), wait_seen, wait_seen - wait_fill, wait_overtaken, wait_bank));
    else
      $display("run %s: completion %0d cycles after the negative fill, %0d newer completions of bank %0d ahead of it",
               test, wait_seen - wait_fill, wait_overtaken, wait_bank);
    traffic_on = 0;
    wait_id = -1;
    wait_drain(3000, "unmapped stream after the parked completion");
  endtask

  // LOCAL COMPLETIONS KEPT WHILE THE WEST CREDITS ARE WITHHELD
  // A completion token needs a west credit, so once the gateway has spent every credit each bank keeps
  // all that it posts. Negative fills end twelve parked requests in every bank, and twelve requests with
  // no remap entry follow once those have been posted, so every bank holds 24 posts when the credits come
  // back. Each bank must then send its completions in the order of its posts.
  localparam int HELD_PARKED = 12;         // the whole pending queue
  localparam int HELD_UNMAPPED = 12;
  localparam int POST_BOUND = 32;          // cycles from a completion being ready to its post

  function automatic int held_in_state(int first, int state);
    int count;
    count = 0;
    for (int id = first; id < txn_count; id++) begin
      if (t_state[id] == state)
        count++;
    end
    return count;
  endfunction

  function automatic void expect_posts(int first);
    for (int id = first; id < txn_count; id++)
      order_expected[bank_of(t_request[id][59:33])].push_back(id);
  endfunction

  task automatic withhold_west_credits(string what);
    int waited;
    u_fabric.withhold = 4'hf;
    u_link.lane_mode = 2;
    spend_west_credits(what);
    u_link.lane_mode = 1;
    waited = 0;
    while ((orders.size() > 0 || u_fabric.waiting() > 0 || held_in_state(0, S_EAST) > 0
            || held_in_state(0, S_HELD) > 0) && waited < 200 && !stopping) begin
      tick(1);
      waited++;
    end
  endtask

  task automatic completions_held_back();
    int first;
    int waited;
    int left;
    int unmapped [$];
    int first_parked;

    withhold_west_credits("held completions");

    // parked requests, one lane per bank so that acceptance order is lookup order
    first = txn_count;
    first_parked = first;
    for (int bank = 0; bank < 8; bank++)
      u_walker.hold_window(negative_window[bank]);
    for (int i = 0; i < HELD_PARKED; i++) begin
      for (int bank = 0; bank < 8; bank++)
        send(bank % 4, negative_window[bank], 0, 0, META_MUST_DEFER, cycle);
    end
    waited = 0;
    while (!(held_in_state(first, S_HELD) == 8 * HELD_PARKED && u_walker.outstanding() >= 8) && waited < 500
           && !stopping) begin
      tick(1);
      waited++;
    end
    if (held_in_state(first, S_HELD) != 8 * HELD_PARKED)
      fail($sformatf("held completions: %0d of %0d requests parked after %0d cycles", held_in_state(first, S_HELD),
                     8 * HELD_PARKED, waited));
    expect_posts(first);

    // negative fills
    for (int bank = 0; bank < 8; bank++)
      u_walker.release_window(negative_window[bank]);
    waited = 0;
    while (held_in_state(first, S_COMPLETE) != 8 * HELD_PARKED && waited < 500 && !stopping) begin
      tick(1);
      waited++;
    end
    if (held_in_state(first, S_COMPLETE) != 8 * HELD_PARKED)
      fail($sformatf("held completions: %0d of %0d parked requests rejected after the negative fills",
                     held_in_state(first, S_COMPLETE), 8 * HELD_PARKED));
    tick(POST_BOUND);

    // Unmapped agents are named here, since a random search for one of the few can miss.
    for (int agent = 0; agent < 64; agent++) begin
      if (!remap_now[agent][10])
        unmapped.push_back(agent);
    end
    if (unmapped.size() == 0)
      fail("held completions: every agent is mapped");
    first = txn_count;
    for (int i = 0; i < HELD_UNMAPPED && unmapped.size() > 0; i++) begin
      for (int bank = 0; bank < 8; bank++)
        send(bank % 4, work_windows[bank][i], 0, 1, 0, cycle, unmapped[(8 * i + bank) % unmapped.size()]);
    end
    waited = 0;
    while (held_in_state(first, S_COMPLETE) != 8 * HELD_UNMAPPED && waited < 500 && !stopping) begin
      tick(1);
      waited++;
    end
    if (held_in_state(first, S_COMPLETE) != 8 * HELD_UNMAPPED)
      fail($sformatf("held completions: %0d of %0d unmapped requests rejected", held_in_state(first, S_COMPLETE),
                     8 * HELD_UNMAPPED));
    expect_posts(first);
    tick(POST_BOUND);

    // credits back
    if (held_in_state(first_parked, S_COMPLETE) != 8 * (HELD_PARKED + HELD_UNMAPPED))
      fail($sformatf("held completions: %0d of %0d completions still owed before the west credits came back",
                     held_in_state(first_parked, S_COMPLETE), 8 * (HELD_PARKED + HELD_UNMAPPED)));
    u_fabric.withhold = '0;
    waited = 0;
    left = 1;
    while (left > 0 && waited < 2000 && !stopping) begin
      tick(1);
      waited++;
      left = 0;
      for (int bank = 0; bank < 8; bank++)
        left += order_expected[bank].size();
    end
    for (int bank = 0; bank < 8; bank++) begin
      if (order_expected[bank].size() > 0 && !stopping)
        fail($sformatf("held completions: bank %0d still owes %0d of its posts, the next of %s", bank,
                       order_expected[bank].size(), describe(order_expected[bank][0])));
    end
    if (left == 0)
      $display("run %s: %0d local completions held in each bank, sent in the order of their posts in %0d cycles",
               test, HELD_PARKED + HELD_UNMAPPED, waited);
    wait_drain(3000, "held completions");
  endtask

  // BOTH KINDS OF LOCAL COMPLETION HELD IN ONE BANK
  // Twelve requests park on the negative window of bank TURN_BANK, and sixteen first lookups with no
  // remap entry take every completion queue reservation. With the west credits withheld the bank then
  // holds 28 posts, one in each place of its post order. The first lookups come before the negative fill,
  // after it, or one a cycle from its acceptance on, so that both kinds wait together. The credits come
  // back on lane 0 alone, where the completions of the bank leave in the order of their posts.
  localparam int TURN_BANK = 0;
  localparam int TURN_QUEUED = 16;         // every completion queue reservation
  localparam int SCAN_BOUND = 77;          // fill written within 74 cycles of acceptance, scanned 3 later

  function automatic void turn_lookups(int count, int unmapped [$]);
    for (int i = 0; i < count; i++)
      send(0, work_windows[TURN_BANK][i], 0, 1, 0, cycle + i, unmapped[i % unmapped.size()]);
  endfunction

  // every request from first on past its first header, then time to post
  task automatic wait_first_headers(int first, int count, string what);
    int waited;
    waited = 0;
    while ((txn_count - first != count || held_in_state(first, S_EAST) != 0) && waited < 500 && !stopping) begin
      tick(1);
      waited++;
    end
    if (txn_count - first != count || held_in_state(first, S_EAST) != 0)
      fail($sformatf("%s: %0d of %0d requests accepted and %0d of them still owed a header after %0d cycles", what,
                     txn_count - first, count, held_in_state(first, S_EAST), waited));
    tick(POST_BOUND);
  endtask

  // Each kind posts in age order, and when both wait they take turns. Two completions of parked requests
  // posted in a row therefore mean that the next first lookup to post was not yet ready at the second. A
  // first lookup's completion is ready a fixed time after its lookup, which issues 3 + w cycles after
  // acceptance with a wait w of 0 to 3. A run of k completions of parked requests between two first
  // lookups so needs those two accepted at least k - ORDER_SLACK cycles apart.
  function automatic int check_turns(string what, int parked [$], int queued [$], int queued_before, bit mixed);
    int expected [$];
    int next_parked;
    int next_queued;
    int last_queued;
    int run;
    int turns;
    int id;
    if (sent_order.size() != parked.size() + queued.size())
      fail($sformatf("%s: %0d of the %0d held completions of bank %0d left west", what, sent_order.size(),
                     parked.size() + queued.size(), TURN_BANK));
    for (int i = 0; i < queued_before; i++)
      expected.push_back(queued[i]);
    foreach (parked[i])
      expected.push_back(parked[i]);
    for (int i = queued_before; i < queued.size(); i++)
      expected.push_back(queued[i]);
    next_parked = 0;
    next_queued = 0;
    last_queued = -1;
    run = 0;
    turns = 0;
    foreach (sent_order[i]) begin
      id = sent_order[i];
      if (!mixed && i < expected.size() && id != expected[i]) begin
        fail($sformatf("%s: completion %0d of bank %0d is for %s, expected %s", what, i, TURN_BANK,
                       describe(id), describe(expected[i])));
        return turns;
      end
      if (next_parked < parked.size() && id == parked[next_parked]) begin
        next_parked++;
        run++;
      end else if (next_queued < queued.size() && id == queued[next_queued]) begin
        if (last_queued >= 0 && run > 0)
          turns++;
        if (last_queued >= 0 && run > 1 && run > t_accept[id] - t_accept[last_queued] + ORDER_SLACK)
          fail($sformatf("%s: %0d completions of parked requests posted in a row ahead of %s, accepted %0d cycles after the first lookup posted before them",
                         what, run, describe(id), t_accept[id] - t_accept[last_queued]));
        next_queued++;
        last_queued = id;
        run = 0;
      end else begin
        fail($sformatf("%s: completion %0d of bank %0d is for %s, out of the order of its kind", what, i,
                       TURN_BANK, describe(id)));
        return turns;
      end
    end
    if (mixed && turns == 0)
      fail($sformatf("%s: no completion of a parked request was posted between two of first lookups", what));
    return turns;
  endfunction

  task automatic turn_round(string what, int queued_before, int queued_during);
    logic [26:0] window;
    int          unmapped [$];
    int          parked [$];
    int          queued [$];
    int          first;
    int          waited;
    int          turns;
    window = negative_window[TURN_BANK];
    for (int agent = 0; agent < 64; agent++) begin
      if (!remap_now[agent][10])
        unmapped.push_back(agent);
    end
    if (unmapped.size() == 0) begin
      fail($sformatf("%s: every agent is mapped", what));
      return;
    end
    withhold_west_credits(what);

    // parked requests
    first = txn_count;
    u_walker.hold_window(window);
    for (int i = 0; i < HELD_PARKED; i++)
      send(0, window, 0, 0, META_MUST_DEFER, cycle);
    waited = 0;
    while (!(held_in_state(first, S_HELD) == HELD_PARKED && u_walker.outstanding() > 0) && waited < 500
           && !stopping) begin
      tick(1);
      waited++;
    end
    if (held_in_state(first, S_HELD) != HELD_PARKED)
      fail($sformatf("%s: %0d of %0d requests parked after %0d cycles", what, held_in_state(first, S_HELD),
                     HELD_PARKED, waited));

    // first lookups before the negative fill
    turn_lookups(queued_before, unmapped);
    wait_first_headers(first, HELD_PARKED + queued_before, what);

    // Once the bank has no reservation left the replay tokens for the rejected headers wait for the
    // credits, but the completions of the ended entries are posted all the same.
    u_walker.release_window(window);
    waited = 0;
    while (last_fill_window != window && waited < 500 && !stopping) begin
      tick(1);
      waited++;
    end
    if (last_fill_window != window)
      fail($sformatf("%s: the negative fill of window %07x was never taken", what, window));
    turn_lookups(queued_during, unmapped);
    tick(SCAN_BOUND);
    wait_first_headers(first, HELD_PARKED + queued_before + queued_during, what);

    // first lookups after it
    turn_lookups(TURN_QUEUED - queued_before - queued_during, unmapped);
    wait_first_headers(first, HELD_PARKED + TURN_QUEUED, what);
    for (int id = first; id < txn_count; id++) begin
      if (t_request[id][59:33] == window)
        parked.push_back(id);
      else
        queued.push_back(id);
    end

    // credits back on lane 0
    sent_order.delete();
    sent_bank = TURN_BANK;
    u_fabric.withhold = 4'b1110;
    waited = 0;
    while (sent_order.size() < parked.size() + queued.size() && waited < 1000 && !stopping) begin
      tick(1);
      waited++;
    end
    sent_bank = -1;
    u_fabric.withhold = '0;
    turns = check_turns(what, parked, queued, queued_before, queued_during > 0);
    $display("run %s: %s: %0d completions of bank %0d sent in %0d cycles, %0d runs of parked ones between first lookups",
             test, what, sent_order.size(), TURN_BANK, waited, turns);
    wait_drain(3000, what);
  endtask

  task automatic completions_in_turn();
    turn_round("queue first", TURN_QUEUED, 0);
    turn_round("entries first", 0, 0);
    turn_round("turns", 0, TURN_QUEUED);
  endtask

  // REGISTER WRITES AGAINST A SHORT CORE RESET
  // core_rst_n is low at core edges P0 to P3, and cfg_clk rises at P1, P3 and P5. With offer 0 the write
  // goes to the master before P0, shows from P1 and can be taken at P3. Each step of offer moves it by one
  // cfg cycle. A write taken before the ports close is in flight and must be gone after the reset, and one
  // that waits for the ports acts after the walk like any other.
  task automatic write_across_reset(int target, int offer, logic [9:0] node);
    localparam int AGENT = 11;
    localparam int PROBE_AGENT = 12;
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] first;
    logic [1:0]  response;
    bit          ok;
    bit          waited_out;
    int          done_cycle;
    int          tries;
    string       what;
    case (target)
      0: begin
        address = REG_REMAP + 12'(4 * AGENT);
        value = 32'h8000_02c8;
        what = "REMAP[11]";
      end
      1: begin
        address = REG_ECC_INJECT;
        value = 32'h0000_3101;
        what = "ECC_INJECT";
      end
      default: begin
        address = REG_INVALIDATE;
        value = {22'd0, node};
        what = "INVALIDATE";
      end
    endcase
    what = $sformatf("%s written with offer %0d", what, offer);

    // line up so that cfg_clk falls at P0, 8 cycles on
    while (!cfg_clk)
      tick(1);
    fork
      begin
        tick(8 + 2 * offer);
        u_axi.write(address, value, 4'hf, response, ok);
      end
      begin
        tick(8);
        reset_core(4);
      end
    join
    @(negedge core_clk);
    if (!ok)
      fail($sformatf("%s: the write never completed", what));
    else if (response != OKAY)
      fail($sformatf("%s: the write answered %0d", what, response));
    waited_out = write_taken >= core_release_cycle + INIT_CYCLES;
    if (waited_out)
      $display("run %s: %s taken in %0d after the walk, core reset released in %0d", test, what, write_taken,
               core_release_cycle);
    else
      $display("run %s: %s taken in %0d in flight at the reset, released in %0d", test, what, write_taken,
               core_release_cycle);

    // first read after the walk
    first = '0;
    tries = 0;
    while (!first[0] && tries < 40) begin
      reg_read(REG_STATUS, first, OKAY);
      tries++;
    end
    if (!first[0])
      fail($sformatf("%s: STATUS never showed the initialisation done", what));
    if (cycle < core_release_cycle + INIT_CYCLES)
      fail($sformatf("%s: STATUS showed the initialisation done %0d cycles after reset", what,
                     cycle - core_release_cycle));

    case (target)
      0: begin
        if (waited_out) begin
          remap_before[AGENT] = '0;
          remap_now[AGENT] = {value[31], value[9:0]};
          remap_written[AGENT] = u_axi.last_cycle;
        end
        reg_expect(address, 32'hffff_ffff, waited_out ? (value & 32'h8000_03ff) : 32'h0,
                   $sformatf("%s after the core reset", what));
        send(0, work_windows[1][0], 0, 0, 0, cycle, AGENT);
        wait_drain(2000, $sformatf("request of agent %0d after %s", AGENT, what));
      end
      1: begin
        reg_expect(address, 32'h003f_3f03, waited_out ? value : 32'h0, $sformatf("%s after the core reset", what));
        if (waited_out)
          reg_write(REG_ECC_INJECT, 32'h0, OKAY);

        // a found fill must carry no injection
        remap_write(PROBE_AGENT, remap_lines[PROBE_AGENT]);
        send(2, work_windows[5][0], 0, 0, META_MUST_DEFER, cycle, PROBE_AGENT);
        wait_drain(2000, $sformatf("fill after %s", what));
        tick(20);
        reg_expect(REG_ECC_SINGLE, 32'h0000_ffff, 32'h0, $sformatf("ECC_SINGLE_COUNT after a fill following %s", what));
        reg_expect(REG_ECC_DOUBLE, 32'h0000_ffff, 32'h0, $sformatf("ECC_DOUBLE_COUNT after a fill following %s", what));
        reg_expect(REG_ECC_INJECT, 32'h003f_3f03, 32'h0, $sformatf("ECC_INJECT after a fill following %s", what));
      end
      default: begin
        if (waited_out) begin
          wait_invalidate(done_cycle);
        end else begin
          // no walk after the reset: idle with no invalidate, or cut short
          if (first[3:0] != 4'h1 && first[3:0] != 4'hd)
            fail($sformatf("%s: first STATUS after the walk reads %08x, expected 00000001 or 0000000d", what, first));
          $display("run %s: %s, STATUS %08x after the walk", test, what, first);
          for (int i = 0; i < 24 && !stopping; i++) begin
            tick(16);
            reg_read(REG_STATUS, data, OKAY);
            if (data != first)
              fail($sformatf("%s: STATUS reads %08x %0d cycles after the reset, after %08x", what, data,
                             cycle - core_release_cycle, first));
          end
        end
      end
    endcase
  endtask

  task automatic writes_across_reset();
    logic [9:0] node;
    node = fresh_node();
    for (int target = 0; target < 3; target++) begin
      for (int offer = -2; offer <= 2; offer++)
        write_across_reset(target, offer, node);
    end
    program_remap();
  endtask

  // STATUS AT THE END OF A WALK THAT OUTLIVED A CFG RESET
  // An invalidate walks with a cfg reset 60 cycles after its BVALID. STATUS is then read back to back from
  // WALK_READS_FROM core cycles after BVALID, plus 0 to 11, so that the 12 read loops meet the end of the
  // walk on every phase. With the fill port idle the walk ends about 4,370 cycles after BVALID, so the first
  // reads still see it busy.
  localparam int WALK_READS_FROM = 4320;

  task automatic status_across_cfg_reset();
    logic [31:0] data;
    logic [9:0]  node;
    int          written;
    int          reads;
    node = fresh_node();
    for (int start = 0; start < 12 && !stopping; start++) begin
      reg_write(REG_INVALIDATE, {22'd0, node}, OKAY);
      written = bvalid_rise;
      while (cycle < written + 60)
        tick(1);
      reset_cfg(10);
      while (cycle < written + WALK_READS_FROM + start)
        tick(1);

      reads = 0;
      data = 32'h2;
      while (data[1] && reads < 400 && !stopping) begin
        reg_read(REG_STATUS, data, OKAY);
        reads++;
        if (reads == 1 && !data[1])
          fail($sformatf("invalidate %0d: the first STATUS read, %0d cycles after BVALID, found the walk over (%08x)",
                         start, cycle - written, data));
        else if (data[1] && data[3:0] != 4'h3)
          fail($sformatf("invalidate %0d: STATUS reads %08x %0d cycles after BVALID, expected 00000003 while busy",
                         start, data, cycle - written));
        else if (!data[1] && data[3:0] != 4'h5)
          fail($sformatf("invalidate %0d: STATUS reads %08x %0d cycles after BVALID, busy 0 without done 1 (expected 00000005)",
                         start, data, cycle - written));
      end
      if (data[1])
        fail($sformatf("invalidate %0d: still busy after %0d STATUS reads", start, reads));
      else
        $display("run %s: invalidate %0d idle at read %0d, %0d cycles after BVALID", test, start, reads,
                 cycle - written);
    end
  endtask

  // STATUS WHEN A CFG RESET IS RELEASED AT THE END OF A WALK
  // The end of a walk at the ports is the core cycle in which fill_rsp_ready rises again. A first walk, with
  // the fill port idle, measures it from BVALID. Each further walk has a cfg reset of 4 cfg cycles, the
  // shortest that the interface specification allows, whose pin rises from RELEASE_BEFORE core cycles before
  // that end to RELEASE_AFTER after it, one core cycle apart, so that the release meets the end on both
  // phases of cfg_clk. Each walk is judged by the offset that it really had. Where the pin rose before
  // fill_rsp_ready, the walk was running when the cfg reset came and ended after the pin rose, and STATUS
  // must read busy 0, done 1, error 0 40 core cycles after the walk's end and again 400 cycles later
  // (Resets of one domain: done is set when the walk ends). Where the walk ended while the pin was low, the
  // specification does not say whether done is set: STATUS must read busy 0 and error 0, and done is
  // printed. Every offset of the range must be met once.
  localparam int RELEASE_BEFORE = 10;
  localparam int RELEASE_AFTER = 3;
  localparam int RELEASE_HOLD = 8;                 // core cycles, 4 cfg cycles

  task automatic walk_with_cfg_release(input logic [9:0] node, input int length, input int offset,
                                       output int walk_end, output int rise);
    int  written;
    int  fall;
    bit  ready_before;
    written = 0;
    walk_end = -1;
    rise = -1;
    reg_write(REG_INVALIDATE, {22'd0, node}, OKAY);
    written = bvalid_rise;
    fall = (length > 0) ? written + length + offset - RELEASE_HOLD : -1;
    ready_before = fill_rsp_ready;
    while ((walk_end < 0 || (length > 0 && rise < 0)) && cycle < written + 3 * WALK_READS_FROM && !stopping) begin
      if (cycle == fall)
        cfg_reset_fall();
      else if (fall >= 0 && cycle == fall + RELEASE_HOLD) begin
        cfg_reset_rise();
        rise = cycle;
      end
      if (fill_rsp_ready && !ready_before && walk_end < 0)
        walk_end = cycle;
      ready_before = fill_rsp_ready;
      tick(1);
    end
    if (walk_end < 0 && !stopping)
      fail($sformatf("invalidate written at %0d: fill_rsp_ready did not rise again", written));
    else
      walk_end = walk_end - written;
    if (rise >= 0)
      rise = rise - written;
  endtask

  task automatic status_at_cfg_release();
    logic [31:0] data;
    logic [31:0] later;
    logic [9:0]  node;
    int          length;
    int          walk_end;
    int          rise;
    int          seen [int];
    int          offset;
    node = fresh_node();

    // the reference walk, with no reset
    walk_with_cfg_release(node, 0, 0, length, rise);
    tick(40);
    reg_expect(REG_STATUS, 32'hf, 32'h5, "STATUS after the reference walk");
    $display("run %s: reference walk, fill_rsp_ready rises again %0d cycles after BVALID", test, length);

    for (int planned = -RELEASE_BEFORE; planned <= RELEASE_AFTER && !stopping && length > 0; planned++) begin
      walk_with_cfg_release(node, length, planned, walk_end, rise);
      if (walk_end < 0 || rise < 0)
        continue;
      offset = rise - walk_end;
      seen[offset] = 1;
      while (cycle < bvalid_rise + walk_end + 40)
        tick(1);
      reg_read(REG_STATUS, data, OKAY);
      tick(400);
      reg_read(REG_STATUS, later, OKAY);
      if (offset < 0 && (data[3:0] != 4'h5 || later[3:0] != 4'h5))
        fail($sformatf("cfg_rst_n rose %0d core cycles before the walk's end (%0d after BVALID): STATUS reads %08x and then %08x, expected 00000005",
                       -offset, walk_end, data, later));
      else if (offset >= 0 && (data[1] || data[3] || !data[0] || data != later))
        fail($sformatf("cfg_rst_n rose %0d core cycles after the walk's end (%0d after BVALID): STATUS reads %08x and then %08x, expected busy 0, error 0",
                       offset, walk_end, data, later));
      if (offset < 0)
        $display("run %s: cfg_rst_n rose %0d core cycles before the walk's end, STATUS %08x", test, -offset,
                 data);
      else
        $display("run %s: cfg_rst_n rose %0d core cycles after the walk's end, STATUS %08x", test, offset, data);
    end
    for (int want = -RELEASE_BEFORE; want <= RELEASE_AFTER && !stopping; want++)
      if (!seen.exists(want))
        fail($sformatf("no walk had cfg_rst_n rise %0d core cycles from its end", want));
  endtask

  // MAIN
  initial begin
    errors = 0;
    stopping = 0;
    stop_cycle = 0;
    max_cycles = 40000;
    monitor_on = 0;
    measuring = 0;
    traffic_on = 0;
    traffic_lanes = 4'hf;
    traffic_percent = 0;
    traffic_depth = 2;
    traffic_fault_percent = 0;
    traffic_unmapped_percent = 0;
    traffic_sent = 0;
    orders_dropped = 0;
    seen_translated = 0;
    seen_deferred = 0;
    seen_replayed = 0;
    seen_deferred_again = 0;
    seen_rejected = 0;
    seen_rejected_held = 0;
    seen_responses = 0;
    seen_fills = 0;
    for (int status = 0; status < 4; status++)
      seen_completions[status] = 0;
    txn_count = 0;
    open_count = 0;
    fresh_tag = 0;
    random_state = 32'h1f83_d9ab;
    search_limit = 64;
    pair_span = 256;
    last_progress = 0;
    last_fill_cycle = 0;
    last_fill_window = '0;
    ready_check_from = 0;
    ready_check_to = -1;
    answer_ready_from = 0;
    answer_ready_to = -1;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_model_reset = 1'b1;
    cfg_model_reset = 1'b1;
    core_in_reset = 1;
    cfg_in_reset = 1;
    core_reset_cycle = 0;
    core_release_cycle = 0;
    cfg_reset_cycle = 0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    for (int agent = 0; agent < 64; agent++) begin
      pair_next[agent] = 0;
      for (int transaction = 0; transaction < 256; transaction++)
        pair_busy[agent][transaction] = 0;
    end
    for (int bank = 0; bank < 8; bank++) begin
      retry_seen[bank] = 0;
      bank_crowded[bank] = -1000;
      for (int set = 0; set < 256; set++)
        set_used[bank][set] = 0;
    end
    for (int node = 0; node < 1024; node++)
      node_used[node] = 0;
    for (int i = 0; i < 32; i++) begin
      west_ready_history[i] = '0;
      east_ready_history[i] = '0;
      west_accept_history[i] = '0;
      east_accept_history[i] = '0;
    end
    replays_behind_request = 0;
    completions_behind_response = 0;
    wait_id = -1;
    wait_bank = 0;
    wait_fill = 32'h7fff_ffff;
    wait_seen = -1;
    wait_overtaken = 0;
    sent_bank = -1;
    write_taken = 0;
    bvalid_rise = 0;
    bvalid_before = 1'b0;
    clear_scoreboard();
    clear_remap_shadow();
    clear_measurement();

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    trace = $test$plusargs("trace");
    case (test)
      "thrash":           max_cycles = 120000;
      "ecc":              max_cycles = 60000;
      "cfg_reset":        max_cycles = 180000;
      default:            max_cycles = 40000;
    endcase
    load_cases();
    if (error_total() > 0) begin
      $display("BENCH FAIL run %s: case files unusable", test);
      $finish;
    end

    case (test)
      "workload":     run_workload();
      "random_banks": run_random_banks();
      "one_bank":     run_one_bank();
      "cold":         run_cold();
      "thrash":       run_thrash();
      "faults":       run_faults();
      "races":        run_races();
      "ecc":          run_ecc();
      "credits":      run_credits();
      "core_reset":   run_core_reset();
      "cfg_reset":    run_cfg_reset();
      "collisions":   run_collisions();
      default: begin
        $display("BENCH FAIL unknown run %s", test);
        $finish;
      end
    endcase
  end

endmodule
