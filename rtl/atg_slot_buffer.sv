// Holds each item until its own cycle, then loads it into the output register.
module atg_slot_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [1:0]       in_delay,              // 0 loads the output register now
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  // Entries are indexed by the cycle of their release modulo 3. Items held in cycle t
  // are due in t..t+2, so an item due in t+3 may take the entry that is read in t.

  logic [2:0]       phase;                        // one-hot, current cycle modulo 3
  logic [2:0]       held;
  logic [WIDTH-1:0] entry [3];
  logic             direct;
  logic [2:0]       write;
  logic [2:0]       release_now;
  logic [WIDTH-1:0] release_data;

  // WRITE INDEX
  always_comb begin
    direct = in_valid & (in_delay == 2'd0);
    unique case (in_delay)
      2'd1:    write = {phase[1:0], phase[2]};
      2'd2:    write = {phase[0], phase[2:1]};
      default: write = phase;
    endcase
    write = write & {3{in_valid & ~direct}};
  end

  // RELEASE SELECT
  always_comb begin
    release_now = held & phase;
    release_data = '0;
    for (int i = 0; i < 3; i++) begin
      release_data = release_data | (entry[i] & {WIDTH{release_now[i]}});
    end
    if (direct) begin
      release_data = in_data;
    end
  end

  // STATE
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      phase <= 3'b001;
      held <= '0;
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      phase <= {phase[1:0], phase[2]};
      held <= (held & ~phase) | write;
      out_valid <= direct | (|release_now);
      out_data <= release_data;
    end
  end

  // ENTRIES
  for (genvar i = 0; i < 3; i++) begin : g_entry
    logic entry_clk;

    atg_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (write[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge entry_clk) begin
      data <= in_data;
    end

    assign entry[i] = data;
  end

  // CHECKS
  // An entry still held when it is written, or a direct item meeting a due entry, means an
  // item reached the buffer after its own release cycle.
  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert ((write & held & ~phase) == 3'b000)
        else $error("slot buffer: item written over a held entry");
      assert (!(direct && (|release_now)))
        else $error("slot buffer: item arrived after its release cycle");
    end
  end

endmodule
