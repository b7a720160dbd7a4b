module scan_gate_off (core_clk, scan_enable, d, scan_in, scan_out);
 input core_clk;
 input scan_enable;
 input d;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire link_0_0;
 wire link_0_1;
 wire link_0_2;
 wire link_1_0;
 wire link_1_1;
 wire link_1_2;
 wire gated_clock;
 wire tied_low;

 // The gate's test enable is tied low instead of taking scan_enable, so chain 1 never shifts.
 TIELOx1_ASAP7_75t_R u_tie (.L(tied_low));
 ICGx1_ASAP7_75t_R u_gate (.CLK(core_clk), .ENA(tied_low), .SE(tied_low), .GCLK(gated_clock));
 SDFHx1_ASAP7_75t_R u_chain_0_0 (.CLK(core_clk), .D(d), .SE(scan_enable), .SI(scan_in[0]), .QN(link_0_0));
 SDFHx1_ASAP7_75t_R u_chain_0_1 (.CLK(core_clk), .D(d), .SE(scan_enable), .SI(link_0_0), .QN(link_0_1));
 SDFHx1_ASAP7_75t_R u_chain_0_2 (.CLK(core_clk), .D(d), .SE(scan_enable), .SI(link_0_1), .QN(link_0_2));
 SDFHx1_ASAP7_75t_R u_chain_0_3 (.CLK(core_clk), .D(d), .SE(scan_enable), .SI(link_0_2), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R u_chain_1_0 (.CLK(gated_clock), .D(d), .SE(scan_enable), .SI(scan_in[1]), .QN(link_1_0));
 SDFHx1_ASAP7_75t_R u_chain_1_1 (.CLK(gated_clock), .D(d), .SE(scan_enable), .SI(link_1_0), .QN(link_1_1));
 SDFHx1_ASAP7_75t_R u_chain_1_2 (.CLK(gated_clock), .D(d), .SE(scan_enable), .SI(link_1_1), .QN(link_1_2));
 SDFHx1_ASAP7_75t_R u_chain_1_3 (.CLK(gated_clock), .D(d), .SE(scan_enable), .SI(link_1_2), .QN(scan_out[1]));
endmodule
