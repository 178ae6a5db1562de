// Agent to global requester map: 64 rows of valid and requester, four lookup ports and one readback port.
module atg_remap_table (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // LOOKUP PORTS
  input  logic [23:0] read_agent,
  output logic [39:0] read_requester,
  output logic [3:0]  read_valid,

  // READBACK PORT
  input  logic [5:0]  probe_agent,
  output logic [9:0]  probe_requester,
  output logic        probe_valid,

  // WRITE PORT
  input  logic        write_enable,
  input  logic [5:0]  write_agent,
  input  logic [9:0]  write_requester,
  input  logic        write_valid
);

  logic [63:0] row_valid;
  logic [9:0]  row_requester [64];
  logic [9:0]  write_data;
  logic        write_data_valid;

  // ROW STORAGE
  // The reset shares the write data path, so every row is loaded with zero while the reset is held.
  assign write_data = core_rst_n ? write_requester : 10'd0;
  assign write_data_valid = core_rst_n & write_valid;

  for (genvar row = 0; row < 64; row++) begin : g_row
    logic       row_enable;
    logic       row_clk;
    logic       valid_q;
    logic [9:0] requester_q;

    assign row_enable = ~core_rst_n | (write_enable & (write_agent == 6'(row)));

    atg_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (row_enable),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      valid_q <= write_data_valid;
      requester_q <= write_data;
    end

    assign row_valid[row] = valid_q;
    assign row_requester[row] = requester_q;
  end

  // TABLE READS
  // Each port decodes its agent once and reads by AND-OR, which maps to far fewer cells than a mux tree.
  logic [10:0] row_word [64];

  for (genvar row = 0; row < 64; row++) begin : g_word
    assign row_word[row] = {row_valid[row], row_requester[row]};
  end

  function automatic logic [10:0] read_row(input logic [5:0] agent);
    logic [63:0] select;
    logic [10:0] word;

    select = 64'd1 << agent;
    word = '0;
    for (int row = 0; row < 64; row++) begin
      word = word | (row_word[row] & {11{select[row]}});
    end
    return word;
  endfunction

  for (genvar port = 0; port < 4; port++) begin : g_port
    assign {read_valid[port], read_requester[10*port +: 10]} = read_row(read_agent[6*port +: 6]);
  end

  assign {probe_valid, probe_requester} = read_row(probe_agent);

endmodule
