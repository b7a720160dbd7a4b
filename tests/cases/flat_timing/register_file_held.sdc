create_clock -name core_clk -period 1119.9 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_propagated_clock [get_clocks core_clk]
set_input_delay -clock core_clk 450 [get_ports d]
set_output_delay -clock core_clk 450 [get_ports q]
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set_case_analysis 0 [get_pins u_part/u_write_4/Y]
