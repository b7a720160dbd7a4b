module scan_uneven (core_clk, scan_enable, d, scan_in, scan_out);
 input core_clk;
 input scan_enable;
 input d;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire link_0_0;
 wire link_0_1;
 wire link_0_1_inverted;
 wire link_0_2;
 wire link_1_0;
 wire link_1_1;
 wire link_1_2;
 wire link_1_3;
 wire link_1_4;

 // Chain 0 holds four flops and an inverter, chain 1 six flops.
 SDFHx1_ASAP7_75t_R u_chain_0_0 (.CLK(core_clk), .D(d), .SE(scan_enable), .SI(scan_in[0]), .QN(link_0_0));
 SDFHx1_ASAP7_75t_R u_chain_0_1 (.CLK(core_clk), .D(d), .SE(scan_enable), .SI(link_0_0), .QN(link_0_1));
 INVx1_ASAP7_75t_R u_invert (.A(link_0_1), .Y(link_0_1_inverted));
 SDFHx1_ASAP7_75t_R u_chain_0_2 (.CLK(core_clk), .D(d), .SE(scan_enable), .SI(link_0_1_inverted), .QN(link_0_2));
 SDFHx1_ASAP7_75t_R u_chain_0_3 (.CLK(core_clk), .D(d), .SE(scan_enable), .SI(link_0_2), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R u_chain_1_0 (.CLK(core_clk), .D(d), .SE(scan_enable), .SI(scan_in[1]), .QN(link_1_0));
 SDFHx1_ASAP7_75t_R u_chain_1_1 (.CLK(core_clk), .D(d), .SE(scan_enable), .SI(link_1_0), .QN(link_1_1));
 SDFHx1_ASAP7_75t_R u_chain_1_2 (.CLK(core_clk), .D(d), .SE(scan_enable), .SI(link_1_1), .QN(link_1_2));
 SDFHx1_ASAP7_75t_R u_chain_1_3 (.CLK(core_clk), .D(d), .SE(scan_enable), .SI(link_1_2), .QN(link_1_3));
 SDFHx1_ASAP7_75t_R u_chain_1_4 (.CLK(core_clk), .D(d), .SE(scan_enable), .SI(link_1_3), .QN(link_1_4));
 SDFHx1_ASAP7_75t_R u_chain_1_5 (.CLK(core_clk), .D(d), .SE(scan_enable), .SI(link_1_4), .QN(scan_out[1]));
endmodule
