name,figure,value
port_scheduler,bench_credit_to_decision_cycles,7
port_scheduler,bench_decisions_per_kcycle,1000
port_scheduler,bench_event_to_decision_cycles,21
port_scheduler,bench_steady_end_ns,21572
port_scheduler,bench_steady_start_ns,3222
port_scheduler,cell_area_um2,3457.15
port_scheduler,core_area_um2,8439.14
port_scheduler,die_area_um2,9107.25
port_scheduler,excepted_endpoints,0
port_scheduler,exceptions,2
port_scheduler,hold_slack_ns,0.010515
port_scheduler,period_ns,1.1199
port_scheduler,power_mw,13.032
port_scheduler,setup_slack_ns,0.024818
port_scheduler,synth_cells,29087
port_scheduler,timed_endpoints,12930
port_scheduler,wire_length_um,182423
