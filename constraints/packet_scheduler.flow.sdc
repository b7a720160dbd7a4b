# CLOCK
create_clock -name core_clk -period 1119.9 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# MODE
# The flow leaves scan_enable free, so that the top's shift paths (flop to scan input) get hold
# repair at the functional period. Sign-off's func mode holds it at 0, and its shift mode times it
# as data against the shift period.

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# event streams
set event_in [get_ports {event*_valid event*_data[*]}]
set_input_delay {*}$outside -max 450 $event_in
set_input_delay {*}$outside -min 0 $event_in
set_output_delay {*}$outside -max 450 [get_ports event*_ready]
set_output_delay {*}$outside -min 0 [get_ports event*_ready]

# decision streams
set decision_out [get_ports {decision*_valid decision*_data[*]}]
set_input_delay {*}$outside -max 450 [get_ports decision*_ready]
set_input_delay {*}$outside -min 0 [get_ports decision*_ready]
set_output_delay {*}$outside -max 450 $decision_out
set_output_delay {*}$outside -min 0 $decision_out

# transmit credits
set_input_delay {*}$outside -max 600 [get_ports credit*_valid]
set_input_delay {*}$outside -min 0 [get_ports credit*_valid]
set_output_delay {*}$outside -max 450 [get_ports credit*_ready]
set_output_delay {*}$outside -min 0 [get_ports credit*_ready]

# reset and scan
# scan_enable changes only between shift and capture, and sign-off times it only in shift mode.
# Here it gets the whole period so that repair leaves its fanout tree alone.
set control_in [get_ports {core_rst_n scan_in[*]}]
set_input_delay {*}$outside -max 450 $control_in
set_input_delay {*}$outside -min 0 $control_in
set_input_delay {*}$outside -max 0 [get_ports scan_enable]
set_input_delay {*}$outside -min 0 [get_ports scan_enable]
set_output_delay {*}$outside -max 450 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The register files inside the partitions have only a typical view, so they carry 10% on each side.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]
