module file_part (core_clk, d, q);
 input core_clk;
 input d;
 output q;

 wire write_1;
 wire write_2;
 wire write_3;
 wire write_4;
 wire write_5;
 wire write_6;
 wire write_7;
 wire write_8;

 // The register file's write clock hangs behind eight buffers, so the flops and the read clock
 // lie within the skew limit and the write clock does not.
 DFFHQNx1_ASAP7_75t_R u_flop (.CLK(core_clk), .D(d), .QN(q));
 BUFx2_ASAP7_75t_R u_write_1 (.A(core_clk), .Y(write_1));
 BUFx2_ASAP7_75t_R u_write_2 (.A(write_1), .Y(write_2));
 BUFx2_ASAP7_75t_R u_write_3 (.A(write_2), .Y(write_3));
 BUFx2_ASAP7_75t_R u_write_4 (.A(write_3), .Y(write_4));
 BUFx2_ASAP7_75t_R u_write_5 (.A(write_4), .Y(write_5));
 BUFx2_ASAP7_75t_R u_write_6 (.A(write_5), .Y(write_6));
 BUFx2_ASAP7_75t_R u_write_7 (.A(write_6), .Y(write_7));
 BUFx2_ASAP7_75t_R u_write_8 (.A(write_7), .Y(write_8));
 fakeregfile_64x64 u_file (.rclk(core_clk), .wclk(write_8));
endmodule
