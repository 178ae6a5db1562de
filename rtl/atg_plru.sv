// Tree pseudo-LRU state of every set, one 3-bit tree a set in flops.
module atg_plru (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] read_set,
  output logic [2:0] read_state,
  input  logic       write_enable,
  input  logic [7:0] write_set,
  input  logic [2:0] write_state
);

  logic [2:0] state [256];

  for (genvar set_index = 0; set_index < 256; set_index++) begin : g_set
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[set_index] <= 3'd0;
      end else if (write_enable && write_set == 8'(set_index)) begin
        state[set_index] <= write_state;
      end
    end
  end

  assign read_state = state[read_set];

endmodule
