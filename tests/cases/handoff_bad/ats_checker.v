// Hand-off check case: a netlist whose abstract lacks a pin
module ats_checker (clk,
    reg_ack,
    reg_addr);
 input clk;
 output reg_ack;
 input [1:0] reg_addr;

endmodule
