// bypass_pair_rtl.sv as synthesis maps it, with an AOI222 for each bypass
module bypass_pair(clk, ring_clk, rst_n, test_mode, core_reset_n, core_ready, seen_reset_n);
  input clk;
  input ring_clk;
  input rst_n;
  input test_mode;
  output core_reset_n;
  output core_ready;
  output seen_reset_n;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire _06_;
  wire _07_;
  wire _08_;
  wire _09_;
  wire _10_;
  DFFHQNx1_ASAP7_75t_R core_ready$_DFF_P_ (
    .QN(_01_),
    .CLK(clk),
    .D(core_reset_n)
  );
  DFFASRHQNx1_ASAP7_75t_R \u_core_reset.stage2$_DFF_PN0_  (
    .QN(_02_),
    .CLK(clk),
    .D(_08_),
    .RESETN(rst_n),
    .SETN(_10_)
  );
  DFFASRHQNx1_ASAP7_75t_R \u_core_reset.stage1$_DFF_PN0_  (
    .QN(_03_),
    .CLK(clk),
    .D(_10_),
    .RESETN(rst_n),
    .SETN(_10_)
  );
  DFFASRHQNx1_ASAP7_75t_R \u_core_reset_ring.stage2$_DFF_PN0_  (
    .QN(_04_),
    .CLK(ring_clk),
    .D(_09_),
    .RESETN(rst_n),
    .SETN(_10_)
  );
  DFFASRHQNx1_ASAP7_75t_R \u_core_reset_ring.stage1$_DFF_PN0_  (
    .QN(_05_),
    .CLK(ring_clk),
    .D(_10_),
    .RESETN(rst_n),
    .SETN(_10_)
  );
  INVxp33_ASAP7_75t_R _11_ (
    .Y(core_ready),
    .A(_01_)
  );
  INVxp33_ASAP7_75t_R _12_ (
    .Y(_06_),
    .A(rst_n)
  );
  INVxp33_ASAP7_75t_R _13_ (
    .Y(_07_),
    .A(test_mode)
  );
  AOI222xp33_ASAP7_75t_R _14_ (
    .Y(core_reset_n),
    .A1(test_mode),
    .A2(_06_),
    .B1(_07_),
    .B2(_02_),
    .C1(_06_),
    .C2(_02_)
  );
  AOI222xp33_ASAP7_75t_R _15_ (
    .Y(seen_reset_n),
    .A1(test_mode),
    .A2(_06_),
    .B1(_07_),
    .B2(_04_),
    .C1(_06_),
    .C2(_04_)
  );
  INVxp33_ASAP7_75t_R _16_ (
    .Y(_08_),
    .A(_03_)
  );
  INVxp33_ASAP7_75t_R _17_ (
    .Y(_09_),
    .A(_05_)
  );
  TIEHIx1_ASAP7_75t_R _18_ (
    .H(_10_)
  );
endmodule
