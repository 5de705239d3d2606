// ============================================================================
// group_count_untraced.v    Netlist with a clock the group count cannot trace
// ============================================================================

// One register hangs on group 0's root mux as it should. The other is clocked
// through an AND2 cell used as a home-made clock gate, which is neither a
// root mux, an ICG nor a buffer, so group_count.py must stop on it.
module wetherby (core_clk, test_clk, test_mode, enable, data, q_good, q_bad);
  input  core_clk;
  input  test_clk;
  input  test_mode;
  input  enable;
  input  data;
  output q_good;
  output q_bad;

  wire select_n;
  wire group_clock;
  wire gated_clock;

  INVx2_ASAP7_75t_R \u_test.g_group[0].u_core_mux.u_select_inverter  (.A(test_mode), .Y(select_n));
  AO22x2_ASAP7_75t_R \u_test.g_group[0].u_core_mux.u_cell  (.A1(core_clk), .A2(select_n), .B1(test_clk),
    .B2(test_mode), .Y(group_clock));
  AND2x2_ASAP7_75t_R \u_receive.u_gate  (.A(group_clock), .B(enable), .Y(gated_clock));
  DFFHQNx1_ASAP7_75t_R \u_receive.good_q  (.CLK(group_clock), .D(data), .QN(q_good));
  DFFHQNx1_ASAP7_75t_R \u_receive.bad_q  (.CLK(gated_clock), .D(data), .QN(q_bad));
endmodule
