module case_part (clk, d, q);
 input clk;
 input d;
 output q;

 DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(d), .QN(q));
 fakeregfile_64x64 u_macro (.clk(clk));
endmodule

module case_top (clk, a, b, y);
 input clk;
 input [1:0] a;
 input b;
 output [1:0] y;

 wire b_n;

 INVx1_ASAP7_75t_R u_inverter (.A(b), .Y(b_n));
 case_part u_part_0 (.clk(clk), .d(a[0]), .q(y[0]));
 case_part u_part_1 (.clk(clk), .d(a[1]), .q(y[1]));
endmodule
