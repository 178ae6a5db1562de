// SEC-DED (64,57) decoder: corrects one flipped bit and flags two.
module atg_secded_decode (
  input  logic [63:0] codeword,
  output logic [63:0] corrected,
  output logic        single_error,
  output logic        double_error
);

  import atg_pkg::*;

  logic [5:0]  syndrome;
  logic        overall;
  logic [63:0] flip;

  for (genvar check = 0; check < 6; check++) begin : g_syndrome
    localparam logic [56:0] MASK = secded_check_mask(check);
    assign syndrome[check] = codeword[check] ^ (^(codeword[63:7] & MASK));
  end

  assign overall = ^codeword;

  // flip the bit the syndrome points at; syndrome 0 with odd parity is the parity bit itself
  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_flip
    localparam logic [5:0] POSITION = 6'(secded_position(bit_index));
    assign flip[bit_index] = overall & (syndrome == POSITION);
  end

  assign corrected = codeword ^ flip;
  assign single_error = overall;
  assign double_error = ~overall & (|syndrome);

endmodule
