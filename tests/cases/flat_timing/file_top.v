module case_file_top (core_clk, d, q);
 input core_clk;
 input d;
 output q;

 wire launch_q;

 DFFHQNx1_ASAP7_75t_R u_launch (.CLK(core_clk), .D(d), .QN(launch_q));
 file_part u_part (.core_clk(core_clk), .d(launch_q), .q(q));
endmodule
