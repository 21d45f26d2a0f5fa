// Two reset synchronisers on rst_n with kit-cell test bypasses, as in sch
module bypass_pair (
  input  wire clk,
  input  wire ring_clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire core_reset_n,
  output wire core_ready,
  output wire seen_reset_n
);

  wire test_mode_n;
  wire core_stage1_n;
  wire core_stage2;
  wire core_reset;
  wire seen_stage1_n;
  wire seen_stage2;

  INVx1_ASAP7_75t_R u_test_mode_inv (.A(test_mode), .Y(test_mode_n));

  // core clock synchroniser and bypass
  DFFHQNx1_ASAP7_75t_R u_core_stage1 (.CLK(clk), .D(rst_n), .QN(core_stage1_n));
  DFFHQNx1_ASAP7_75t_R u_core_stage2 (.CLK(clk), .D(core_stage1_n), .QN(core_stage2));
  AO22x1_ASAP7_75t_R u_core_bypass (
    .A1(test_mode), .A2(rst_n), .B1(test_mode_n), .B2(core_stage2), .Y(core_reset_n)
  );

  // a register with a synchronous reset from the bypass
  INVx1_ASAP7_75t_R u_core_reset_inv (.A(core_reset_n), .Y(core_reset));
  DFFHQNx1_ASAP7_75t_R u_core_ready (.CLK(clk), .D(core_reset), .QN(core_ready));

  // ring clock synchroniser and bypass, the second user of test_mode & rst_n
  DFFHQNx1_ASAP7_75t_R u_seen_stage1 (.CLK(ring_clk), .D(rst_n), .QN(seen_stage1_n));
  DFFHQNx1_ASAP7_75t_R u_seen_stage2 (.CLK(ring_clk), .D(seen_stage1_n), .QN(seen_stage2));
  AO22x1_ASAP7_75t_R u_seen_bypass (
    .A1(test_mode), .A2(rst_n), .B1(test_mode_n), .B2(seen_stage2), .Y(seen_reset_n)
  );

endmodule
