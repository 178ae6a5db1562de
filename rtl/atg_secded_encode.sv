// SEC-DED (64,57) encoder of a window entry.
module atg_secded_encode (
  input  logic [56:0] data,
  output logic [63:0] codeword
);

  import atg_pkg::*;

  logic [5:0] hamming;
  logic       overall;

  for (genvar check = 0; check < 6; check++) begin : g_check
    localparam logic [56:0] MASK = secded_check_mask(check);
    assign hamming[check] = ^(data & MASK);
  end

  assign overall = ^{data, hamming};
  assign codeword = {data, overall, hamming};

endmodule
