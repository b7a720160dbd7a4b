module part (core_clk, d, q);
 input core_clk;
 input d;
 output q;

 wire clock_local;

 BUFx2_ASAP7_75t_R u_clock (.A(core_clk), .Y(clock_local));
 DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clock_local), .D(d), .QN(q));
endmodule
