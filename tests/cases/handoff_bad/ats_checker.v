// Hand-off check case: the netlist that every other view of the case is held to
module ats_checker (clk,
    reg_ack,
    reg_addr,
    scan_en);
 input clk;
 output reg_ack;
 input [1:0] reg_addr;
 input scan_en;

 wire _0_;

 AND2x2_ASAP7_75t_R _1_ (.A(reg_addr[0]),
    .B(reg_addr[1]),
    .Y(_0_));
 SDFHx1_ASAP7_75t_R _2_ (.CLK(clk),
    .D(_0_),
    .SE(scan_en),
    .SI(reg_addr[1]),
    .QN(reg_ack));
endmodule
