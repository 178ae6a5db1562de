// Translation bank partition: window table lookup, pending misses, fills and response rewrite.
module atg_bank #(
  parameter int PENDING_DEPTH = 12
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // REQUEST INPUT
  input  logic        req_in_valid,
  input  logic [1:0]  req_in_kind,
  input  logic [1:0]  req_in_lane,
  input  logic [1:0]  req_in_wait,
  input  logic [5:0]  req_in_opcode,
  input  logic [5:0]  req_in_agent,
  input  logic [7:0]  req_in_txn,
  input  logic [11:0] req_in_attr,
  input  logic [9:0]  req_in_requester,
  input  logic        req_in_requester_valid,
  input  logic [15:0] req_in_tag,
  input  logic [7:0]  req_in_set,
  input  logic [20:0] req_in_offset,
  input  logic [1:0]  maint_op,
  input  logic [9:0]  maint_node,
  input  logic [20:0] maint_frame,
  input  logic [3:0]  maint_perm,
  input  logic [1:0]  maint_inject_mode,
  input  logic [5:0]  maint_inject_bit_a,
  input  logic [5:0]  maint_inject_bit_b,

  // REQUEST OUTPUT
  output logic        req_out_valid,
  output logic [1:0]  req_out_lane,
  output logic [1:0]  req_out_wait,
  output logic [79:0] req_out_data,

  // RESPONSE INPUT
  input  logic        rsp_in_valid,
  input  logic        rsp_in_kind,
  input  logic [1:0]  rsp_in_lane,
  input  logic [1:0]  rsp_in_wait,
  input  logic [6:0]  rsp_in_index,
  input  logic [1:0]  rsp_in_status,
  input  logic [5:0]  rsp_in_user,

  // RESPONSE OUTPUT
  output logic        rsp_out_valid,
  output logic [1:0]  rsp_out_lane,
  output logic [1:0]  rsp_out_wait,
  output logic [39:0] rsp_out_data,

  // TOKENS AND CREDITS
  output logic        replay_post,
  output logic        complete_post,
  output logic        cq_credit,

  // MISS REQUEST
  output logic        miss_valid,
  input  logic        miss_ready,
  output logic [15:0] miss_tag,
  output logic [7:0]  miss_set,

  // STATUS
  output logic        ecc_valid,
  output logic        ecc_double,
  output logic [7:0]  ecc_set,
  output logic [1:0]  ecc_way,
  output logic        init_done,
  output logic        maint_busy
);

  // scan chains are stitched by the flow
  assign scan_out = 4'b0;

  // INTERNAL SIGNALS
  logic                     sram_enable;
  logic                     sram_write_enable;
  logic [7:0]               sram_address;
  logic [255:0]             sram_read_data;
  logic [255:0]             sram_write_data;

  logic                     maint_start;
  logic [1:0]               maint_start_op;
  logic [7:0]               maint_start_set;
  logic [15:0]              maint_start_tag;
  logic [9:0]               maint_start_node;
  logic [20:0]              maint_start_frame;
  logic [3:0]               maint_start_perm;
  logic [1:0]               maint_start_inject_mode;
  logic [5:0]               maint_start_inject_bit_a;
  logic [5:0]               maint_start_inject_bit_b;
  logic                     write_slot;
  logic [7:0]               write_set;
  logic                     init_active;
  logic [7:0]               init_row;
  logic                     fill_active;
  logic [7:0]               fill_set;
  logic [255:0]             row_words;
  logic [3:0]               row_double;
  logic [3:0]               row_hit;
  logic [2:0]               row_plru;
  logic                     scan_valid;
  logic                     scan_negative;
  logic [7:0]               scan_set;
  logic [15:0]              scan_tag;

  logic                     compare_replay;
  logic [7:0]               compare_set;
  logic [15:0]              compare_tag;
  logic                     head_valid;
  logic [PENDING_DEPTH-1:0] head_entry;
  logic [7:0]               head_set;
  logic [15:0]              head_tag;
  logic [5:0]               head_opcode;
  logic [9:0]               head_requester;
  logic [20:0]              head_offset;
  logic [6:0]               head_tag_index;
  logic                     head_negative;
  logic                     replay_issue;
  logic [PENDING_DEPTH-1:0] older_than_head;
  logic [PENDING_DEPTH-1:0] window_match;
  logic                     pending_park;
  logic [PENDING_DEPTH-1:0] blocking;
  logic [PENDING_DEPTH-1:0] outstanding;
  logic [PENDING_DEPTH-1:0] free_entries;
  logic [PENDING_DEPTH-1:0] freed;
  logic                     wb_valid;
  logic                     wb_new;
  logic [2:0]               wb_outcome;
  logic [PENDING_DEPTH-1:0] wb_entry;
  logic                     wb_park;
  logic                     wb_send_miss;
  logic [PENDING_DEPTH-1:0] wb_behind;
  logic [7:0]               wb_set;
  logic [15:0]              wb_tag;
  logic [5:0]               wb_opcode;
  logic [5:0]               wb_agent;
  logic [7:0]               wb_txn;
  logic [11:0]              wb_attr;
  logic [9:0]               wb_requester;
  logic [20:0]              wb_offset;
  logic [6:0]               wb_tag_index;

  logic                     tag_available;
  logic [6:0]               tag_next;
  logic                     tag_take;
  logic                     map_write;
  logic [6:0]               map_index;
  logic [63:0]              map_data;
  logic                     completion_push;
  logic [1:0]               completion_status;
  logic                     credit_return;
  logic                     entry_completion_waiting;
  logic                     entry_completion_post;
  logic                     entry_completion_valid;
  logic [5:0]               entry_completion_agent;
  logic [7:0]               entry_completion_txn;
  logic [5:0]               entry_completion_opcode;
  logic [11:0]              entry_completion_attr;
  logic [1:0]               entry_completion_status;
  logic                     entry_completion_serve;
  logic                     release_header_valid;
  logic [6:0]               release_header_index;
  logic                     release_completion_valid;
  logic [6:0]               release_completion_index;

  // WINDOW TABLE: WAYS 0-1 IN MACRO 0, WAYS 2-3 IN MACRO 1
  for (genvar macro = 0; macro < 2; macro++) begin : g_table
    atg_sram_256x128 u_sram (
      .clk          (core_clk),
      .enable       (sram_enable),
      .write_enable (sram_write_enable),
      .address      (sram_address),
      .write_data   (sram_write_data[128*macro +: 128]),
      .read_data    (sram_read_data[128*macro +: 128])
    );
  end

  // LOOKUP PIPELINE
  atg_bank_lookup #(
    .DEPTH (PENDING_DEPTH)
  ) u_lookup (
    .clk                      (core_clk),
    .rst_n                    (core_rst_n),
    .req_in_valid             (req_in_valid),
    .req_in_kind              (req_in_kind),
    .req_in_lane              (req_in_lane),
    .req_in_wait              (req_in_wait),
    .req_in_opcode            (req_in_opcode),
    .req_in_agent             (req_in_agent),
    .req_in_txn               (req_in_txn),
    .req_in_attr              (req_in_attr),
    .req_in_requester         (req_in_requester),
    .req_in_requester_valid   (req_in_requester_valid),
    .req_in_tag               (req_in_tag),
    .req_in_set               (req_in_set),
    .req_in_offset            (req_in_offset),
    .maint_op                 (maint_op),
    .maint_node               (maint_node),
    .maint_frame              (maint_frame),
    .maint_perm               (maint_perm),
    .maint_inject_mode        (maint_inject_mode),
    .maint_inject_bit_a       (maint_inject_bit_a),
    .maint_inject_bit_b       (maint_inject_bit_b),
    .req_out_valid            (req_out_valid),
    .req_out_lane             (req_out_lane),
    .req_out_wait             (req_out_wait),
    .req_out_data             (req_out_data),
    .ecc_valid                (ecc_valid),
    .ecc_double               (ecc_double),
    .ecc_set                  (ecc_set),
    .ecc_way                  (ecc_way),
    .sram_enable              (sram_enable),
    .sram_write_enable        (sram_write_enable),
    .sram_address             (sram_address),
    .sram_read_data           (sram_read_data),
    .maint_start              (maint_start),
    .maint_start_op           (maint_start_op),
    .maint_start_set          (maint_start_set),
    .maint_start_tag          (maint_start_tag),
    .maint_start_node         (maint_start_node),
    .maint_start_frame        (maint_start_frame),
    .maint_start_perm         (maint_start_perm),
    .maint_start_inject_mode  (maint_start_inject_mode),
    .maint_start_inject_bit_a (maint_start_inject_bit_a),
    .maint_start_inject_bit_b (maint_start_inject_bit_b),
    .write_slot               (write_slot),
    .write_set                (write_set),
    .init_active              (init_active),
    .init_row                 (init_row),
    .fill_active              (fill_active),
    .fill_set                 (fill_set),
    .row_words                (row_words),
    .row_double               (row_double),
    .row_hit                  (row_hit),
    .row_plru                 (row_plru),
    .compare_replay           (compare_replay),
    .compare_set              (compare_set),
    .compare_tag              (compare_tag),
    .head_valid               (head_valid),
    .head_entry               (head_entry),
    .head_set                 (head_set),
    .head_tag                 (head_tag),
    .head_opcode              (head_opcode),
    .head_requester           (head_requester),
    .head_offset              (head_offset),
    .head_tag_index           (head_tag_index),
    .head_negative            (head_negative),
    .replay_issue             (replay_issue),
    .older_than_head          (older_than_head),
    .window_match             (window_match),
    .pending_park             (pending_park),
    .blocking                 (blocking),
    .outstanding              (outstanding),
    .free_entries             (free_entries),
    .freed                    (freed),
    .wb_valid                 (wb_valid),
    .wb_new                   (wb_new),
    .wb_outcome               (wb_outcome),
    .wb_entry                 (wb_entry),
    .wb_park                  (wb_park),
    .wb_send_miss             (wb_send_miss),
    .wb_behind                (wb_behind),
    .wb_set                   (wb_set),
    .wb_tag                   (wb_tag),
    .wb_opcode                (wb_opcode),
    .wb_agent                 (wb_agent),
    .wb_txn                   (wb_txn),
    .wb_attr                  (wb_attr),
    .wb_requester             (wb_requester),
    .wb_offset                (wb_offset),
    .wb_tag_index             (wb_tag_index),
    .tag_available            (tag_available),
    .tag_next                 (tag_next),
    .tag_take                 (tag_take),
    .map_write                (map_write),
    .map_index                (map_index),
    .map_data                 (map_data),
    .completion_push          (completion_push),
    .completion_status        (completion_status),
    .credit_return            (credit_return)
  );

  // MAINTENANCE
  atg_bank_fill u_fill (
    .clk                      (core_clk),
    .rst_n                    (core_rst_n),
    .maint_start              (maint_start),
    .maint_start_op           (maint_start_op),
    .maint_start_set          (maint_start_set),
    .maint_start_tag          (maint_start_tag),
    .maint_start_node         (maint_start_node),
    .maint_start_frame        (maint_start_frame),
    .maint_start_perm         (maint_start_perm),
    .maint_start_inject_mode  (maint_start_inject_mode),
    .maint_start_inject_bit_a (maint_start_inject_bit_a),
    .maint_start_inject_bit_b (maint_start_inject_bit_b),
    .row_words                (row_words),
    .row_double               (row_double),
    .row_hit                  (row_hit),
    .row_plru                 (row_plru),
    .write_slot               (write_slot),
    .write_set                (write_set),
    .write_data               (sram_write_data),
    .init_active              (init_active),
    .init_row                 (init_row),
    .fill_active              (fill_active),
    .fill_set                 (fill_set),
    .scan_valid               (scan_valid),
    .scan_negative            (scan_negative),
    .scan_set                 (scan_set),
    .scan_tag                 (scan_tag),
    .init_done                (init_done),
    .maint_busy               (maint_busy)
  );

  // PENDING QUEUE
  atg_bank_pending #(
    .DEPTH (PENDING_DEPTH)
  ) u_pending (
    .clk                      (core_clk),
    .rst_n                    (core_rst_n),
    .scan_en                  (scan_en),
    .compare_replay           (compare_replay),
    .compare_set              (compare_set),
    .compare_tag              (compare_tag),
    .older_than_head          (older_than_head),
    .window_match             (window_match),
    .pending_park             (pending_park),
    .blocking                 (blocking),
    .head_valid               (head_valid),
    .head_entry               (head_entry),
    .head_set                 (head_set),
    .head_tag                 (head_tag),
    .head_opcode              (head_opcode),
    .head_requester           (head_requester),
    .head_offset              (head_offset),
    .head_tag_index           (head_tag_index),
    .head_negative            (head_negative),
    .replay_issue             (replay_issue),
    .outstanding              (outstanding),
    .free_entries             (free_entries),
    .freed                    (freed),
    .wb_valid                 (wb_valid),
    .wb_new                   (wb_new),
    .wb_outcome               (wb_outcome),
    .wb_entry                 (wb_entry),
    .wb_park                  (wb_park),
    .wb_send_miss             (wb_send_miss),
    .wb_behind                (wb_behind),
    .wb_set                   (wb_set),
    .wb_tag                   (wb_tag),
    .wb_opcode                (wb_opcode),
    .wb_agent                 (wb_agent),
    .wb_txn                   (wb_txn),
    .wb_attr                  (wb_attr),
    .wb_requester             (wb_requester),
    .wb_offset                (wb_offset),
    .wb_tag_index             (wb_tag_index),
    .scan_valid               (scan_valid),
    .scan_negative            (scan_negative),
    .scan_set                 (scan_set),
    .scan_tag                 (scan_tag),
    .fill_active              (fill_active),
    .fill_set                 (fill_set),
    .replay_post              (replay_post),
    .completion_waiting       (entry_completion_waiting),
    .completion_post          (entry_completion_post),
    .completion_head_valid    (entry_completion_valid),
    .completion_head_agent    (entry_completion_agent),
    .completion_head_txn      (entry_completion_txn),
    .completion_head_opcode   (entry_completion_opcode),
    .completion_head_attr     (entry_completion_attr),
    .completion_head_status   (entry_completion_status),
    .completion_serve         (entry_completion_serve),
    .release_header_valid     (release_header_valid),
    .release_header_index     (release_header_index),
    .release_completion_valid (release_completion_valid),
    .release_completion_index (release_completion_index),
    .miss_valid               (miss_valid),
    .miss_ready               (miss_ready),
    .miss_tag                 (miss_tag),
    .miss_set                 (miss_set)
  );

  // TAGS, REVERSE MAP AND RESPONSES
  atg_bank_tags #(
    .PENDING_DEPTH (PENDING_DEPTH)
  ) u_tags (
    .clk                      (core_clk),
    .rst_n                    (core_rst_n),
    .scan_en                  (scan_en),
    .rsp_in_valid             (rsp_in_valid),
    .rsp_in_kind              (rsp_in_kind),
    .rsp_in_lane              (rsp_in_lane),
    .rsp_in_wait              (rsp_in_wait),
    .rsp_in_index             (rsp_in_index),
    .rsp_in_status            (rsp_in_status),
    .rsp_in_user              (rsp_in_user),
    .rsp_out_valid            (rsp_out_valid),
    .rsp_out_lane             (rsp_out_lane),
    .rsp_out_wait             (rsp_out_wait),
    .rsp_out_data             (rsp_out_data),
    .tag_available            (tag_available),
    .tag_next                 (tag_next),
    .tag_take                 (tag_take),
    .map_write                (map_write),
    .map_index                (map_index),
    .map_data                 (map_data),
    .completion_push          (completion_push),
    .completion_status        (completion_status),
    .credit_return            (credit_return),
    .entry_completion_waiting (entry_completion_waiting),
    .entry_completion_post    (entry_completion_post),
    .entry_completion_valid   (entry_completion_valid),
    .entry_completion_agent   (entry_completion_agent),
    .entry_completion_txn     (entry_completion_txn),
    .entry_completion_opcode  (entry_completion_opcode),
    .entry_completion_attr    (entry_completion_attr),
    .entry_completion_status  (entry_completion_status),
    .entry_completion_serve   (entry_completion_serve),
    .release_header_valid     (release_header_valid),
    .release_header_index     (release_header_index),
    .release_completion_valid (release_completion_valid),
    .release_completion_index (release_completion_index),
    .complete_post            (complete_post),
    .cq_credit                (cq_credit)
  );

endmodule
