// ============================================================================
// wetherby_secded_correct.sv    SEC-DED correction of one lane
// ============================================================================

module wetherby_secded_correct
  import wetherby_pkg::*;
(
  input  logic [63:0] data,
  input  logic [7:0]  check,
  input  logic [6:0]  syndrome,
  input  logic        parity,
  output logic [63:0] data_out,
  output logic [7:0]  check_out,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [63:0] flip;
  logic        in_range;
  logic        several;
  logic [7:0]  regenerated;
  logic        keep;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      flip[i] = parity & (syndrome == data_position(i));
    end
  end

  assign in_range      = syndrome < 7'd72;
  assign corrected     = parity & in_range;
  assign uncorrectable = lane_uncorrectable(syndrome, parity);

  // Check bits are rebuilt from the syndrome only for a single error in a
  // check bit (odd parity, syndrome 0 or a power of two). A corrected data
  // bit leaves the received check bits valid, and an uncorrectable lane keeps
  // them, so that the next decoder finds the error again.
  assign several     = (syndrome & (syndrome - 7'd1)) != 7'd0;
  assign regenerated = {parity ^ check[7] ^ (^syndrome), syndrome ^ check[6:0]};
  assign keep        = !parity | several;

  assign data_out  = data ^ flip;
  assign check_out = keep ? check : regenerated;

endmodule
