// Two-flop reset synchroniser with a test-mode bypass.
module atg_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_in_n};
  end

  assign rst_out_n = test_mode ? rst_in_n : stage[1];

endmodule
