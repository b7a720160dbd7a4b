module case_gated (core_clk, scan_enable, enable, d, q);
 input core_clk;
 input scan_enable;
 input enable;
 input d;
 output q;

 wire gated_clock;
 wire scan_enable_n;
 wire func_clock;
 wire launch_q;
 wire part_q;

 // The kit's clock gate is held open in shift. The hand-made gate in front of u_blocked has no
 // scan bypass, so u_blocked sees no clock while scan_enable is high.
 ICGx2_ASAP7_75t_R u_gate (.CLK(core_clk), .ENA(enable), .SE(scan_enable), .GCLK(gated_clock));
 INVx2_ASAP7_75t_R u_scan_invert (.A(scan_enable), .Y(scan_enable_n));
 AND2x2_ASAP7_75t_R u_func_gate (.A(core_clk), .B(scan_enable_n), .Y(func_clock));
 DFFHQNx1_ASAP7_75t_R u_launch (.CLK(gated_clock), .D(d), .QN(launch_q));
 part u_part (.core_clk(gated_clock), .d(launch_q), .q(part_q));
 DFFHQNx1_ASAP7_75t_R u_blocked (.CLK(func_clock), .D(part_q), .QN(q));
endmodule
