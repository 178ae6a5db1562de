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

  bit writing;
  bit reading;
  int errors;
  int last_cycle;                         // core cycle of the last B or R handshake
  int started_cycle;                      // core cycle at which the last transfer was offered
  bit address_taken;                      // AW of the last write was accepted

  initial begin
    writing = 0;
    reading = 0;
    errors = 0;
    last_cycle = 0;
    started_cycle = 0;
    address_taken = 0;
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

  // A transfer abandoned by a cfg reset returns with ok = 0.
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response, output bit ok);
    bit address_done;
    bit data_done;
    int waited;
    ok = 0;
    response = 2'd0;
    address_done = 0;
    data_done = 0;
    waited = 0;
    address_taken = 0;
    writing = 1;
    started_cycle = cycle;
    axi_awvalid <= 1'b1;
    axi_awaddr <= address;
    axi_wvalid <= 1'b1;
    axi_wdata <= data;
    axi_wstrb <= strobe;
    while (!(address_done && data_done)) begin
      @(posedge cfg_clk);
      if (abort) begin
        axi_awvalid <= 1'b0;
        axi_wvalid <= 1'b0;
        writing = 0;
        return;
      end
      if (axi_awvalid && axi_awready) begin
        address_done = 1;
        address_taken = 1;
        axi_awvalid <= 1'b0;
      end
      if (axi_wvalid && axi_wready) begin
        data_done = 1;
        axi_wvalid <= 1'b0;
      end
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("write to %03x not accepted in %0d cfg cycles", address, TIMEOUT));
        axi_awvalid <= 1'b0;
        axi_wvalid <= 1'b0;
        writing = 0;
        return;
      end
    end
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (abort) begin
        writing = 0;
        return;
      end
      if (axi_bvalid && axi_bready) begin
        response = axi_bresp;
        last_cycle = cycle;
        break;
      end
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("no write response for %03x in %0d cfg cycles", address, TIMEOUT));
        writing = 0;
        return;
      end
    end
    writing = 0;
    ok = 1;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                      output bit ok);
    bit address_done;
    int waited;
    ok = 0;
    data = '0;
    response = 2'd0;
    address_done = 0;
    waited = 0;
    reading = 1;
    started_cycle = cycle;
    axi_arvalid <= 1'b1;
    axi_araddr <= address;
    while (!address_done) begin
      @(posedge cfg_clk);
      if (abort) begin
        axi_arvalid <= 1'b0;
        reading = 0;
        return;
      end
      if (axi_arvalid && axi_arready) begin
        address_done = 1;
        axi_arvalid <= 1'b0;
      end
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("read of %03x not accepted in %0d cfg cycles", address, TIMEOUT));
        axi_arvalid <= 1'b0;
        reading = 0;
        return;
      end
    end
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (abort) begin
        reading = 0;
        return;
      end
      if (axi_rvalid && axi_rready) begin
        data = axi_rdata;
        response = axi_rresp;
        last_cycle = cycle;
        break;
      end
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("no read data for %03x in %0d cfg cycles", address, TIMEOUT));
        reading = 0;
        return;
      end
    end
    reading = 0;
    ok = 1;
  endtask

  // STRAY RESPONSES
  // A response with no transfer open, including one for a transfer that a cfg reset abandoned. Sampled
  // on the falling edge so that the handshake edge itself never races with the tasks above.
  always @(negedge cfg_clk) begin
    if (!abort) begin
      if (axi_bvalid && !writing)
        fail("write response with no write open");
      if (axi_rvalid && !reading)
        fail("read data with no read open");
    end
  end

endmodule
