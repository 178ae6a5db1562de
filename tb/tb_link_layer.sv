module tb_link_layer (
  input  logic         clk,
  input  logic         model_reset,
  input  int           cycle,
  input  logic [3:0]   east_req_valid,
  input  logic [319:0] east_req_data,
  output logic [3:0]   east_req_credit,
  output logic [3:0]   east_rsp_valid,
  input  logic [3:0]   east_rsp_ready,
  output logic [159:0] east_rsp_data
);

  localparam int FREE = 0;
  localparam int HELD = 1;                // deferred payload kept under the tag
  localparam int ANSWER = 2;              // translated, a response is owed

  typedef struct packed {
    int         due;
    logic [9:0] tag;
    logic [1:0] lane;
  } answer_t;

  // SETTINGS
  int         initial_credits [4];
  int         credit_delay_min;
  int         credit_delay_max;
  logic [3:0] withhold;
  int         start_delay;
  int         answer_delay_min;           // header to response offer, kept under the 116-cycle round trip
  int         answer_delay_max;
  int         lane_mode;                  // 0 same lane, 1 random lane, 2 rotating, 3 fixed lane
  int         fixed_lane;
  int         retry_percent;
  int         fault_percent;
  logic [7:0] hold_banks;                 // responses of these banks wait while set
  int         let_through [1024];         // held-bank responses allowed out, by tag

  // STATE
  int          tag_state [1024];
  answer_t     answers [$];
  logic [39:0] offers [4][$];
  int          returns [4][$];
  int          owed_initial [4];
  int          granted [4];
  int          received [4];
  int          responses [4];
  int          held_count;
  int          answer_count;
  int          next_lane;
  int          start_cycle;
  int          errors;
  logic [31:0] random_state;

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      initial_credits[lane] = 16;
      owed_initial[lane] = 0;
      granted[lane] = 0;
      received[lane] = 0;
      responses[lane] = 0;
    end
    for (int tag = 0; tag < 1024; tag++) begin
      tag_state[tag] = FREE;
      let_through[tag] = 0;
    end
    credit_delay_min = 1;
    credit_delay_max = 4;
    withhold = '0;
    start_delay = 16;
    answer_delay_min = 8;
    answer_delay_max = 40;
    lane_mode = 1;
    fixed_lane = 0;
    retry_percent = 5;
    fault_percent = 5;
    hold_banks = '0;
    held_count = 0;
    answer_count = 0;
    next_lane = 0;
    start_cycle = 0;
    errors = 0;
    random_state = 32'h9e37_79b9;
    east_req_credit = '0;
    east_rsp_valid = '0;
    east_rsp_data = '0;
  end

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    logic [31:0] word;
    word = random_word();
    return (limit <= 1) ? 0 : int'(word % limit);
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL cycle %0d: link: %s", cycle, text);
  endfunction

  function automatic int held(int lane);
    return granted[lane] - received[lane];
  endfunction

  function automatic int offered();
    return answers.size() + offers[0].size() + offers[1].size() + offers[2].size() + offers[3].size();
  endfunction

  function automatic void grant(int lane, int count);
    for (int i = 0; i < count; i++)
      returns[lane].push_back(cycle);
  endfunction

  // One response of a held bank goes out, the one owed for this tag.
  function automatic void release_tag(logic [9:0] tag);
    let_through[tag]++;
  endfunction

  // HEADERS
  function automatic void take_header(int lane, logic [79:0] header);
    logic [1:0] kind;
    logic [9:0] tag;
    answer_t    answer;
    kind = header[73:72];
    tag = header[61:52];
    case (kind)
      2'd0, 2'd2: begin
        if (kind == 2'd0 && tag_state[tag] != FREE)
          fail($sformatf("translated header on lane %0d under tag %03x that is still in use", lane, tag));
        if (kind == 2'd2 && tag_state[tag] != HELD)
          fail($sformatf("replayed header on lane %0d under tag %03x with no payload held", lane, tag));
        if (tag_state[tag] == HELD)
          held_count--;
        tag_state[tag] = ANSWER;
        answer_count++;
        answer.due = cycle + answer_delay_min + random_below(answer_delay_max - answer_delay_min + 1);
        answer.tag = tag;
        answer.lane = 2'(lane);
        answers.push_back(answer);
      end
      2'd1: begin
        if (tag_state[tag] == ANSWER)
          fail($sformatf("deferred header on lane %0d under tag %03x that awaits a response", lane, tag));
        if (tag_state[tag] == FREE)
          held_count++;
        tag_state[tag] = HELD;
      end
      default: begin
        if (header[0]) begin
          if (tag_state[tag] != HELD)
            fail($sformatf("rejected header with HELD on lane %0d under tag %03x with no payload held", lane, tag));
          else
            held_count--;
          tag_state[tag] = FREE;
        end
      end
    endcase
  endfunction

  function automatic logic [39:0] response_of(logic [9:0] tag);
    logic [1:0]  status;
    int          roll;
    logic [31:0] word;
    roll = random_below(100);
    status = 2'd0;
    if (roll < retry_percent)
      status = 2'd1;
    else if (roll < retry_percent + fault_percent)
      status = 2'd2;
    word = random_word();
    return {tag, status, word[5:0], word[11:6], word[31:16]};
  endfunction

  function automatic int lane_for(answer_t answer);
    int lane;
    case (lane_mode)
      0: lane = answer.lane;
      1: lane = random_below(4);
      2: begin
        lane = next_lane;
        next_lane = (next_lane + 1) % 4;
      end
      default: lane = fixed_lane;
    endcase
    return lane;
  endfunction

  // PORT BEHAVIOUR
  always @(posedge clk) begin
    logic [3:0]   valid_next;
    logic [159:0] data_next;
    logic [3:0]   credit_next;
    int           index;

    if (model_reset) begin
      for (int lane = 0; lane < 4; lane++) begin
        offers[lane].delete();
        returns[lane].delete();
        owed_initial[lane] = initial_credits[lane];
        granted[lane] = 0;
        received[lane] = 0;
        responses[lane] = 0;
      end
      for (int tag = 0; tag < 1024; tag++) begin
        tag_state[tag] = FREE;
        let_through[tag] = 0;
      end
      answers.delete();
      held_count = 0;
      answer_count = 0;
      start_cycle = cycle + start_delay;
      east_req_credit <= '0;
      east_rsp_valid <= '0;
    end else begin
      valid_next = '0;
      data_next = east_rsp_data;
      credit_next = '0;

      for (int lane = 0; lane < 4; lane++) begin
        // responses taken by the gateway free their tags
        if (east_rsp_valid[lane] && east_rsp_ready[lane]) begin
          tag_state[offers[lane][0][39:30]] = FREE;
          answer_count--;
          responses[lane]++;
          void'(offers[lane].pop_front());
        end

        // headers spend credits
        if (east_req_valid[lane]) begin
          received[lane]++;
          if (received[lane] > granted[lane])
            fail($sformatf("east header on lane %0d without a credit (granted %0d, received %0d)",
                           lane, granted[lane], received[lane]));
          returns[lane].push_back(cycle + credit_delay_min
                                  + random_below(credit_delay_max - credit_delay_min + 1));
          take_header(lane, east_req_data[80*lane +: 80]);
        end

        if (!withhold[lane] && cycle >= start_cycle) begin
          if (owed_initial[lane] > 0) begin
            owed_initial[lane]--;
            credit_next[lane] = 1'b1;
          end else if (returns[lane].size() > 0 && returns[lane][0] <= cycle) begin
            void'(returns[lane].pop_front());
            credit_next[lane] = 1'b1;
          end
        end
        if (credit_next[lane])
          granted[lane]++;
      end

      // due responses go to their lanes
      index = 0;
      while (index < answers.size()) begin
        if (answers[index].due <= cycle
            && (!hold_banks[answers[index].tag[9:7]] || let_through[answers[index].tag] > 0)) begin
          if (hold_banks[answers[index].tag[9:7]])
            let_through[answers[index].tag]--;
          offers[lane_for(answers[index])].push_back(response_of(answers[index].tag));
          answers.delete(index);
        end else begin
          index++;
        end
      end

      for (int lane = 0; lane < 4; lane++) begin
        if (offers[lane].size() > 0) begin
          valid_next[lane] = 1'b1;
          data_next[40*lane +: 40] = offers[lane][0];
        end
      end

      east_req_credit <= credit_next;
      east_rsp_valid <= valid_next;
      east_rsp_data <= data_next;
    end
  end

endmodule
