// Bank slot calendars, lane ready rule, lane credits and token bubbles for one end of the spine.
module atg_slot_scheduler (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        all_ready,

  // INPUT PINS
  input  logic [3:0]  in_valid,
  input  logic [11:0] in_bank,                    // bank of each lane, from the input path
  output logic [3:0]  in_ready,                   // select between registers
  output logic [3:0]  in_take,                    // accepted this cycle

  // FLOW CONTROL
  input  logic [3:0]  credit_return,              // one output credit back per pulse
  input  logic [7:0]  post,                       // one more token wanted for the bank
  input  logic        reserve_valid,              // maintenance slots at +6 and +9
  input  logic [2:0]  reserve_bank,
  input  logic [7:0]  limit_ok,                   // [j]: j+1 more acceptances fit

  // STAGE 1 (items accepted last cycle)
  output logic [3:0]  stage_token,
  output logic [11:0] stage_bank,
  output logic [3:0]  stage_landed,               // dispatches in this cycle
  output logic [3:0]  stage_pending,              // goes to the lane queue
  output logic [7:0]  stage_wait                  // dispatch slot minus this cycle
);

  // Cycle t is the current cycle and a slot is the cycle in which an item loads its
  // dispatch register. cal[j][b] marks slot t+j of bank b as taken (j = 1..8).
  //
  // An item accepted in t lands in slot t+1 when its lane may dispatch in t+1, the bank's
  // slot t+1 is free, and no lane ranked above it in t has an item for that bank. This is
  // decided from the pins and registered. Every other item is pending: in t+1 the chain
  // places it, in the rank order of t, on the earliest free slot in t+2..t+4 that its lane
  // allows. Landing and chain together make the greedy rank-order assignment.
  //
  // The ready rule for t+1 is computed in t from the calendar after this cycle's chain and
  // a short test on the pins. In a clean cycle every acceptance lands in t+1 and the rule
  // is exact. In any other cycle each accepted lane is assumed to end its window at t+4, and
  // every acceptance is assumed to take a slot of every bank in t+2..t+4. The rule then
  // never grants more than the exact one, so the wait bound of 3 holds. The clean test is
  // registered beside both outcomes, and the ready output selects between them.

  // STATE
  logic [7:0]  cal [1:8];
  logic [7:0]  reserve_mask;                      // maintenance slots booked this cycle
  logic [3:0]  allow [4];                         // [j]: the lane may dispatch in slot t+j
  logic [3:0]  ready_clean_q;                     // ready if t-1 was clean
  logic [3:0]  ready_dirty_q;
  logic [3:0]  token_clean_q;
  logic [3:0]  token_dirty_q;
  logic        clean_q;
  logic [3:0]  ready_q;
  logic [1:0]  rank_base;                         // lane ranked first in t
  logic [1:0]  stage_base;                        // lane ranked first in t-1
  logic        all_ready_q;
  logic [5:0]  credit [4];
  logic [7:0]  post_q;
  logic [5:0]  post_count [8];                    // a bank posts at most 36 ahead
  logic [2:0]  token_pointer;
  logic [3:0]  token_q;                           // bubble lane of t
  logic [2:0]  token_bank_q;

  assign ready_q = clean_q ? ready_clean_q : ready_dirty_q;
  assign token_q = clean_q ? token_clean_q : token_dirty_q;

  // CHAIN: SLOTS OF THE PENDING ITEMS
  logic [1:0]  chain_lane [4];
  logic [3:0]  chain_valid;
  logic [2:0]  chain_bank [4];
  logic [3:1]  chain_avail [4];
  logic [3:1]  chain_slot [4];                    // one-hot slot t+1..t+3, rank order
  logic [3:0]  same [4];                          // [r][m]: ranks r and m are pending for one bank
  logic [3:1]  lane_slot [4];

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      chain_lane[r] = stage_base + 2'(r);
      chain_valid[r] = stage_pending[chain_lane[r]];
      chain_bank[r] = stage_bank[3*chain_lane[r] +: 3];
      for (int j = 1; j < 4; j++) begin
        chain_avail[r][j] = ~cal[j][chain_bank[r]] & allow[chain_lane[r]][j];
      end
    end
    for (int r = 0; r < 4; r++) begin
      for (int m = 0; m < 4; m++) begin
        same[r][m] = chain_valid[m] & (chain_bank[m] == chain_bank[r]);
      end
    end
  end

  // Each rank takes the earliest slot left by the ranks above it.
  logic [3:1]  slot_0;
  logic [3:1]  slot_1;
  logic [3:1]  slot_2;
  logic [3:1]  slot_3;

  always_comb begin
    slot_0 = first_slot(chain_avail[0]) & {3{chain_valid[0]}};
    slot_1 = first_slot(chain_avail[1] & ~(slot_0 & {3{same[1][0]}})) & {3{chain_valid[1]}};
    slot_2 = first_slot(chain_avail[2] & ~(slot_0 & {3{same[2][0]}}) & ~(slot_1 & {3{same[2][1]}})) & {3{chain_valid[2]}};
    slot_3 = first_slot(chain_avail[3] & ~(slot_0 & {3{same[3][0]}}) & ~(slot_1 & {3{same[3][1]}}) & ~(slot_2 & {3{same[3][2]}})) & {3{chain_valid[3]}};
    chain_slot[0] = slot_0;
    chain_slot[1] = slot_1;
    chain_slot[2] = slot_2;
    chain_slot[3] = slot_3;
    for (int l = 0; l < 4; l++) begin
      lane_slot[l] = chain_slot[2'(l) - stage_base];
      stage_wait[2*l] = lane_slot[l][1] | lane_slot[l][3];
      stage_wait[2*l+1] = lane_slot[l][2] | lane_slot[l][3];
    end
  end

  function automatic logic [3:1] first_slot(input logic [3:1] avail);
    first_slot = avail & ~{avail[2:1], 1'b0} & ~{avail[1], 2'b00};
  endfunction

  // REGISTERED PART OF THE READY RULE
  // fit[x][n-1]: every bank has at least n free slots in t+x..t+5 after the chain.
  logic [3:0]  bank_free [8];                     // slots t+2..t+5
  logic [3:0]  fit [2:4];
  logic        fit_5;

  always_comb begin
    for (int x = 2; x <= 4; x++) begin
      fit[x] = '1;
    end
    fit_5 = 1'b1;
    for (int b = 0; b < 8; b++) begin
      for (int j = 0; j < 4; j++) begin
        bank_free[b][j] = ~cal[j+2][b];
      end
      for (int r = 0; r < 4; r++) begin
        if (chain_bank[r] == 3'(b)) begin
          bank_free[b][0] = bank_free[b][0] & ~chain_slot[r][2];
          bank_free[b][1] = bank_free[b][1] & ~chain_slot[r][3];
        end
      end
      fit[2] = fit[2] & at_least(bank_free[b]);
      fit[3] = fit[3] & at_least({1'b0, bank_free[b][3:1]});
      fit[4] = fit[4] & at_least({2'b00, bank_free[b][3:2]});
      fit_5 = fit_5 & bank_free[b][3];
    end
  end

  // Per lane: rank in t+1 (0 = first) and window start when it accepts nothing in t.
  logic [1:0]  rank_next [4];
  logic [3:0]  land_eligible;                     // the lane may dispatch in t+1
  logic [15:0] fit_idle [4];                      // fit of the lane's own window, padded
  logic [15:0] fit_land;
  logic        ok_clean_accept [4];
  logic        ok_clean_idle [4];
  logic        ok_dirty_accept [4];
  logic [4:0]  ok_dirty_idle [4];                 // by number of acceptances in t
  logic [4:0]  ok_limit [4];                      // by number of requests accepted in t

  always_comb begin
    fit_land = {12'd0, fit[2]};
    for (int l = 0; l < 4; l++) begin
      rank_next[l] = 2'(l) - rank_base - 2'd1;
      land_eligible[l] = allow[l][1] & ~stage_pending[l];
      if (stage_pending[l] && lane_slot[l][1]) begin
        fit_idle[l] = {12'd0, fit[2]};
      end else if (stage_pending[l] && lane_slot[l][2]) begin
        fit_idle[l] = {12'd0, fit[3]};
      end else if (stage_pending[l]) begin
        fit_idle[l] = {12'd0, fit[4]};
      end else if (allow[l][2]) begin
        fit_idle[l] = {12'd0, fit[2]};
      end else if (allow[l][3]) begin
        fit_idle[l] = {12'd0, fit[3]};
      end else begin
        fit_idle[l] = {12'd0, fit[4]};
      end
      ok_clean_accept[l] = fit_land[4'(rank_next[l])];
      ok_clean_idle[l] = fit_idle[l][4'(rank_next[l])];
      ok_dirty_accept[l] = (rank_next[l] == 2'd0) & fit_5;
      for (int n = 0; n < 5; n++) begin
        ok_dirty_idle[l][n] = fit_idle[l][4'(rank_next[l]) + 4'(n)];
        ok_limit[l][n] = limit_ok[3'(rank_next[l]) + 3'(n)];
      end
    end
  end

  // INPUT-PATH PART OF THE RULE
  // A token lane has no request on its pins, so its bank comes from a register. Pin banks
  // are compared with each other and with the token bank directly, keeping a select off
  // the input path.
  logic [3:0]  accept;                            // request or token takes a slot
  logic [2:0]  accept_bank [4];
  logic [7:0]  busy_next;                         // slot t+1 taken after the chain
  logic [3:0]  same_pin [4];                      // [l][m]: pin banks of lanes l and m match
  logic [3:0]  same_token;                        // pin bank of lane m matches the token bank
  logic        token_clean;
  logic        collide;                           // two acceptances share a bank
  logic        blocked;                           // an acceptance cannot take t+1
  logic [3:0]  accept_at_least;                   // [i]: more than i acceptances
  logic [3:0]  take_at_least;                     // [i]: more than i requests
  logic [3:0]  has_one;
  logic [3:0]  has_two;
  logic [3:0]  rule_clean;
  logic [3:0]  rule_dirty;

  always_comb begin
    in_take = in_valid & ready_q;
    accept = in_take | token_q;
    for (int l = 0; l < 4; l++) begin
      accept_bank[l] = token_q[l] ? token_bank_q : in_bank[3*l +: 3];
    end
    for (int b = 0; b < 8; b++) begin
      busy_next[b] = cal[1][b];
      for (int r = 0; r < 4; r++) begin
        busy_next[b] = busy_next[b] | (chain_slot[r][1] & (chain_bank[r] == 3'(b)));
      end
    end
    for (int l = 0; l < 4; l++) begin
      for (int m = 0; m < 4; m++) begin
        same_pin[l][m] = in_bank[3*l +: 3] == in_bank[3*m +: 3];
      end
      same_token[l] = in_bank[3*l +: 3] == token_bank_q;
    end

    token_clean = ~(|(token_q & ~land_eligible)) & ~busy_next[token_bank_q];
    blocked = (|token_q) & ~token_clean;
    collide = 1'b0;
    for (int l = 0; l < 4; l++) begin
      if (in_take[l] && (!land_eligible[l] || busy_next[in_bank[3*l +: 3]])) begin
        blocked = 1'b1;
      end
      if (in_take[l] && (|token_q) && same_token[l]) begin
        collide = 1'b1;
      end
      for (int m = l + 1; m < 4; m++) begin
        if (in_take[l] && in_take[m] && same_pin[l][m]) begin
          collide = 1'b1;
        end
      end
    end

    accept_at_least = at_least(accept);
    take_at_least = at_least(in_take);

    // Both outcomes are registered with the clean test, the last input to settle, and the
    // select between them follows the registers.
    for (int l = 0; l < 4; l++) begin
      has_one[l] = (credit[l] != 6'd0) | credit_return[l];
      has_two[l] = (credit[l] > 6'd1) | ((credit[l] != 6'd0) & credit_return[l]);
      if (accept[l]) begin
        rule_clean[l] = ok_clean_accept[l] & has_two[l];
        rule_dirty[l] = ok_dirty_accept[l] & has_two[l];
      end else begin
        rule_clean[l] = ok_clean_idle[l] & has_one[l];
        rule_dirty[l] = select_count(ok_dirty_idle[l], accept_at_least) & has_one[l];
      end
      rule_clean[l] = rule_clean[l] & select_count(ok_limit[l], take_at_least) & all_ready_q;
      rule_dirty[l] = rule_dirty[l] & select_count(ok_limit[l], take_at_least) & all_ready_q;
    end
  end

  function automatic logic [3:0] at_least(input logic [3:0] bits);
    at_least[0] = |bits;
    at_least[1] = (bits[0] & (|bits[3:1])) | (bits[1] & (|bits[3:2])) | (bits[2] & bits[3]);
    at_least[2] = (bits[0] & bits[1] & (bits[2] | bits[3])) | (bits[2] & bits[3] & (bits[0] | bits[1]));
    at_least[3] = &bits;
  endfunction

  // ok[n] for n items counted, n given as a thermometer; ok falls with n.
  function automatic logic select_count(input logic [4:0] ok, input logic [3:0] count);
    select_count = ok[0] & (~count[0] | ok[1]) & (~count[1] | ok[2]) & (~count[2] | ok[3]) & (~count[3] | ok[4]);
  endfunction

  // LANDING
  // The first-ranked eligible acceptance of each surely free bank takes slot t+1. The
  // token lane is ranked first, so it lands whenever the token is clean.
  logic [1:0]  rank_now [4];
  logic [3:0]  land;
  logic [7:0]  land_bank;

  always_comb begin
    land_bank = '0;
    for (int l = 0; l < 4; l++) begin
      rank_now[l] = 2'(l) - rank_base;
    end
    for (int l = 0; l < 4; l++) begin
      if (token_q[l]) begin
        land[l] = token_clean;
      end else begin
        land[l] = in_take[l] & land_eligible[l] & ~busy_next[in_bank[3*l +: 3]];
        if ((|token_q) && token_clean && same_token[l]) begin
          land[l] = 1'b0;
        end
        for (int m = 0; m < 4; m++) begin
          if ((rank_now[m] < rank_now[l]) && in_take[m] && land_eligible[m] && same_pin[l][m]) begin
            land[l] = 1'b0;
          end
        end
      end
      land_bank[accept_bank[l]] = land_bank[accept_bank[l]] | land[l];
    end
  end

  // TOKENS
  // A token goes to the lane ranked first in t+1 when the rule would make it ready; the
  // lane stays not ready in t+1 and the token is its item.
  logic [7:0]  post_waiting;
  logic [7:0]  post_order;
  logic [2:0]  token_pick;
  logic        token_want;
  logic [3:0]  token_lane;

  always_comb begin
    // The token placed for t is still in its bank's count.
    for (int b = 0; b < 8; b++) begin
      post_waiting[b] = (post_count[b] > 6'd1) | ((post_count[b] == 6'd1) & ~((|token_q) & (token_bank_q == 3'(b))));
    end
    post_order = 8'(16'({post_waiting, post_waiting}) >> token_pointer);
    token_pick = token_pointer;
    for (int i = 7; i >= 0; i--) begin
      if (post_order[i]) begin
        token_pick = token_pointer + 3'(i);
      end
    end
    token_want = |post_waiting;
    for (int l = 0; l < 4; l++) begin
      token_lane[l] = token_want & (rank_next[l] == 2'd0);
    end
  end

  // NEXT LANE WINDOWS
  logic [3:0]  allow_next [4];

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      if (stage_pending[l]) begin
        allow_next[l] = {1'b1, lane_slot[l][1] | lane_slot[l][2], lane_slot[l][1], 1'b0};
      end else if (land[l]) begin
        allow_next[l] = 4'b1110;
      end else begin
        allow_next[l] = {1'b1, allow[l][3:1]};
      end
    end
  end

  // MAINTENANCE BOOKING
  // The booked bank number comes from unreset data, so it is decoded only when the booking is valid.
  assign reserve_mask = reserve_valid ? (8'd1 << reserve_bank) : 8'd0;

  // STATE UPDATE
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int j = 1; j <= 8; j++) begin
        cal[j] <= '0;
      end
      for (int l = 0; l < 4; l++) begin
        allow[l] <= '1;
        credit[l] <= '0;
      end
      for (int b = 0; b < 8; b++) begin
        post_count[b] <= '0;
      end
      ready_clean_q <= '0;
      ready_dirty_q <= '0;
      token_clean_q <= '0;
      token_dirty_q <= '0;
      clean_q <= 1'b1;
      rank_base <= '0;
      stage_base <= '0;
      all_ready_q <= 1'b0;
      post_q <= '0;
      token_pointer <= '0;
      token_bank_q <= '0;
      stage_token <= '0;
      stage_bank <= '0;
      stage_landed <= '0;
      stage_pending <= '0;
    end else begin
      for (int j = 1; j <= 7; j++) begin
        cal[j] <= cal[j+1];
      end
      for (int r = 0; r < 4; r++) begin
        for (int j = 2; j <= 3; j++) begin
          if (chain_slot[r][j]) begin
            cal[j-1][chain_bank[r]] <= 1'b1;
          end
        end
      end
      cal[5] <= cal[6] | reserve_mask;
      cal[8] <= reserve_mask;
      for (int l = 0; l < 4; l++) begin
        allow[l] <= allow_next[l];
        credit[l] <= credit[l] + 6'(credit_return[l]) - 6'(accept[l]);
      end
      for (int b = 0; b < 8; b++) begin
        post_count[b] <= post_count[b] + 6'(post_q[b]) - 6'((|token_q) && (token_bank_q == 3'(b)));
      end
      ready_clean_q <= rule_clean & ~token_lane;
      ready_dirty_q <= rule_dirty & ~token_lane;
      token_clean_q <= rule_clean & token_lane;
      token_dirty_q <= rule_dirty & token_lane;
      clean_q <= ~collide & ~blocked;
      rank_base <= rank_base + 2'd1;
      stage_base <= rank_base;
      all_ready_q <= all_ready;
      post_q <= post;
      if (|token_q) begin
        token_pointer <= token_bank_q + 3'd1;
      end
      token_bank_q <= token_pick;
      stage_token <= token_q;
      stage_landed <= land;
      stage_pending <= accept & ~land;
      for (int l = 0; l < 4; l++) begin
        stage_bank[3*l +: 3] <= accept_bank[l];
      end
    end
  end

  assign in_ready = ready_q;

  // CHECKS
  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      for (int r = 0; r < 4; r++) begin
        assert (!chain_valid[r] || (chain_slot[r] != 3'b000))
          else $error("scheduler: pending item found no slot within its wait bound");
      end
      for (int b = 0; b < 8; b++) begin
        for (int j = 1; j <= 3; j++) begin
          assert ($countones({cal[j][b], chain_slot[0][j] && (chain_bank[0] == 3'(b)), chain_slot[1][j] && (chain_bank[1] == 3'(b)), chain_slot[2][j] && (chain_bank[2] == 3'(b)), chain_slot[3][j] && (chain_bank[3] == 3'(b))}) <= 1)
            else $error("scheduler: bank %0d slot +%0d booked twice", b, j);
        end
        assert (!(cal[1][b] && (land_bank[b])))
          else $error("scheduler: landing on a booked slot");
      end
      assert (!reserve_valid || !cal[6][reserve_bank])
        else $error("scheduler: maintenance slot already booked");
      for (int b = 0; b < 8; b++) begin
        assert (!(post_q[b] && (post_count[b] == 6'd63)))
          else $error("scheduler: token count of bank %0d overflows", b);
      end
      for (int l = 0; l < 4; l++) begin
        assert (!accept[l] || has_one[l])
          else $error("scheduler: lane %0d accepted without a credit", l);
      end
    end
  end

endmodule
