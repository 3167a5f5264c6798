module handoff_lane (clk,
    valid,
    ready,
    data_in,
    data_out);
 input clk;
 input valid;
 output ready;
 input [3:0] data_in;
 output [3:0] data_out;

 wire net1;

 DFFHQNx1_ASAP7_75t_R \data_reg[0]  (.CLK(clk),
    .D(data_in[0]),
    .QN(net1));
 INVx1_ASAP7_75t_R u_invert (.A(net1),
    .Y(data_out[0]));
endmodule
