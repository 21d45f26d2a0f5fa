module sch (clk,
    ring_clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input ring_clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire in0;
 wire in1;
 wire head0;
 wire head0_buffered;
 wire head1;
 wire q0a;
 wire q0b;
 wire q1a;
 wire latch1;
 wire q1b;

 BUFx2_ASAP7_75t_R input0 (.A(scan_in[0]),
    .Y(in0));
 BUFx2_ASAP7_75t_R input1 (.A(scan_in[1]),
    .Y(in1));
 sch_bstore u_store (.clk(clk),
    .scan_en(scan_en),
    .scan_in({in1,
    in0}),
    .scan_out({head1,
    head0}));
 BUFx3_ASAP7_75t_R max_length1 (.A(head0),
    .Y(head0_buffered));
 SDFHx1_ASAP7_75t_R \u_port0.data[3]$_DFFE_PP_  (.CLK(clk),
    .QN(q0a),
    .D(q0a),
    .SE(scan_en),
    .SI(head0_buffered));
 SDFHx1_ASAP7_75t_R \u_port0.data[4]$_DFFE_PP_  (.CLK(clk),
    .QN(q0b),
    .D(q0b),
    .SE(scan_en),
    .SI(q0a));
 BUFx2_ASAP7_75t_R output0 (.A(q0b),
    .Y(scan_out[0]));
