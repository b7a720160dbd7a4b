name,figure,value
packet_scheduler,bench_credit_to_decision_cycles,7
packet_scheduler,bench_decisions_per_kcycle,1000
packet_scheduler,bench_event_to_decision_cycles,21
packet_scheduler,bench_flow_behind_weight_ready_low_cycles,18
packet_scheduler,bench_steady_end_ns,21572
packet_scheduler,bench_steady_start_ns,3222
packet_scheduler,cell_area_um2,2056.68
packet_scheduler,core_area_um2,60800.7
packet_scheduler,die_area_um2,61901.5
packet_scheduler,die_aspect_ratio,1.61102
packet_scheduler,excepted_endpoints,0
packet_scheduler,exceptions,1
packet_scheduler,hold_slack_ns,0.009369
packet_scheduler,period_ns,1.1199
packet_scheduler,power_mw,91.599
packet_scheduler,setup_slack_ns,0.008845
packet_scheduler,synth_cells,11626
packet_scheduler,timed_endpoints,13593
packet_scheduler,wire_length_um,117108
port_scheduler,bench_credit_to_decision_cycles,7
port_scheduler,bench_decisions_per_kcycle,1000
port_scheduler,bench_event_to_decision_cycles,21
port_scheduler,bench_flow_behind_weight_ready_low_cycles,18
port_scheduler,bench_steady_end_ns,21572
port_scheduler,bench_steady_start_ns,3222
port_scheduler,cell_area_um2,3499.67
port_scheduler,core_area_um2,8479.26
port_scheduler,die_area_um2,9143.64
port_scheduler,excepted_endpoints,0
port_scheduler,exceptions,1
port_scheduler,hold_slack_ns,0.008058
port_scheduler,period_ns,1.1199
port_scheduler,power_mw,13.1356
port_scheduler,setup_slack_ns,0.032941
port_scheduler,synth_cells,29225
port_scheduler,timed_endpoints,15805
port_scheduler,wire_length_um,181940
tag_engine,bench_credit_to_decision_cycles,7
tag_engine,bench_decisions_per_kcycle,1000
tag_engine,bench_event_to_decision_cycles,21
tag_engine,bench_flow_behind_weight_ready_low_cycles,18
tag_engine,bench_steady_end_ns,21572
tag_engine,bench_steady_start_ns,3222
tag_engine,cell_area_um2,5527.42
tag_engine,core_area_um2,12518.7
tag_engine,die_area_um2,13287.6
tag_engine,excepted_endpoints,0
tag_engine,exceptions,1
tag_engine,hold_slack_ns,0.010744
tag_engine,period_ns,1.1199
tag_engine,power_mw,31.388
tag_engine,setup_slack_ns,0.029926
tag_engine,synth_cells,38159
tag_engine,timed_endpoints,28880
tag_engine,wire_length_um,172535
