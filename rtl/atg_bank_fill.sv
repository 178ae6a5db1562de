// Fill, negative fill and invalidate as a read-modify-write of one row, and the post-reset walk.
module atg_bank_fill (
  input  logic         clk,
  input  logic         rst_n,

  // START IN THE READ SLOT
  input  logic         maint_start,
  input  logic [1:0]   maint_start_op,
  input  logic [7:0]   maint_start_set,
  input  logic [15:0]  maint_start_tag,
  input  logic [9:0]   maint_start_node,
  input  logic [20:0]  maint_start_frame,
  input  logic [3:0]   maint_start_perm,
  input  logic [1:0]   maint_start_inject_mode,
  input  logic [5:0]   maint_start_inject_bit_a,
  input  logic [5:0]   maint_start_inject_bit_b,

  // ROW AS READ AND CORRECTED
  input  logic [255:0] row_words,
  input  logic [3:0]   row_double,
  input  logic [3:0]   row_hit,
  input  logic [2:0]   row_plru,

  // TABLE WRITE
  output logic         write_slot,
  output logic [7:0]   write_set,
  output logic [255:0] write_data,
  output logic         init_active,
  output logic [7:0]   init_row,

  // HAZARD AND REPLAY SCAN
  output logic         fill_active,
  output logic [7:0]   fill_set,
  output logic         scan_valid,
  output logic         scan_negative,
  output logic [7:0]   scan_set,
  output logic [15:0]  scan_tag,

  // STATUS
  output logic         init_done,
  output logic         maint_busy
);

  import atg_pkg::*;

  // OPERATION IN FLIGHT
  // Phase 1 is the cycle after the read slot, phase 3 the write slot, phase 5 the last cycle in which
  // a lookup issued before the write slot can still be resolving.
  logic [2:0]  phase;
  logic [1:0]  op;
  logic [7:0]  op_set;
  logic [15:0] op_tag;
  logic [9:0]  op_node;
  logic [20:0] op_frame;
  logic [3:0]  op_perm;
  logic [1:0]  op_inject_mode;
  logic [5:0]  op_bit_a;
  logic [5:0]  op_bit_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 3'd0;
    end else if (maint_start) begin
      phase <= 3'd1;
    end else if (phase == 3'd5) begin
      phase <= 3'd0;
    end else if (phase != 3'd0) begin
      phase <= phase + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op <= MAINT_FILL;
      op_set <= '0;
    end else if (maint_start) begin
      op <= maint_start_op;
      op_set <= maint_start_set;
    end
  end

  always_ff @(posedge clk) begin
    if (maint_start) begin
      op_tag <= maint_start_tag;
      op_node <= maint_start_node;
      op_frame <= maint_start_frame;
      op_perm <= maint_start_perm;
      op_inject_mode <= maint_start_inject_mode;
      op_bit_a <= maint_start_inject_bit_a;
      op_bit_b <= maint_start_inject_bit_b;
    end
  end

  assign fill_active = phase != 3'd0;
  assign fill_set = op_set;
  assign write_slot = phase == 3'd3;
  assign write_set = op_set;

  // PHASE 1: NEW ENTRY
  logic [63:0] encoded;
  logic [63:0] inject_flip;
  logic [63:0] new_word;

  atg_secded_encode u_encode (
    .data     ({1'b1, op_tag, op_node, op_frame, op_perm, 5'd0}),
    .codeword (encoded)
  );

  // injected bits are flipped after encoding so the next read sees one or two errors
  // the same position twice cancels out, as two flips of one bit do
  assign inject_flip = ((op_inject_mode == INJECT_SINGLE || op_inject_mode == INJECT_DOUBLE)
                        ? (64'd1 << op_bit_a) : 64'd0)
                     ^ ((op_inject_mode == INJECT_DOUBLE) ? (64'd1 << op_bit_b) : 64'd0);

  always_ff @(posedge clk) begin
    if (phase == 3'd1) begin
      new_word <= encoded ^ inject_flip;
    end
  end

  // PHASE 2: ROW BUILD
  // Fill way: the one holding the window, else the lowest invalid way, else the pseudo-LRU victim.
  logic [63:0] word [4];
  logic [3:0]  way_valid;
  logic [3:0]  way_free;
  logic [3:0]  way_drop;
  logic [3:0]  hit_first;
  logic [3:0]  free_first;
  logic [3:0]  victim;
  logic [3:0]  target;
  logic [255:0] row_next;

  for (genvar way = 0; way < 4; way++) begin : g_way
    assign word[way] = row_words[64*way +: 64];
    assign way_valid[way] = word[way][ENTRY_VALID] & ~row_double[way];
    assign way_free[way] = ~way_valid[way];
    assign way_drop[way] = (op == MAINT_INVALIDATE) & way_valid[way]
                         & (word[way][ENTRY_NODE_LOW +: NODE_BITS] == op_node);
    assign victim[way] = plru_victim(row_plru) == 2'(way);
  end

  assign hit_first = first_way(row_hit);
  assign free_first = first_way(way_free);

  always_comb begin
    if (op != MAINT_FILL) begin
      target = 4'd0;
    end else if (|row_hit) begin
      target = hit_first;
    end else if (|way_free) begin
      target = free_first;
    end else begin
      target = victim;
    end
  end

  // untouched ways go back corrected; a way with a double error goes back invalid
  for (genvar way = 0; way < 4; way++) begin : g_row
    always_comb begin
      if (target[way]) begin
        row_next[64*way +: 64] = new_word;
      end else if (row_double[way] || way_drop[way]) begin
        row_next[64*way +: 64] = 64'd0;
      end else begin
        row_next[64*way +: 64] = word[way];
      end
    end
  end

  // the write data stays zero from reset through the initialisation walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_data <= '0;
    end else if (phase == 3'd2) begin
      write_data <= row_next;
    end
  end

  // REPLAY SCAN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_valid <= 1'b0;
      scan_negative <= 1'b0;
      scan_set <= '0;
      scan_tag <= '0;
    end else begin
      scan_valid <= (phase == 3'd5) & (op != MAINT_INVALIDATE);
      scan_negative <= op == MAINT_NEGATIVE;
      scan_set <= op_set;
      scan_tag <= op_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      maint_busy <= 1'b0;
    end else begin
      maint_busy <= maint_start | fill_active;
    end
  end

  // INITIALISATION WALK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_row <= '0;
      init_done <= 1'b0;
    end else if (init_active) begin
      init_row <= init_row + 8'd1;
      if (init_row == 8'd255) begin
        init_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

endmodule
