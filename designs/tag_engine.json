{
  "top": "tag_engine",
  "files": [
    "rtl/scheduler_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_128x64_1r1w.sv",
    "rtl/sram_64x64_1r1w.sv",
    "rtl/tag_multiplier.sv",
    "rtl/tag_flow_flags.sv",
    "rtl/tag_virtual_time.sv",
    "rtl/tag_lane.sv",
    "rtl/tag_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.1199,
      "target_ns": 1.1199
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "packet_scheduler_tb",
    "files": [
      "tb/models/fakeregfile_128x64.sv",
      "tb/models/fakeregfile_64x64.sv",
      "rtl/scheduler_pkg.sv",
      "rtl/clock_gate.sv",
      "rtl/sram_128x64_1r1w.sv",
      "rtl/sram_64x64_1r1w.sv",
      "rtl/port_scheduler_tree.sv",
      "rtl/port_scheduler_search.sv",
      "rtl/port_scheduler_insert.sv",
      "rtl/port_scheduler_dequeue.sv",
      "rtl/port_scheduler.sv",
      "rtl/bus_station.sv",
      "rtl/statistics_counter.sv",
      "rtl/event_input.sv",
      "rtl/event_steering.sv",
      "rtl/config_decode.sv",
      "rtl/decision_output.sv",
      "rtl/credit_input.sv",
      "rtl/packet_scheduler.sv",
      "tb/packet_scheduler_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=backpressure +seed=3",
      "+test=insert_race+straddle_insert+reopen_full_queue+behind_search_sweep",
      "+test=search+far_inserts+lookahead_inserts+skipped_insert+behind_search_insert+late_insert_order+leaf_positions",
      "+test=laps+backlog_groups",
      "+test=old_tags",
      "+test=mapping",
      "+test=weights",
      "+test=config+weight_then_shift+flow_behind_weight",
      "+test=reset+short_reset"
    ],
    "instance": "dut.u_tag_engine"
  },
  "spec": "doc/interface.rst",
  "model": "model/scheduler_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tag_engine/config.mk",
    "sdc": [
      "constraints/tag_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decisions_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}