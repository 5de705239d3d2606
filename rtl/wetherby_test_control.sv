// ============================================================================
// wetherby_test_control.sv    Shift clock divider, root muxes, scan enables
// ============================================================================

module wetherby_test_control (
  input  logic       core_clk,
  input  logic       fabric_clk,
  input  logic       test_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [3:0] group_clock,
  output logic       group1_fabric_clock,
  output logic [3:0] group_scan_enable
);

  // ==========================================================================
  // Shift clock divider
  // ==========================================================================

  logic       divider_j0;
  logic       divider_j1;
  logic       divider_j0n;
  logic       divider_j1n;
  logic [3:0] divider_phase;
  logic [3:0] shift_clock;

  // Each shift clock has its own register, so that each generated clock has
  // its own source pin. The register pairs j0/j0n and j1/j1n always hold
  // complementary values.
  always_ff @(posedge test_clk) begin
    if (!test_mode) begin
      divider_j0  <= 1'b0;
      divider_j1  <= 1'b0;
      divider_j0n <= 1'b1;
      divider_j1n <= 1'b1;
    end else begin
      divider_j0  <= ~divider_j1;
      divider_j1  <= divider_j0;
      divider_j0n <= divider_j1;
      divider_j1n <= ~divider_j0;
    end
  end

  assign divider_phase = {divider_j1n, divider_j0n, divider_j1, divider_j0};

  // ==========================================================================
  // Group clock roots and scan enables
  // ==========================================================================

  logic [3:0] scan_enable_d;

  assign scan_enable_d[0] = scan_en;

  for (genvar g = 0; g < 4; g++) begin : g_group
    logic scan_enable_q;

    wetherby_clock_buffer u_shift_buffer (
      .clock_in  (divider_phase[g]),
      .clock_out (shift_clock[g])
    );

    wetherby_clock_mux u_core_mux (
      .functional_clock (core_clk),
      .test_clock       (shift_clock[g]),
      .select           (test_mode),
      .clock            (group_clock[g])
    );

    // Only group 0 samples scan_en. Each later group takes the enable from
    // the group before at its own edge, 2.5 ns later in test mode, so that
    // the port is timed at one register and all four groups switch in the
    // same shift cycle. Each register is clocked from its group's own clock,
    // on the same tree as the flip-flops it enables, so that the enable never
    // changes ahead of their shift edge and the group's enable tree has a
    // whole shift period.
    always_ff @(posedge group_clock[g]) begin
      scan_enable_q <= scan_enable_d[g];
    end

    if (g < 3) begin : g_pass
      assign scan_enable_d[g+1] = scan_enable_q;
    end

    assign group_scan_enable[g] = scan_enable_q & test_mode;
  end

  wetherby_clock_mux u_fabric_mux (
    .functional_clock (fabric_clk),
    .test_clock       (shift_clock[1]),
    .select           (test_mode),
    .clock            (group1_fabric_clock)
  );

endmodule
