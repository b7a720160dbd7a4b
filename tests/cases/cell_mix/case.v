module case_mix (clk, d, q);
 input clk;
 input d;
 output q;

 DFFHQNx1_ASAP7_75t_R u_flop_0 (.CLK(clk), .D(d), .QN(n0));
 DFFHQNx1_ASAP7_75t_R u_flop_1 (.CLK(clk), .D(h1), .QN(n1));
 DFFHQNx1_ASAP7_75t_R u_flop_2 (.CLK(clk), .D(h2), .QN(n2));
 DFFHQNx1_ASAP7_75t_R u_flop_3 (.CLK(clk), .D(h3), .QN(n3));
 BUFx2_ASAP7_75t_R hold1 (.A(n0), .Y(h1));
 BUFx2_ASAP7_75t_R hold2 (.A(n1), .Y(h2));
 BUFx2_ASAP7_75t_R hold3 (.A(n2), .Y(h3));
 BUFx2_ASAP7_75t_R u_holder (.A(n3), .Y(b3));
 INVx1_ASAP7_75t_SL u_invert_0 (.A(b3), .Y(i0));
 INVx1_ASAP7_75t_SL u_invert_1 (.A(i0), .Y(i1));
 INVx1_ASAP7_75t_SL u_invert_2 (.A(i1), .Y(i2));
 NAND2xp5_ASAP7_75t_SL u_join (.A(i2), .B(n3), .Y(q));
endmodule
