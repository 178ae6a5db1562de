module tb_fill_walker (
  input  logic        clk,
  input  logic        model_reset,
  input  int          cycle,
  input  logic        fill_req_valid,
  output logic        fill_req_ready,
  input  logic [26:0] fill_req_window,
  output logic        fill_rsp_valid,
  input  logic        fill_rsp_ready,
  output logic [26:0] fill_rsp_window,
  output logic        fill_rsp_found,
  output logic [9:0]  fill_rsp_node,
  output logic [20:0] fill_rsp_frame,
  output logic [3:0]  fill_rsp_perm
);

  typedef struct packed {
    int          due;
    logic [26:0] window;
  } walk_t;

  // SETTINGS
  int  ready_percent;
  int  delay_min;
  int  delay_max;
  int  duplicate_percent;                 // a second, unrequested fill of the same window
  bit  hold_all;
  bit  held_windows [logic [26:0]];

  // PAGE TABLE {found, node, frame, perm}
  logic [35:0] page [logic [26:0]];

  // STATE
  walk_t       walks [$];
  int          requests;
  int          fills;
  int          errors;
  logic [31:0] random_state;

  initial begin
    ready_percent = 80;
    delay_min = 4;
    delay_max = 30;
    duplicate_percent = 0;
    hold_all = 0;
    requests = 0;
    fills = 0;
    errors = 0;
    random_state = 32'h6a09_e667;
    fill_req_ready = 1'b0;
    fill_rsp_valid = 1'b0;
    fill_rsp_window = '0;
    fill_rsp_found = 1'b0;
    fill_rsp_node = '0;
    fill_rsp_frame = '0;
    fill_rsp_perm = '0;
  end

  function automatic int random_below(int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return (limit <= 1) ? 0 : int'(random_state % limit);
  endfunction

  // PAGE TABLE ACCESS
  function automatic void map(logic [26:0] window, logic found, logic [9:0] node, logic [20:0] frame,
                              logic [3:0] perm);
    page[window] = {found, node, frame, perm};
  endfunction

  function automatic logic [35:0] lookup(logic [26:0] window);
    if (page.exists(window))
      return page[window];
    return '0;
  endfunction

  function automatic void hold_window(logic [26:0] window);
    held_windows[window] = 1;
  endfunction

  function automatic void release_window(logic [26:0] window);
    if (held_windows.exists(window))
      held_windows.delete(window);
  endfunction

  // A fill nobody asked for, written into the table like any other.
  function automatic void offer(logic [26:0] window);
    walk_t walk;
    walk.due = cycle;
    walk.window = window;
    walks.push_back(walk);
  endfunction

  function automatic int outstanding();
    return walks.size() + (fill_rsp_valid ? 1 : 0);
  endfunction

  // PORT BEHAVIOUR
  always @(posedge clk) begin
    walk_t       walk;
    logic [35:0] entry;
    int          index;

    if (model_reset) begin
      walks.delete();
      requests = 0;
      fills = 0;
      fill_req_ready <= 1'b0;
      fill_rsp_valid <= 1'b0;
    end else begin
      if (fill_req_valid && fill_req_ready) begin
        requests++;
        walk.due = cycle + delay_min + random_below(delay_max - delay_min + 1);
        walk.window = fill_req_window;
        walks.push_back(walk);
        if (random_below(100) < duplicate_percent) begin
          walk.due = walk.due + 1 + random_below(8);
          walks.push_back(walk);
        end
      end
      fill_req_ready <= random_below(100) < ready_percent;

      if (fill_rsp_valid && fill_rsp_ready) begin
        fills++;
        fill_rsp_valid <= 1'b0;
      end else if (fill_rsp_valid) begin
        // A fill still waiting for the port follows the page table, so that one offered across the
        // start of an invalidate reflects it.
        entry = lookup(fill_rsp_window);
        fill_rsp_found <= entry[35];
        fill_rsp_node <= entry[34:25];
        fill_rsp_frame <= entry[24:4];
        fill_rsp_perm <= entry[3:0];
      end

      if (!fill_rsp_valid || fill_rsp_ready) begin
        index = 0;
        while (index < walks.size()) begin
          if (!hold_all && walks[index].due <= cycle && !held_windows.exists(walks[index].window))
            break;
          index++;
        end
        if (index < walks.size()) begin
          entry = lookup(walks[index].window);
          fill_rsp_valid <= 1'b1;
          fill_rsp_window <= walks[index].window;
          fill_rsp_found <= entry[35];
          fill_rsp_node <= entry[34:25];
          fill_rsp_frame <= entry[24:4];
          fill_rsp_perm <= entry[3:0];
          walks.delete(index);
        end
      end
    end
  end

endmodule
