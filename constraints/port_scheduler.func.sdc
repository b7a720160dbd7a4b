# CLOCK
create_clock -name core_clk -period 1119.9 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# MODE
# Capture runs with the scan muxes on their functional input, so scan_enable is low in this mode.
set_case_analysis 0 [get_ports scan_enable]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files come with a typical view only, so they carry 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# PORT ELECTRICAL
# A bus station's buffer drives each input, and the clock is taken as driven alike. Each output
# sees a station's input and about 20 um of wire.
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Every partition port is registered on both sides, with a bus station between, so each side
# of a port path gets 700 ps of the period outside and 420 ps inside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# insert bus from the tag engine
set_input_delay {*}$outside -max 700 [get_ports {insert_valid insert_flow* insert_bucket*}]
set_input_delay {*}$outside -min 0 [get_ports {insert_valid insert_flow* insert_bucket*}]

# credits from the east stations
set_input_delay {*}$outside -max 700 [get_ports credit_valid]
set_input_delay {*}$outside -min 0 [get_ports credit_valid]
set_output_delay {*}$outside -max 700 [get_ports credit_ready]
set_output_delay {*}$outside -min 0 [get_ports credit_ready]

# decisions to the west decision FIFO
set_output_delay {*}$outside -max 700 [get_ports {decision_valid decision_flow* decision_bucket*}]
set_output_delay {*}$outside -min 0 [get_ports {decision_valid decision_flow* decision_bucket*}]
set_input_delay {*}$outside -max 700 [get_ports decision_free]
set_input_delay {*}$outside -min 0 [get_ports decision_free]

# virtual time to the tag engine
set_output_delay {*}$outside -max 700 [get_ports {vtime_valid vtime_bucket*}]
set_output_delay {*}$outside -min 0 [get_ports {vtime_valid vtime_bucket*}]

# status to the configuration decode
set_output_delay {*}$outside -max 700 [get_ports status_empty]
set_output_delay {*}$outside -min 0 [get_ports status_empty]

# registered reset from the top
set_input_delay {*}$outside -max 700 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan
set_input_delay {*}$outside -max 700 [get_ports {scan_enable scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_enable scan_in*}]
set_output_delay {*}$outside -max 700 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
