module tb_axi_master (
  input  logic        cfg_clk,
  input  logic        abort,             // cfg reset of the bench
  input  int          cycle,             // core cycle count, for time stamps
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [11:0] axi_awaddr,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [1:0]  axi_bresp,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [11:0] axi_araddr,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp
);

  localparam int TIMEOUT = 4000;         // cfg cycles
  localparam int IDLE = 0;
  localparam int REQUEST = 1;
  localparam int RESPONSE = 2;

  // The tasks hand one transfer at a time to the clocked engine below, so that every pin changes on
  // a clock edge with nonblocking assignments.
  bit          busy;
  bit          command_write;
  logic [11:0] command_address;
  logic [31:0] command_data;
  logic [3:0]  command_strobe;
  bit          result_ok;
  logic [1:0]  result_response;
  logic [31:0] result_data;

  int state;
  bit address_done;
  bit data_done;
  int waited;
  int errors;
  int last_cycle;                         // core cycle of the last B or R handshake

  // BACK-PRESSURE
  int          stall_percent;             // cycles with BREADY and RREADY low
  logic [31:0] random_state;

  initial begin
    busy = 0;
    command_write = 0;
    command_address = '0;
    command_data = '0;
    command_strobe = '0;
    result_ok = 0;
    result_response = '0;
    result_data = '0;
    state = IDLE;
    address_done = 0;
    data_done = 0;
    waited = 0;
    errors = 0;
    last_cycle = 0;
    stall_percent = 0;
    random_state = 32'h3c6e_f372;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b1;
  end

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL cycle %0d: axi: %s", cycle, text);
  endfunction

  function automatic int random_below(int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return (limit <= 1) ? 0 : int'(random_state % limit);
  endfunction

  // A transfer abandoned by a cfg reset returns with ok = 0.
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response, output bit ok);
    command_write = 1;
    command_address = address;
    command_data = data;
    command_strobe = strobe;
    busy = 1;
    wait (!busy);
    response = result_response;
    ok = result_ok;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                      output bit ok);
    command_write = 0;
    command_address = address;
    busy = 1;
    wait (!busy);
    data = result_data;
    response = result_response;
    ok = result_ok;
  endtask

  function automatic void finish(bit ok);
    result_ok = ok;
    state = IDLE;
    busy = 0;
  endfunction

  // ENGINE
  always @(posedge cfg_clk) begin
    if (stall_percent > 0) begin
      axi_bready <= random_below(100) >= stall_percent;
      axi_rready <= random_below(100) >= stall_percent;
    end else begin
      axi_bready <= 1'b1;
      axi_rready <= 1'b1;
    end
    if (abort) begin
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
      axi_arvalid <= 1'b0;
      if (busy)
        finish(0);
    end else begin
      case (state)
        IDLE: begin
          if (busy) begin
            address_done = 0;
            data_done = 0;
            waited = 0;
            state = REQUEST;
            if (command_write) begin
              axi_awvalid <= 1'b1;
              axi_awaddr <= command_address;
              axi_wvalid <= 1'b1;
              axi_wdata <= command_data;
              axi_wstrb <= command_strobe;
            end else begin
              axi_arvalid <= 1'b1;
              axi_araddr <= command_address;
            end
          end
        end
        REQUEST: begin
          if (axi_awvalid && axi_awready) begin
            address_done = 1;
            axi_awvalid <= 1'b0;
          end
          if (axi_wvalid && axi_wready) begin
            data_done = 1;
            axi_wvalid <= 1'b0;
          end
          if (axi_arvalid && axi_arready) begin
            address_done = 1;
            data_done = 1;
            axi_arvalid <= 1'b0;
          end
          waited++;
          if (address_done && data_done) begin
            state = RESPONSE;
            waited = 0;
          end else if (waited > TIMEOUT) begin
            fail($sformatf("%s of %03x not accepted in %0d cfg cycles", command_write ? "write" : "read",
                           command_address, TIMEOUT));
            axi_awvalid <= 1'b0;
            axi_wvalid <= 1'b0;
            axi_arvalid <= 1'b0;
            finish(0);
          end
        end
        default: begin
          if (command_write && axi_bvalid && axi_bready) begin
            result_response = axi_bresp;
            last_cycle = cycle;
            finish(1);
          end else if (!command_write && axi_rvalid && axi_rready) begin
            result_data = axi_rdata;
            result_response = axi_rresp;
            last_cycle = cycle;
            finish(1);
          end else begin
            waited++;
            if (waited > TIMEOUT) begin
              fail($sformatf("no response to the %s of %03x in %0d cfg cycles", command_write ? "write" : "read",
                             command_address, TIMEOUT));
              finish(0);
            end
          end
        end
      endcase
    end
  end

  // STRAY RESPONSES
  // A response with no transfer waiting for it, including one for a transfer that a cfg reset abandoned.
  // Sampled on the falling edge so that the handshake edge never races with the engine.
  always @(negedge cfg_clk) begin
    if (!abort) begin
      if (axi_bvalid && !(state == RESPONSE && command_write))
        fail("write response with no write waiting");
      if (axi_rvalid && !(state == RESPONSE && !command_write))
        fail("read data with no read waiting");
    end
  end

  // RESPONSE STABILITY
  // Once valid, a response stays on the pins unchanged until the master is ready; only a cfg reset
  // may withdraw it.
  bit          b_waiting;
  logic [1:0]  b_resp;
  bit          r_waiting;
  logic [31:0] r_data;
  logic [1:0]  r_resp;

  initial begin
    b_waiting = 0;
    r_waiting = 0;
  end

  always @(negedge cfg_clk) begin
    if (!abort) begin
      if (b_waiting && !(axi_bvalid && axi_bresp == b_resp))
        fail($sformatf("write response %0d withdrawn or changed to %0d (valid %0d) before BREADY", b_resp,
                       axi_bresp, axi_bvalid));
      if (r_waiting && !(axi_rvalid && axi_rresp == r_resp && axi_rdata == r_data))
        fail($sformatf("read response %08x %0d withdrawn or changed to %08x %0d (valid %0d) before RREADY",
                       r_data, r_resp, axi_rdata, axi_rresp, axi_rvalid));
    end
    b_waiting = !abort && axi_bvalid && !axi_bready;
    b_resp = axi_bresp;
    r_waiting = !abort && axi_rvalid && !axi_rready;
    r_data = axi_rdata;
    r_resp = axi_rresp;
  end

endmodule
