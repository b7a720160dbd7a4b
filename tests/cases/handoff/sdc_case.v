module sdc_case (core_clk, data_in, data_out);
 input core_clk;
 input data_in;
 output data_out;

 wire clock_root;
 wire clock_west;
 wire clock_east;
 wire stage_0;
 wire stage_1;
 wire stage_2;

 BUFx4f_ASAP7_75t_R u_clock_root (.A(core_clk), .Y(clock_root));
 BUFx2_ASAP7_75t_R u_clock_west (.A(clock_root), .Y(clock_west));
 BUFx4f_ASAP7_75t_R u_clock_east (.A(clock_root), .Y(clock_east));
 DFFHQNx1_ASAP7_75t_R u_flop_0 (.CLK(clock_west), .D(data_in), .QN(stage_0));
 DFFHQNx1_ASAP7_75t_R u_flop_1 (.CLK(clock_west), .D(stage_0), .QN(stage_1));
 DFFHQNx1_ASAP7_75t_R u_flop_2 (.CLK(clock_east), .D(stage_1), .QN(stage_2));
 DFFHQNx1_ASAP7_75t_R u_flop_3 (.CLK(clock_east), .D(stage_2), .QN(data_out));
endmodule
