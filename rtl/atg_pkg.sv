// Widths, field positions and small functions shared by the gateway RTL.
package atg_pkg;

  // EAST REQUEST KINDS
  localparam logic [1:0] KIND_TRANSLATED = 2'd0;
  localparam logic [1:0] KIND_DEFERRED = 2'd1;
  localparam logic [1:0] KIND_REPLAYED = 2'd2;
  localparam logic [1:0] KIND_REJECTED = 2'd3;

  // RESPONSE STATUS
  localparam logic [1:0] STATUS_OKAY = 2'd0;
  localparam logic [1:0] STATUS_RETRY = 2'd1;
  localparam logic [1:0] STATUS_FAULT = 2'd2;
  localparam logic [1:0] STATUS_UNMAPPED = 2'd3;

  // BANK SLOT KINDS
  localparam logic [1:0] SLOT_LOOKUP = 2'd0;
  localparam logic [1:0] SLOT_REPLAY = 2'd1;
  localparam logic [1:0] SLOT_MAINTENANCE = 2'd2;
  localparam logic RESPONSE_REWRITE = 1'b0;
  localparam logic RESPONSE_COMPLETION = 1'b1;

  // MAINTENANCE OPERATIONS
  localparam logic [1:0] MAINT_FILL = 2'd0;
  localparam logic [1:0] MAINT_NEGATIVE = 2'd1;
  localparam logic [1:0] MAINT_INVALIDATE = 2'd2;

  // ECC INJECTION MODES
  localparam logic [1:0] INJECT_NONE = 2'd0;
  localparam logic [1:0] INJECT_SINGLE = 2'd1;
  localparam logic [1:0] INJECT_DOUBLE = 2'd2;

  // OPERATIONS IN OPCODE[5:3]
  localparam logic [2:0] OPERATION_READ = 3'd0;
  localparam logic [2:0] OPERATION_WRITE = 3'd1;
  localparam logic [2:0] OPERATION_ATOMIC = 3'd2;

  // LOOKUP OUTCOMES INSIDE A BANK
  localparam logic [2:0] OUTCOME_TRANSLATED = 3'd0;
  localparam logic [2:0] OUTCOME_DEFERRED = 3'd1;
  localparam logic [2:0] OUTCOME_REJECTED = 3'd2;
  localparam logic [2:0] OUTCOME_REPLAYED = 3'd3;
  localparam logic [2:0] OUTCOME_REPLAY_FAULT = 3'd4;
  localparam logic [2:0] OUTCOME_NEGATIVE = 3'd5;
  localparam logic [2:0] OUTCOME_REDEFERRED = 3'd6;

  // ENTRY FIELD WIDTHS
  localparam int NODE_BITS = 10;
  localparam int FRAME_BITS = 21;
  localparam int PERM_BITS = 4;

  // WINDOW ENTRY FIELDS
  localparam int ENTRY_VALID = 63;
  localparam int ENTRY_TAG_LOW = 47;
  localparam int ENTRY_NODE_LOW = 37;
  localparam int ENTRY_FRAME_LOW = 16;
  localparam int ENTRY_PERM_LOW = 12;

  // ADDRESS HASH
  function automatic logic [10:0] window_fold(input logic [15:0] tag);
    return tag[10:0] ^ {6'd0, tag[15:11]};
  endfunction

  function automatic logic [10:0] window_index(input logic [26:0] window);
    return window[10:0] ^ window_fold(window[26:11]);
  endfunction

  // SEC-DED (64,57)
  // Data bit i takes the i-th Hamming position of 3 to 63 that is not a power of two, and check bit j
  // covers the positions with bit j set. Codeword bit 6 is the even parity of the other 63 bits.
  function automatic int secded_position(input int codeword_bit);
    int data_bit;
    int position;
    int result;
    data_bit = 7;
    result = 0;
    if (codeword_bit < 6) begin
      result = 1 << codeword_bit;
    end else begin
      for (position = 3; position < 64; position++) begin
        if ((position & (position - 1)) != 0) begin
          if (data_bit == codeword_bit) begin
            result = position;
          end
          data_bit++;
        end
      end
    end
    return result;
  endfunction

  function automatic logic [56:0] secded_check_mask(input int check);
    logic [56:0] mask;
    for (int data_bit = 0; data_bit < 57; data_bit++) begin
      mask[data_bit] = ((secded_position(data_bit + 7) >> check) & 1) == 1;
    end
    return mask;
  endfunction

  // PERMISSIONS
  function automatic logic permitted(input logic [5:0] opcode, input logic [3:0] perm);
    logic allowed;
    case (opcode[5:3])
      OPERATION_WRITE: allowed = perm[1];
      OPERATION_ATOMIC: allowed = perm[2];
      default: allowed = perm[0];
    endcase
    return allowed;
  endfunction

  // LOWEST OF FOUR WAYS
  function automatic logic [3:0] first_way(input logic [3:0] ways);
    return ways & ~{|ways[2:0], |ways[1:0], ways[0], 1'b0};
  endfunction

  // TREE PSEUDO-LRU
  // Bit 0 picks the pair to evict (0 = ways 0-1), bit 1 the way in ways 0-1, bit 2 the way in ways 2-3.
  function automatic logic [1:0] plru_victim(input logic [2:0] state);
    return state[0] ? {1'b1, state[2]} : {1'b0, state[1]};
  endfunction

  function automatic logic [2:0] plru_touch(input logic [2:0] state, input logic [1:0] way);
    logic [2:0] touched;
    touched = state;
    touched[0] = ~way[1];
    if (way[1]) begin
      touched[2] = ~way[0];
    end else begin
      touched[1] = ~way[0];
    end
    return touched;
  endfunction

endpackage
