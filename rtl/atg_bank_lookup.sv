// Bank lookup pipeline: issue and hazard check, table read, SEC-DED correction, compare and header build.
module atg_bank_lookup #(
  parameter int DEPTH = 12
) (
  input  logic               clk,
  input  logic               rst_n,

  // REQUEST INPUT
  input  logic               req_in_valid,
  input  logic [1:0]         req_in_kind,
  input  logic [1:0]         req_in_lane,
  input  logic [1:0]         req_in_wait,
  input  logic [5:0]         req_in_opcode,
  input  logic [5:0]         req_in_agent,
  input  logic [7:0]         req_in_txn,
  input  logic [11:0]        req_in_attr,
  input  logic [9:0]         req_in_requester,
  input  logic               req_in_requester_valid,
  input  logic [15:0]        req_in_tag,
  input  logic [7:0]         req_in_set,
  input  logic [20:0]        req_in_offset,
  input  logic [1:0]         maint_op,
  input  logic [9:0]         maint_node,
  input  logic [20:0]        maint_frame,
  input  logic [3:0]         maint_perm,
  input  logic [1:0]         maint_inject_mode,
  input  logic [5:0]         maint_inject_bit_a,
  input  logic [5:0]         maint_inject_bit_b,

  // REQUEST OUTPUT
  output logic               req_out_valid,
  output logic [1:0]         req_out_lane,
  output logic [1:0]         req_out_wait,
  output logic [79:0]        req_out_data,

  // ECC EVENTS
  output logic               ecc_valid,
  output logic               ecc_double,
  output logic [7:0]         ecc_set,
  output logic [1:0]         ecc_way,

  // WINDOW TABLE MACROS
  output logic               sram_enable,
  output logic               sram_write_enable,
  output logic [7:0]         sram_address,
  input  logic [255:0]       sram_read_data,

  // MAINTENANCE START
  output logic               maint_start,
  output logic [1:0]         maint_start_op,
  output logic [7:0]         maint_start_set,
  output logic [15:0]        maint_start_tag,
  output logic [9:0]         maint_start_node,
  output logic [20:0]        maint_start_frame,
  output logic [3:0]         maint_start_perm,
  output logic [1:0]         maint_start_inject_mode,
  output logic [5:0]         maint_start_inject_bit_a,
  output logic [5:0]         maint_start_inject_bit_b,

  // MAINTENANCE SLOTS AND ROW
  input  logic               write_slot,
  input  logic [7:0]         write_set,
  input  logic               init_active,
  input  logic [7:0]         init_row,
  input  logic               fill_active,
  input  logic [7:0]         fill_set,
  output logic [255:0]       row_words,
  output logic [3:0]         row_double,
  output logic [3:0]         row_hit,
  output logic [2:0]         row_plru,

  // PENDING QUEUE
  output logic               compare_replay,
  output logic [7:0]         compare_set,
  output logic [15:0]        compare_tag,
  input  logic               head_valid,
  input  logic [DEPTH-1:0]   head_entry,
  input  logic [7:0]         head_set,
  input  logic [15:0]        head_tag,
  input  logic [5:0]         head_opcode,
  input  logic [9:0]         head_requester,
  input  logic [20:0]        head_offset,
  input  logic [6:0]         head_tag_index,
  input  logic               head_negative,
  output logic               replay_issue,
  input  logic [DEPTH-1:0]   older_than_head,
  input  logic [DEPTH-1:0]   window_match,
  input  logic               pending_park,
  input  logic [DEPTH-1:0]   blocking,
  input  logic [DEPTH-1:0]   outstanding,
  input  logic [DEPTH-1:0]   free_entries,
  input  logic [DEPTH-1:0]   freed,
  output logic               wb_valid,
  output logic               wb_new,
  output logic [2:0]         wb_outcome,
  output logic [DEPTH-1:0]   wb_entry,
  output logic               wb_park,
  output logic               wb_send_miss,
  output logic [DEPTH-1:0]   wb_behind,
  output logic [7:0]         wb_set,
  output logic [15:0]        wb_tag,
  output logic [5:0]         wb_opcode,
  output logic [5:0]         wb_agent,
  output logic [7:0]         wb_txn,
  output logic [11:0]        wb_attr,
  output logic [9:0]         wb_requester,
  output logic [20:0]        wb_offset,
  output logic [6:0]         wb_tag_index,

  // TAGS AND COMPLETIONS
  input  logic               tag_available,
  input  logic [6:0]         tag_next,
  output logic               tag_take,
  output logic               map_write,
  output logic [6:0]         map_index,
  output logic [63:0]        map_data,
  output logic               completion_push,
  output logic [1:0]         completion_status,
  output logic               credit_return
);

  import atg_pkg::*;

  // STAGE 3 REGISTERS (BANK INPUT)
  logic        s3_valid;
  logic [1:0]  s3_kind;
  logic [1:0]  s3_lane;
  logic [1:0]  s3_wait;
  logic [5:0]  s3_opcode;
  logic [5:0]  s3_agent;
  logic [7:0]  s3_txn;
  logic [11:0] s3_attr;
  logic [9:0]  s3_requester;
  logic        s3_requester_valid;
  logic [15:0] s3_tag;
  logic [7:0]  s3_set;
  logic [20:0] s3_offset;
  logic [1:0]  s3_maint_op;
  logic [9:0]  s3_node;
  logic [20:0] s3_frame;
  logic [3:0]  s3_perm;
  logic [1:0]  s3_inject_mode;
  logic [5:0]  s3_bit_a;
  logic [5:0]  s3_bit_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= req_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_kind <= req_in_kind;
    s3_lane <= req_in_lane;
    s3_wait <= req_in_wait;
    s3_opcode <= req_in_opcode;
    s3_agent <= req_in_agent;
    s3_txn <= req_in_txn;
    s3_attr <= req_in_attr;
    s3_requester <= req_in_requester;
    s3_requester_valid <= req_in_requester_valid;
    s3_tag <= req_in_tag;
    s3_set <= req_in_set;
    s3_offset <= req_in_offset;
    s3_maint_op <= maint_op;
    s3_node <= maint_node;
    s3_frame <= maint_frame;
    s3_perm <= maint_perm;
    s3_inject_mode <= maint_inject_mode;
    s3_bit_a <= maint_inject_bit_a;
    s3_bit_b <= maint_inject_bit_b;
  end

  // PIPELINE REGISTERS USED BY THE ISSUE STAGE
  logic             s4_probe;
  logic             s4_replay;
  logic [7:0]       s4_set;
  logic [15:0]      s4_tag;
  logic [DEPTH-1:0] s4_entry;
  logic             s5_valid;
  logic             s5_probe;
  logic             s5_replay;
  logic [7:0]       s5_set;
  logic [15:0]      s5_tag;
  logic [DEPTH-1:0] s5_entry;
  logic             s6_probe;
  logic             s6_replay;
  logic [7:0]       s6_set;
  logic [15:0]      s6_tag;
  logic [DEPTH-1:0] s6_entry;
  logic             s6_pends;

  // STAGE 3: ISSUE
  logic        issue_lookup;
  logic        issue_replay;
  logic        issue_negative;
  logic        issue_probe;
  logic        issue_maint;
  logic [7:0]  issue_set;
  logic [15:0] issue_tag;
  logic [5:0]  issue_opcode;
  logic [9:0]  issue_requester;
  logic [20:0] issue_offset;

  assign issue_lookup = s3_valid & (s3_kind == SLOT_LOOKUP);
  assign issue_replay = s3_valid & (s3_kind == SLOT_REPLAY) & head_valid;
  assign issue_negative = issue_replay & head_negative;
  assign issue_probe = issue_lookup | (issue_replay & ~head_negative);
  assign issue_maint = s3_valid & (s3_kind == SLOT_MAINTENANCE);

  assign issue_set = issue_replay ? head_set : s3_set;
  assign issue_tag = issue_replay ? head_tag : s3_tag;
  assign issue_opcode = issue_replay ? head_opcode : s3_opcode;
  assign issue_requester = issue_replay ? head_requester : s3_requester;
  assign issue_offset = issue_replay ? head_offset : s3_offset;

  assign replay_issue = issue_replay;
  assign compare_replay = issue_replay;
  assign compare_set = issue_set;
  assign compare_tag = issue_tag;

  // table port: the init walk and a maintenance write slot own it, so no lookup is booked there
  assign sram_enable = init_active | write_slot | issue_probe | issue_maint;
  assign sram_write_enable = init_active | write_slot;
  assign sram_address = init_active ? init_row : (write_slot ? write_set : issue_set);

  assign maint_start = issue_maint;
  assign maint_start_op = s3_maint_op;
  assign maint_start_set = s3_set;
  assign maint_start_tag = s3_tag;
  assign maint_start_node = s3_node;
  assign maint_start_frame = s3_frame;
  assign maint_start_perm = s3_perm;
  assign maint_start_inject_mode = s3_inject_mode;
  assign maint_start_inject_bit_a = s3_bit_a;
  assign maint_start_inject_bit_b = s3_bit_b;

  // older lookups still in the pipeline; a replay only waits for older replays
  logic match_4;
  logic match_5;
  logic match_6;
  logic older_4;
  logic older_5;
  logic older_6;
  logic pipe_park_3;
  logic fill_hazard_3;

  assign older_4 = ~issue_replay | (s4_replay & (|(s4_entry & older_than_head)));
  assign older_5 = ~issue_replay | (s5_replay & (|(s5_entry & older_than_head)));
  assign older_6 = ~issue_replay | (s6_replay & (|(s6_entry & older_than_head)));
  assign match_4 = issue_probe & s4_probe & older_4 & (s4_set == issue_set) & (s4_tag == issue_tag);
  assign match_5 = issue_probe & s5_probe & older_5 & (s5_set == issue_set) & (s5_tag == issue_tag);
  assign match_6 = issue_probe & s6_probe & older_6 & (s6_set == issue_set) & (s6_tag == issue_tag);
  assign pipe_park_3 = match_6 & s6_pends;
  assign fill_hazard_3 = fill_active & (fill_set == issue_set);

  // STAGE 4 REGISTERS
  logic             s4_valid;
  logic             s4_lookup;
  logic             s4_negative;
  logic             s4_maint;
  logic [1:0]       s4_lane;
  logic [1:0]       s4_wait;
  logic [5:0]       s4_opcode;
  logic [5:0]       s4_agent;
  logic [7:0]       s4_txn;
  logic [11:0]      s4_attr;
  logic [9:0]       s4_requester;
  logic             s4_requester_valid;
  logic [20:0]      s4_offset;
  logic [6:0]       s4_tag_index;
  logic             s4_pend_park;
  logic             s4_pipe_park;
  logic             s4_fill_hazard;
  logic             s4_match_4;
  logic             s4_match_5;
  logic [DEPTH-1:0] s4_behind;
  logic [DEPTH-1:0] s4_window_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_probe <= 1'b0;
    end else begin
      s4_valid <= issue_lookup | issue_replay | issue_maint;
      s4_probe <= issue_probe;
    end
  end

  always_ff @(posedge clk) begin
    s4_lookup <= issue_lookup;
    s4_replay <= issue_replay & ~head_negative;
    s4_negative <= issue_negative;
    s4_maint <= issue_maint;
    s4_lane <= s3_lane;
    s4_wait <= s3_wait;
    s4_opcode <= issue_opcode;
    s4_agent <= s3_agent;
    s4_txn <= s3_txn;
    s4_attr <= s3_attr;
    s4_requester <= issue_requester;
    s4_requester_valid <= s3_requester_valid | issue_replay;
    s4_set <= issue_set;
    s4_tag <= issue_tag;
    s4_offset <= issue_offset;
    s4_tag_index <= head_tag_index;
    s4_entry <= issue_replay ? head_entry : '0;
    s4_pend_park <= pending_park;
    s4_pipe_park <= pipe_park_3;
    s4_fill_hazard <= fill_hazard_3;
    s4_match_4 <= match_4;
    s4_match_5 <= match_5;
    s4_behind <= blocking | (pipe_park_3 ? s6_entry : '0);
    s4_window_match <= window_match;
  end

  // STAGE 4: ROW CORRECTION
  logic [63:0] corrected [4];
  logic [3:0]  single_error;
  logic [3:0]  double_error;

  for (genvar way = 0; way < 4; way++) begin : g_decode
    atg_secded_decode u_decode (
      .codeword     (sram_read_data[64*way +: 64]),
      .corrected    (corrected[way]),
      .single_error (single_error[way]),
      .double_error (double_error[way])
    );
  end

  logic [2:0] plru_read;
  logic       plru_write;
  logic [2:0] plru_state;
  logic [7:0] plru_write_set;

  atg_plru u_plru (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_set     (s4_set),
    .read_state   (plru_read),
    .write_enable (plru_write),
    .write_set    (plru_write_set),
    .write_state  (plru_state)
  );

  logic             pipe_park_4;
  logic [DEPTH-1:0] behind_4;

  assign pipe_park_4 = s4_pipe_park | (s4_match_5 & s6_pends);
  assign behind_4 = (s4_behind | ((s4_match_5 & s6_pends) ? s6_entry : '0)) & ~freed;

  // STAGE 5 REGISTERS
  logic             s5_lookup;
  logic             s5_negative;
  logic             s5_maint;
  logic [1:0]       s5_lane;
  logic [1:0]       s5_wait;
  logic [5:0]       s5_opcode;
  logic [5:0]       s5_agent;
  logic [7:0]       s5_txn;
  logic [11:0]      s5_attr;
  logic [9:0]       s5_requester;
  logic             s5_requester_valid;
  logic [20:0]      s5_offset;
  logic [6:0]       s5_tag_index;
  logic             s5_pend_park;
  logic             s5_pipe_park;
  logic             s5_fill_hazard;
  logic             s5_match_4;
  logic [DEPTH-1:0] s5_behind;
  logic [DEPTH-1:0] s5_window_match;
  logic [63:0]      s5_word [4];
  logic [3:0]       s5_single;
  logic [3:0]       s5_double;
  logic [2:0]       s5_plru_read;
  logic             s5_plru_same_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_probe <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s5_probe <= s4_probe;
    end
  end

  always_ff @(posedge clk) begin
    s5_lookup <= s4_lookup;
    s5_replay <= s4_replay;
    s5_negative <= s4_negative;
    s5_maint <= s4_maint;
    s5_lane <= s4_lane;
    s5_wait <= s4_wait;
    s5_opcode <= s4_opcode;
    s5_agent <= s4_agent;
    s5_txn <= s4_txn;
    s5_attr <= s4_attr;
    s5_requester <= s4_requester;
    s5_requester_valid <= s4_requester_valid;
    s5_set <= s4_set;
    s5_tag <= s4_tag;
    s5_offset <= s4_offset;
    s5_tag_index <= s4_tag_index;
    s5_entry <= s4_entry;
    s5_pend_park <= s4_pend_park;
    s5_pipe_park <= pipe_park_4;
    s5_fill_hazard <= s4_fill_hazard;
    s5_match_4 <= s4_match_4;
    s5_behind <= behind_4;
    s5_window_match <= s4_window_match;
    s5_single <= single_error & {4{s4_valid & ~s4_negative}};
    s5_double <= double_error & {4{s4_valid & ~s4_negative}};
    s5_plru_read <= plru_read;
    s5_plru_same_set <= s5_valid & (s5_set == s4_set);
  end

  for (genvar way = 0; way < 4; way++) begin : g_word
    always_ff @(posedge clk) begin
      s5_word[way] <= corrected[way];
    end
  end

  // STAGE 5: COMPARE
  logic [3:0]  way_hit;
  logic [3:0]  way_first;
  logic        hit;
  logic [1:0]  hit_way;
  logic [9:0]  hit_node;
  logic [20:0] hit_frame;
  logic [3:0]  hit_perm;

  for (genvar way = 0; way < 4; way++) begin : g_compare
    assign way_hit[way] = s5_word[way][ENTRY_VALID] & ~s5_double[way]
                        & (s5_word[way][ENTRY_VALID-1:ENTRY_TAG_LOW] == s5_tag);
  end

  assign way_first = first_way(way_hit);
  assign hit = |way_hit;
  assign hit_way = {way_first[2] | way_first[3], way_first[1] | way_first[3]};

  always_comb begin
    hit_node = '0;
    hit_frame = '0;
    hit_perm = '0;
    for (int way = 0; way < 4; way++) begin
      hit_node = hit_node | ({NODE_BITS{way_first[way]}} & s5_word[way][ENTRY_NODE_LOW +: NODE_BITS]);
      hit_frame = hit_frame | ({FRAME_BITS{way_first[way]}} & s5_word[way][ENTRY_FRAME_LOW +: FRAME_BITS]);
      hit_perm = hit_perm | ({PERM_BITS{way_first[way]}} & s5_word[way][ENTRY_PERM_LOW +: PERM_BITS]);
    end
  end

  // row for the maintenance write
  assign row_words = {s5_word[3], s5_word[2], s5_word[1], s5_word[0]};
  assign row_double = s5_double;
  assign row_hit = way_hit;

  // PSEUDO-LRU
  // A hit in the stage ahead wrote the tree after this lookup read it, so its value is forwarded.
  logic       s6_plru_write;
  logic [2:0] s6_plru_state;
  logic [2:0] plru_current;

  assign plru_current = (s5_plru_same_set & s6_plru_write) ? s6_plru_state : s5_plru_read;
  assign row_plru = plru_current;
  assign plru_write = s5_probe & hit;
  assign plru_write_set = s5_set;
  assign plru_state = plru_touch(plru_current, hit_way);

  // PARK DECISION
  // A same-window lookup ahead in the pipeline parks this one only if it missed or parked itself; its
  // result is picked up each cycle as it passes stage 6.
  logic             pipe_park_5;
  logic             park;
  logic [DEPTH-1:0] behind_5;
  logic             window_outstanding;
  logic             perm_ok;

  assign pipe_park_5 = s5_pipe_park | (s5_match_4 & s6_pends);
  assign park = s5_pend_park | pipe_park_5 | s5_fill_hazard;
  assign behind_5 = (s5_behind | ((s5_match_4 & s6_pends) ? s6_entry : '0)) & ~freed;
  assign window_outstanding = |(s5_window_match & outstanding);
  assign perm_ok = permitted(s5_opcode, hit_perm);

  // PENDING ENTRY FOR A NEW DEFERRAL
  logic             s6_alloc;
  logic [DEPTH-1:0] entry_free;
  logic [DEPTH-1:0] entry_pick;
  logic             entry_available;

  assign entry_free = free_entries & ~(s6_alloc ? s6_entry : '0);
  assign entry_available = |entry_free;

  always_comb begin
    entry_pick = '0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (entry_free[entry]) begin
        entry_pick = '0;
        entry_pick[entry] = 1'b1;
      end
    end
  end

  // OUTCOME
  logic [2:0] outcome;
  logic [1:0] reject_status;
  logic       defer;

  always_comb begin
    outcome = OUTCOME_REJECTED;
    reject_status = STATUS_RETRY;
    if (s5_negative) begin
      outcome = OUTCOME_NEGATIVE;
    end else if (s5_replay) begin
      if (hit & ~park) begin
        outcome = perm_ok ? OUTCOME_REPLAYED : OUTCOME_REPLAY_FAULT;
      end else begin
        outcome = OUTCOME_REDEFERRED;
      end
    end else if (!s5_requester_valid) begin
      reject_status = STATUS_FAULT;
    end else if (hit & ~park) begin
      if (!perm_ok) begin
        reject_status = STATUS_FAULT;
      end else if (tag_available) begin
        outcome = OUTCOME_TRANSLATED;
      end
    end else if (tag_available & entry_available) begin
      outcome = OUTCOME_DEFERRED;
    end
  end

  assign defer = s5_lookup & (outcome == OUTCOME_DEFERRED);
  assign tag_take = s5_lookup & ((outcome == OUTCOME_TRANSLATED) | (outcome == OUTCOME_DEFERRED));

  // STAGE 6 REGISTERS
  logic             s6_valid;
  logic             s6_lookup;
  logic [2:0]       s6_outcome;
  logic [1:0]       s6_status;
  logic [1:0]       s6_lane;
  logic [1:0]       s6_wait;
  logic [5:0]       s6_opcode;
  logic [5:0]       s6_agent;
  logic [7:0]       s6_txn;
  logic [11:0]      s6_attr;
  logic [9:0]       s6_requester;
  logic             s6_requester_valid;
  logic [20:0]      s6_offset;
  logic [6:0]       s6_tag_index;
  logic [9:0]       s6_node;
  logic [20:0]      s6_frame;
  logic             s6_park;
  logic             s6_send_miss;
  logic [DEPTH-1:0] s6_behind;
  logic             s6_map_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
      s6_probe <= 1'b0;
      s6_lookup <= 1'b0;
      s6_replay <= 1'b0;
      s6_pends <= 1'b0;
      s6_alloc <= 1'b0;
      s6_map_write <= 1'b0;
      s6_plru_write <= 1'b0;
    end else begin
      s6_valid <= s5_valid & ~s5_maint;
      s6_probe <= s5_probe;
      s6_lookup <= s5_lookup;
      s6_replay <= s5_replay | s5_negative;
      s6_pends <= defer | (s5_replay & (outcome == OUTCOME_REDEFERRED));
      s6_alloc <= defer;
      s6_map_write <= tag_take;
      s6_plru_write <= plru_write;
    end
  end

  always_ff @(posedge clk) begin
    s6_outcome <= outcome;
    s6_status <= reject_status;
    s6_lane <= s5_lane;
    s6_wait <= s5_wait;
    s6_opcode <= s5_opcode;
    s6_agent <= s5_agent;
    s6_txn <= s5_txn;
    s6_attr <= s5_attr;
    s6_requester <= s5_requester;
    s6_requester_valid <= s5_requester_valid;
    s6_set <= s5_set;
    s6_tag <= s5_tag;
    s6_offset <= s5_offset;
    s6_tag_index <= s5_lookup ? tag_next : s5_tag_index;
    s6_entry <= s5_lookup ? entry_pick : s5_entry;
    s6_node <= hit_node;
    s6_frame <= hit_frame;
    s6_park <= park;
    s6_send_miss <= ~park & ~window_outstanding;
    s6_behind <= behind_5;
    s6_plru_state <= plru_state;
  end

  // ECC EVENT
  logic [3:0] error_ways;
  logic [3:0] error_first;

  assign error_ways = (|s5_double) ? s5_double : s5_single;
  assign error_first = first_way(error_ways);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_valid <= 1'b0;
      ecc_double <= 1'b0;
      ecc_set <= '0;
      ecc_way <= '0;
    end else begin
      ecc_valid <= s5_valid & (|error_ways);
      if (s5_valid && (|error_ways)) begin
        ecc_double <= |s5_double;
        ecc_set <= s5_set;
        ecc_way <= {error_first[2] | error_first[3], error_first[1] | error_first[3]};
      end
    end
  end

  // STAGE 6: HEADER BUILD
  logic        translated;
  logic        deferred;
  logic        held;
  logic        carries_tag;
  logic [1:0]  kind;
  logic [79:0] header;

  assign translated = (s6_outcome == OUTCOME_TRANSLATED) | (s6_outcome == OUTCOME_REPLAYED);
  assign deferred = (s6_outcome == OUTCOME_DEFERRED) | (s6_outcome == OUTCOME_REDEFERRED);
  assign held = (s6_outcome == OUTCOME_REPLAY_FAULT) | (s6_outcome == OUTCOME_NEGATIVE);
  assign carries_tag = translated | deferred | held;

  always_comb begin
    case (s6_outcome)
      OUTCOME_TRANSLATED: kind = KIND_TRANSLATED;
      OUTCOME_REPLAYED: kind = KIND_REPLAYED;
      OUTCOME_DEFERRED: kind = KIND_DEFERRED;
      OUTCOME_REDEFERRED: kind = KIND_DEFERRED;
      default: kind = KIND_REJECTED;
    endcase
  end

  assign header = {s6_opcode,
                   kind,
                   s6_requester & {10{s6_requester_valid}},
                   3'd0,
                   s6_tag_index & {7{carries_tag}},
                   s6_node & {10{translated}},
                   s6_frame & {21{translated}},
                   s6_offset[20:1] & {20{translated | deferred}},
                   (s6_offset[0] & (translated | deferred)) | held};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_out_valid <= 1'b0;
      req_out_lane <= '0;
      req_out_wait <= '0;
      req_out_data <= '0;
    end else begin
      req_out_valid <= s6_valid;
      req_out_lane <= s6_lane & {2{s6_valid}};
      req_out_wait <= s6_wait & {2{s6_valid}};
      req_out_data <= header & {80{s6_valid}};
    end
  end

  // STAGE 6: PENDING WRITE-BACK
  assign wb_valid = s6_alloc | s6_replay;
  assign wb_new = s6_alloc;
  assign wb_outcome = s6_outcome;
  assign wb_entry = s6_entry;
  assign wb_park = s6_park;
  assign wb_send_miss = s6_send_miss;
  assign wb_behind = s6_behind & ~freed;
  assign wb_set = s6_set;
  assign wb_tag = s6_tag;
  assign wb_opcode = s6_opcode;
  assign wb_agent = s6_agent;
  assign wb_txn = s6_txn;
  assign wb_attr = s6_attr;
  assign wb_requester = s6_requester;
  assign wb_offset = s6_offset;
  assign wb_tag_index = s6_tag_index;

  // STAGE 6: REVERSE MAP AND COMPLETIONS
  assign map_write = s6_map_write;
  assign map_index = s6_tag_index;
  assign map_data = {s6_agent, s6_txn, s6_opcode, s6_attr, 32'd0};
  assign completion_push = s6_lookup & (s6_outcome == OUTCOME_REJECTED);
  assign completion_status = s6_status;
  assign credit_return = s6_lookup & (s6_outcome != OUTCOME_REJECTED);

  // CHECKS
  // The write slot owns the table port, so the calendar must never book an issue there.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_slot && s3_valid))
        else $error("bank: item in the issue stage during a maintenance write slot");
    end
  end

endmodule
