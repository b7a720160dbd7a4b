module case_top (core_clk, d, q);
 input core_clk;
 input d;
 output q;

 wire launch_q;
 wire near_q;
 wire far_q;
 wire late_1;
 wire late_2;
 wire late_3;
 wire late_4;
 wire late_5;
 wire late_6;
 wire late_7;
 wire late_8;

 // The far partition's clock pin hangs behind eight buffers, so its flop captures the launch
 // flop's data late enough to miss hold, and its tap lands far from the near one.
 BUFx2_ASAP7_75t_R u_late_1 (.A(core_clk), .Y(late_1));
 BUFx2_ASAP7_75t_R u_late_2 (.A(late_1), .Y(late_2));
 BUFx2_ASAP7_75t_R u_late_3 (.A(late_2), .Y(late_3));
 BUFx2_ASAP7_75t_R u_late_4 (.A(late_3), .Y(late_4));
 BUFx2_ASAP7_75t_R u_late_5 (.A(late_4), .Y(late_5));
 BUFx2_ASAP7_75t_R u_late_6 (.A(late_5), .Y(late_6));
 BUFx2_ASAP7_75t_R u_late_7 (.A(late_6), .Y(late_7));
 BUFx2_ASAP7_75t_R u_late_8 (.A(late_7), .Y(late_8));
 DFFHQNx1_ASAP7_75t_R u_launch (.CLK(core_clk), .D(d), .QN(launch_q));
 part u_near (.core_clk(core_clk), .d(launch_q), .q(near_q));
 part u_far (.core_clk(late_8), .d(launch_q), .q(far_q));
 AND2x2_ASAP7_75t_R u_join (.A(near_q), .B(far_q), .Y(q));
endmodule
