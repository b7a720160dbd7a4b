# CLOCK
create_clock -name core_clk -period 1119.9 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# MODE
# The flow leaves scan_enable free, so that the shift paths (flop to scan input) get hold repair
# at the functional period. Sign-off's func mode holds it at 0, and its shift mode times it as
# data against the shift period.

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files come with a typical view only, so they carry 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# PORT ELECTRICAL
# Each output sees a station's input and about 20 um of wire. The inputs get transitions in place
# of the station's buffer, because the top's timing views are written from this file and
# write_timing_model would add the driving cell's delay into every arc. The buffer's edge is
# about 5 ps at FF. With 30 ps for hold too, repair saw the hold of rst_n 6 ps better than
# sign-off does, and left it 0.2 ps short.
set_input_transition -max 30 [all_inputs]
set_input_transition -min 5 [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Every partition port is registered on both sides, with a bus station between, so each side
# of a port path gets 700 ps of the period outside and 420 ps inside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# flow events from the event steering
set_input_delay {*}$outside -max 700 [get_ports {event_valid* event_flow* event_length*}]
set_input_delay {*}$outside -min 0 [get_ports {event_valid* event_flow* event_length*}]
set_output_delay {*}$outside -max 700 [get_ports {event_ready* event_idle*}]
set_output_delay {*}$outside -min 0 [get_ports {event_ready* event_idle*}]

# configuration decode
set_input_delay {*}$outside -max 700 [get_ports config_*]
set_input_delay {*}$outside -min 0 [get_ports config_*]

# virtual time from the port schedulers
set_input_delay {*}$outside -max 700 [get_ports {vtime_valid* vtime_bucket*}]
set_input_delay {*}$outside -min 0 [get_ports {vtime_valid* vtime_bucket*}]

# insert buses to the port schedulers
set_output_delay {*}$outside -max 700 [get_ports {insert_valid* insert_flow* insert_bucket*}]
set_output_delay {*}$outside -min 0 [get_ports {insert_valid* insert_flow* insert_bucket*}]

# registered reset from the top
set_input_delay {*}$outside -max 700 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan
# scan_enable changes only between shift and capture, with cycles to spare, and sign-off times it
# only in shift mode. Here it gets the whole period so that repair leaves its fanout tree alone.
set_input_delay {*}$outside -max 0 [get_ports scan_enable]
set_input_delay {*}$outside -min 0 [get_ports scan_enable]
set_input_delay {*}$outside -max 700 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 700 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
