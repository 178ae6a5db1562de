module tb_fabric_station (
  input  logic         clk,
  input  logic         model_reset,
  input  int           cycle,
  output logic [3:0]   west_req_valid,
  input  logic [3:0]   west_req_ready,
  output logic [319:0] west_req_data,
  input  logic [3:0]   west_rsp_valid,
  input  logic [159:0] west_rsp_data,
  output logic [3:0]   west_rsp_credit
);

  typedef struct packed {
    int          not_before;
    int          meta;
    logic [79:0] data;
  } request_t;

  // SETTINGS
  int         initial_credits [4];
  int         credit_delay_min;
  int         credit_delay_max;
  logic [3:0] withhold;                  // returns wait while set
  int         start_delay;               // cycles from reset release to the first credit

  // STATE
  request_t   queue [4][$];
  int         shown_meta [4];            // meta of the request on the pins
  int         returns [4][$];            // due cycles of owed credits
  int         owed_initial [4];
  int         granted [4];
  int         received [4];
  int         accepted [4];
  int         start_cycle;
  int         errors;
  logic [31:0] random_state;

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      initial_credits[lane] = 16;
      shown_meta[lane] = 0;
      owed_initial[lane] = 0;
      granted[lane] = 0;
      received[lane] = 0;
      accepted[lane] = 0;
    end
    credit_delay_min = 1;
    credit_delay_max = 4;
    withhold = '0;
    start_delay = 16;
    start_cycle = 0;
    errors = 0;
    random_state = 32'h2545_f491;
    west_req_valid = '0;
    west_req_data = '0;
    west_rsp_credit = '0;
  end

  function automatic int random_below(int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return (limit <= 1) ? 0 : int'(random_state % limit);
  endfunction

  function automatic int random_delay();
    return credit_delay_min + random_below(credit_delay_max - credit_delay_min + 1);
  endfunction

  // QUEUE ACCESS
  function automatic void push(int lane, logic [79:0] data, int not_before, int meta);
    request_t item;
    item.not_before = not_before;
    item.meta = meta;
    item.data = data;
    queue[lane].push_back(item);
  endfunction

  function automatic int depth(int lane);
    return queue[lane].size();
  endfunction

  function automatic int waiting();
    return queue[0].size() + queue[1].size() + queue[2].size() + queue[3].size();
  endfunction

  function automatic int held(int lane);
    return granted[lane] - received[lane];
  endfunction

  // Extra credits granted on top of the initial ones, returned like the others.
  function automatic void grant(int lane, int count);
    for (int i = 0; i < count; i++)
      returns[lane].push_back(cycle);
  endfunction

  // PORT BEHAVIOUR
  always @(posedge clk) begin
    logic [3:0]   valid_next;
    logic [319:0] data_next;
    logic [3:0]   credit_next;

    if (model_reset) begin
      for (int lane = 0; lane < 4; lane++) begin
        queue[lane].delete();
        returns[lane].delete();
        owed_initial[lane] = initial_credits[lane];
        granted[lane] = 0;
        received[lane] = 0;
        accepted[lane] = 0;
        shown_meta[lane] <= 0;
      end
      start_cycle = cycle + start_delay;
      west_req_valid <= '0;
      west_rsp_credit <= '0;
    end else begin
      valid_next = '0;
      data_next = west_req_data;
      credit_next = '0;

      for (int lane = 0; lane < 4; lane++) begin
        // requests taken by the gateway
        if (west_req_valid[lane] && west_req_ready[lane]) begin
          void'(queue[lane].pop_front());
          accepted[lane]++;
        end

        // responses spend credits
        if (west_rsp_valid[lane]) begin
          received[lane]++;
          if (received[lane] > granted[lane]) begin
            errors++;
            $display("BENCH FAIL cycle %0d: west response on lane %0d without a credit (granted %0d, received %0d)",
                     cycle, lane, granted[lane], received[lane]);
          end
          returns[lane].push_back(cycle + random_delay());
        end

        // one credit pulse per cycle at most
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

        // present the next request
        if (queue[lane].size() > 0 && queue[lane][0].not_before <= cycle) begin
          valid_next[lane] = 1'b1;
          data_next[80*lane +: 80] = queue[lane][0].data;
          shown_meta[lane] <= queue[lane][0].meta;
        end
      end

      west_req_valid <= valid_next;
      west_req_data <= data_next;
      west_rsp_credit <= credit_next;
    end
  end

endmodule
