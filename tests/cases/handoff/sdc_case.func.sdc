create_clock -name core_clk -period 500 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Still sourced, as in the copies that make handoff took before the helper was written out.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set_input_delay {*}$outside -max 200 [get_ports data_in]
set_input_delay {*}$outside -min 0 [get_ports data_in]
set_output_delay {*}$outside -max 200 [get_ports data_out]
set_output_delay {*}$outside -min 0 [get_ports data_out]
