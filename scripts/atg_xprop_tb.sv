// Four-state bench that holds every control output of the top to known values after reset.
`timescale 1ps/100fs
module atg_xprop_tb;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  always #470.5 core_clk = ~core_clk;
  always @(posedge core_clk) cfg_clk <= ~cfg_clk;

  // PORTS
  logic [3:0]   west_req_valid = '0;
  logic [3:0]   west_req_ready;
  logic [319:0] west_req_data = '0;
  logic [3:0]   west_rsp_valid;
  logic [159:0] west_rsp_data;
  logic [3:0]   west_rsp_credit = '0;
  logic [3:0]   east_req_valid;
  logic [319:0] east_req_data;
  logic [3:0]   east_req_credit = '0;
  logic [3:0]   east_rsp_valid = '0;
  logic [3:0]   east_rsp_ready;
  logic [159:0] east_rsp_data = '0;
  logic         fill_req_valid;
  logic         fill_req_ready = 1'b1;
  logic [26:0]  fill_req_window;
  logic         fill_rsp_valid = 1'b0;
  logic         fill_rsp_ready;
  logic [26:0]  fill_rsp_window = '0;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b1;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b1;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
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
    .fill_rsp_found  (1'b1),
    .fill_rsp_node   (10'd3),
    .fill_rsp_frame  (21'h1234),
    .fill_rsp_perm   (4'b0111),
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
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (40'd0),
    .scan_out        (scan_out)
  );

  // CONTROL OUTPUTS
  // Names and values side by side, so that a report can name the unknown output
  localparam int OUTPUTS = 13;
  logic [3:0] control [OUTPUTS];
  string names [OUTPUTS] = '{"west_req_ready", "west_rsp_valid", "east_req_valid", "east_rsp_ready",
                             "fill_req_valid", "fill_rsp_ready", "axi_awready", "axi_wready", "axi_bvalid",
                             "axi_bresp", "axi_arready", "axi_rvalid", "axi_rresp"};
  always_comb begin
    control[0] = west_req_ready;
    control[1] = west_rsp_valid;
    control[2] = east_req_valid;
    control[3] = east_rsp_ready;
    control[4] = {3'b000, fill_req_valid};
    control[5] = {3'b000, fill_rsp_ready};
    control[6] = {3'b000, axi_awready};
    control[7] = {3'b000, axi_wready};
    control[8] = {3'b000, axi_bvalid};
    control[9] = {2'b00, axi_bresp};
    control[10] = {3'b000, axi_arready};
    control[11] = {3'b000, axi_rvalid};
    control[12] = {2'b00, axi_rresp};
  end

  // The check starts a few cycles after the release, once the synchronisers and the banks' reset
  // registers have passed it on.
  int cycle = 0;
  int release_cycle = 1 << 30;
  int checked = 0;
  int unknown = 0;
  int first_unknown [OUTPUTS];
  int unknown_cycles [OUTPUTS];
  always @(negedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle >= release_cycle + 4) begin
      checked <= checked + 1;
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(control[index])) begin
          if (unknown_cycles[index] == 0) begin
            first_unknown[index] = cycle - release_cycle;
          end
          unknown_cycles[index]++;
          unknown++;
        end
      end
    end
  end

  // LINK, FABRIC AND WALKER
  // Credits come back one a cycle per lane after reset, then one for each transfer. Each translated or
  // replayed east header is answered with a response on its own lane, and each fill request with a fill
  // of that window.
  int west_credits = 0;
  int east_credits = 0;
  logic [9:0] tags [$];
  logic [1:0] lanes [$];
  logic [26:0] windows [$];
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      west_rsp_credit <= '0;
      east_req_credit <= '0;
      east_rsp_valid <= '0;
      fill_rsp_valid <= 1'b0;
      west_credits <= 0;
      east_credits <= 0;
    end else begin
      west_rsp_credit <= ((west_credits < 8) ? 4'hf : 4'h0) | west_rsp_valid;
      east_req_credit <= ((east_credits < 8) ? 4'hf : 4'h0) | east_req_valid;
      west_credits <= west_credits + 1;
      east_credits <= east_credits + 1;
      if ((east_rsp_valid & east_rsp_ready) != 0 || east_rsp_valid == 0) begin
        east_rsp_valid <= '0;
        if (tags.size() > 0) begin
          east_rsp_valid[lanes[0]] <= 1'b1;
          east_rsp_data[40 * lanes[0] +: 40] <= {tags[0], 2'd0, 6'd0, 6'd9, 16'd0};
          void'(tags.pop_front());
          void'(lanes.pop_front());
        end
      end
      if (fill_rsp_valid && fill_rsp_ready) begin
        fill_rsp_valid <= 1'b0;
      end else if (!fill_rsp_valid && windows.size() > 0) begin
        fill_rsp_valid <= 1'b1;
        fill_rsp_window <= windows.pop_front();
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (east_req_valid[lane] && east_req_data[80 * lane + 72] == 1'b0) begin
        tags.push_back(east_req_data[80 * lane + 52 +: 10]);
        lanes.push_back(lane[1:0]);
      end
    end
    if (fill_req_valid && fill_req_ready) begin
      windows.push_back(fill_req_window);
    end
  end

  // REQUESTS
  // Agent 0 on every lane, windows spread over the banks, one request a lane per cycle while ready
  int sent = 0;
  int headers = 0;
  int responses = 0;
  always @(posedge core_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      headers += int'(east_req_valid[lane] === 1'b1);
      responses += int'(west_rsp_valid[lane] === 1'b1);
    end
    if (!core_rst_n) begin
      west_req_valid <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (west_req_valid[lane] && west_req_ready[lane]) begin
          sent <= sent + 1;
        end
      end
      if (release_cycle < cycle && cycle > release_cycle + 330 && cycle < release_cycle + 420) begin
        west_req_valid <= 4'hf;
        for (int lane = 0; lane < 4; lane++) begin
          west_req_data[80 * lane +: 80] <= {6'd0, 6'd0, 8'(cycle), 27'(cycle * 4 + lane), 21'h40, 12'h0};
        end
      end else begin
        west_req_valid <= '0;
      end
    end
  end

  // AXI
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge cfg_clk);
    axi_awvalid <= 1'b1;
    axi_awaddr <= address;
    axi_wvalid <= 1'b1;
    axi_wdata <= data;
    axi_wstrb <= 4'hf;
    fork
      begin
        do @(posedge cfg_clk); while (!axi_awready);
        axi_awvalid <= 1'b0;
      end
      begin
        do @(posedge cfg_clk); while (!axi_wready);
        axi_wvalid <= 1'b0;
      end
    join
    do @(posedge cfg_clk); while (!axi_bvalid);
  endtask

  task automatic axi_read(input logic [11:0] address);
    @(posedge cfg_clk);
    axi_arvalid <= 1'b1;
    axi_araddr <= address;
    do @(posedge cfg_clk); while (!axi_arready);
    axi_arvalid <= 1'b0;
    do @(posedge cfg_clk); while (!axi_rvalid);
  endtask

  // SEQUENCE
  initial begin
    repeat (12) @(posedge core_clk);
    core_rst_n <= 1'b1;
    cfg_rst_n <= 1'b1;
    release_cycle = cycle;
    repeat (300) @(posedge core_clk);
    axi_write(12'h100, 32'h8000_0005);
    axi_read(12'h000);
    axi_read(12'h7fc);
    axi_write(12'h7fc, 32'h0);
    repeat (400) @(posedge core_clk);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_cycles[index] != 0) begin
        $display("XPROP %-15s unknown in %0d cycles, first %0d cycles after the release", names[index],
                 unknown_cycles[index], first_unknown[index]);
      end
    end
    $display("XPROP %0d cycles checked, %0d requests accepted, %0d east transfers, %0d west transfers", checked,
             sent, headers, responses);
    $display("XPROP %0d unknown control outputs", unknown);
    if (checked < 600 || unknown != 0) begin
      $display("XPROP FAIL");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

  // WAVEFORMS
  // +dump_first=N +dump_last=M write that window of cycles after the release to build/checks/xprop/xprop.vcd
  int dump_first;
  int dump_last;
  initial begin
    if ($value$plusargs("dump_first=%d", dump_first) && $value$plusargs("dump_last=%d", dump_last)) begin
      wait (cycle == release_cycle + dump_first);
      $dumpfile("build/checks/xprop/xprop.vcd");
      $dumpvars(0, dut);
      wait (cycle == release_cycle + dump_last);
      $dumpoff;
    end
  end

  // WATCHDOG
  initial begin
    #(941 * 3000);
    $display("XPROP FAIL watchdog");
    $finish;
  end

endmodule
