// ============================================================================
// wetherby_sram_data.sv    256x256 data macro wrapper
// ============================================================================

module wetherby_sram_data (
  input  logic         clock,
  input  logic         test_mode,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic [255:0] macro_data;

  fakeram7_256x256 u_macro (
    .clk     (clock),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // The read data is forced to zero in test mode, because the macro's
  // output is unknown in a capture cycle and would be captured into the
  // scan chains. Functional paths see one AND gate per bit.
  assign read_data = test_mode ? '0 : macro_data;

endmodule
