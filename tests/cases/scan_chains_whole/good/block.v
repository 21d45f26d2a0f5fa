module sch_bstore (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire n1;

 BUFx2_ASAP7_75t_R output1 (.A(n1),
    .Y(scan_out[0]));
endmodule
