// Four-port packet scheduler: edge stations, configuration decode, bus stations and the partitions.
module packet_scheduler
  import scheduler_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  // PORT 0 WEST
  input  logic        event0_valid,
  input  logic [31:0] event0_data,
  output logic        event0_ready,
  output logic        decision0_valid,
  output logic [15:0] decision0_data,
  input  logic        decision0_ready,

  // PORT 1 WEST
  input  logic        event1_valid,
  input  logic [31:0] event1_data,
  output logic        event1_ready,
  output logic        decision1_valid,
  output logic [15:0] decision1_data,
  input  logic        decision1_ready,

  // PORT 2 WEST
  input  logic        event2_valid,
  input  logic [31:0] event2_data,
  output logic        event2_ready,
  output logic        decision2_valid,
  output logic [15:0] decision2_data,
  input  logic        decision2_ready,

  // PORT 3 WEST
  input  logic        event3_valid,
  input  logic [31:0] event3_data,
  output logic        event3_ready,
  output logic        decision3_valid,
  output logic [15:0] decision3_data,
  input  logic        decision3_ready,

  // CREDITS EAST
  input  logic        credit0_valid,
  output logic        credit0_ready,
  input  logic        credit1_valid,
  output logic        credit1_ready,
  input  logic        credit2_valid,
  output logic        credit2_ready,
  input  logic        credit3_valid,
  output logic        credit3_ready,

  // SCAN
  input  logic        scan_enable,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // PINS BY PORT
  logic        event_valid_pin [PORTS];
  logic [31:0] event_data_pin [PORTS];
  logic        event_ready_pin [PORTS];
  logic        decision_valid_pin [PORTS];
  logic [15:0] decision_data_pin [PORTS];
  logic        decision_ready_pin [PORTS];
  logic        credit_valid_pin [PORTS];
  logic        credit_ready_pin [PORTS];

  assign event_valid_pin[0] = event0_valid;
  assign event_valid_pin[1] = event1_valid;
  assign event_valid_pin[2] = event2_valid;
  assign event_valid_pin[3] = event3_valid;

  assign event_data_pin[0] = event0_data;
  assign event_data_pin[1] = event1_data;
  assign event_data_pin[2] = event2_data;
  assign event_data_pin[3] = event3_data;

  assign event0_ready = event_ready_pin[0];
  assign event1_ready = event_ready_pin[1];
  assign event2_ready = event_ready_pin[2];
  assign event3_ready = event_ready_pin[3];

  assign decision0_valid = decision_valid_pin[0];
  assign decision1_valid = decision_valid_pin[1];
  assign decision2_valid = decision_valid_pin[2];
  assign decision3_valid = decision_valid_pin[3];

  assign decision0_data = decision_data_pin[0];
  assign decision1_data = decision_data_pin[1];
  assign decision2_data = decision_data_pin[2];
  assign decision3_data = decision_data_pin[3];

  assign decision_ready_pin[0] = decision0_ready;
  assign decision_ready_pin[1] = decision1_ready;
  assign decision_ready_pin[2] = decision2_ready;
  assign decision_ready_pin[3] = decision3_ready;

  assign credit_valid_pin[0] = credit0_valid;
  assign credit_valid_pin[1] = credit1_valid;
  assign credit_valid_pin[2] = credit2_valid;
  assign credit_valid_pin[3] = credit3_valid;

  assign credit0_ready = credit_ready_pin[0];
  assign credit1_ready = credit_ready_pin[1];
  assign credit2_ready = credit_ready_pin[2];
  assign credit3_ready = credit_ready_pin[3];

  // RESET REGISTERS
  // Every level takes its reset from a copy of the second register. The port schedulers register
  // their copy once more at their input, so the top's own copy and the tag engine's pass one more
  // register here, and the top and all five partitions leave reset on the same cycle. The copies
  // are kept apart, because synthesis would otherwise merge them into one register that cannot
  // sit near every partition.
  logic reset_first;
  logic reset_second;
  logic reset_top_copy_n;
  logic reset_top_n;
  logic reset_tag_engine_copy_n;
  logic reset_tag_engine_n;
  logic reset_scheduler_n [PORTS];

  (* keep *)
  always_ff @(posedge core_clk) begin
    reset_first <= core_rst_n;
    reset_second <= reset_first;
    reset_top_copy_n <= reset_second;
    reset_top_n <= reset_top_copy_n;
    reset_tag_engine_copy_n <= reset_second;
    reset_tag_engine_n <= reset_tag_engine_copy_n;
    for (int p = 0; p < PORTS; p++) begin
      reset_scheduler_n[p] <= reset_second;
    end
  end

  // The edge registers drop ready and valid on the pin's first low edge and keep them low until
  // the level reset that the pin starts has ended, since after a reset of one to three cycles the
  // levels are still to be reset when the pin is high again. reset_settled is low while any of the
  // three registers between the pin and the top's own reset is low.
  logic reset_settled;
  logic edge_enable;

  always_ff @(posedge core_clk) begin
    reset_settled <= core_rst_n & reset_first & reset_second;
  end

  assign edge_enable = core_rst_n & reset_settled;

  // TAG ENGINE BUSES
  logic [PORTS-1:0]              tag_event_valid;
  logic [PORTS*FLOW_BITS-1:0]    tag_event_flow;
  logic [PORTS*LENGTH_BITS-1:0]  tag_event_length;
  logic [PORTS-1:0]              tag_event_ready;
  logic [PORTS-1:0]              tag_event_idle;
  logic [PORTS-1:0]              tag_config_valid;
  logic [PORTS*FLOW_BITS-1:0]    tag_config_flow;
  logic [PORTS*WEIGHT_BITS-1:0]  tag_config_weight;
  logic [PORTS*SHIFT_BITS-1:0]   tag_config_shift;
  logic [PORTS*HORIZON_BITS-1:0] tag_config_horizon;
  logic [PORTS-1:0]              tag_config_apply;
  logic [PORTS-1:0]              tag_vtime_valid;
  logic [PORTS*BUCKET_BITS-1:0]  tag_vtime_bucket;
  logic [PORTS-1:0]              tag_insert_valid;
  logic [PORTS*FLOW_BITS-1:0]    tag_insert_flow;
  logic [PORTS*BUCKET_BITS-1:0]  tag_insert_bucket;

  // PORT SCHEDULER BUSES
  logic                   scheduler_insert_valid [PORTS];
  logic [FLOW_BITS-1:0]   scheduler_insert_flow [PORTS];
  logic [BUCKET_BITS-1:0] scheduler_insert_bucket [PORTS];
  logic                   scheduler_credit_valid [PORTS];
  logic                   scheduler_credit_ready [PORTS];
  logic                   scheduler_decision_valid [PORTS];
  logic [FLOW_BITS-1:0]   scheduler_decision_flow [PORTS];
  // Only bucket bits [6:0] reach the decision word.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BUCKET_BITS-1:0] scheduler_decision_bucket [PORTS];
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   scheduler_decision_free [PORTS];
  logic                   scheduler_vtime_valid [PORTS];
  logic [BUCKET_BITS-1:0] scheduler_vtime_bucket [PORTS];
  logic                   scheduler_status_empty [PORTS];

  // EDGE LOGIC AND STATIONS PER PORT
  for (genvar p = 0; p < PORTS; p++) begin : g_port

    logic                    head_valid;
    logic [31:0]             head_data;
    logic [27:0]             head_count;
    logic                    settle_accepted;
    logic [27:0]             decision_count;
    logic [27:0]             credit_count;
    logic                    head_accept;
    logic                    lane_ready;
    logic                    lane_idle;
    logic                    request_valid;
    logic [1:0]              request_kind;
    logic [3:0]              request_register;
    logic [15:0]             request_data;
    logic                    request_done;
    logic                    lane_event_valid;
    logic                    lane_config_valid;
    logic [FLOW_BITS-1:0]    lane_flow;
    logic [LENGTH_BITS-1:0]  lane_length;
    logic [WEIGHT_BITS-1:0]  lane_weight;
    logic [SHIFT_BITS-1:0]   lane_shift;
    logic [HORIZON_BITS-1:0] lane_horizon;
    logic                    lane_apply;
    logic                    event_counted;
    logic                    response_valid;
    logic [14:0]             response_word;
    logic                    response_pending;
    logic                    arrival_valid;
    logic [FLOW_BITS-1:0]    arrival_flow;
    logic [6:0]              arrival_bucket;
    logic                    calendar_empty;
    logic                    decision_free;
    logic                    decision_sent;
    logic                    credit_accepted;
    logic                    scheduler_ready;

    // EVENT INPUT
    event_input u_event_input (
      .core_clk       (core_clk),
      .rst_n          (reset_top_n),
      .edge_enable    (edge_enable),
      .enable         (lane_ready),
      .event_valid    (event_valid_pin[p]),
      .event_data     (event_data_pin[p]),
      .event_ready    (event_ready_pin[p]),
      .decision_count (decision_count),
      .credit_count   (credit_count),
      .settle_accepted(settle_accepted),
      .head_valid     (head_valid),
      .head_data      (head_data),
      .head_count     (head_count),
      .head_accept    (head_accept)
    );

    event_steering u_event_steering (
      .head_valid       (head_valid),
      .head_data        (head_data),
      .head_accept      (head_accept),
      .lane_ready       (lane_ready),
      .request_valid    (request_valid),
      .request_kind     (request_kind),
      .request_register (request_register),
      .request_data     (request_data),
      .request_done     (request_done),
      .lane_event_valid (lane_event_valid),
      .lane_config_valid(lane_config_valid),
      .lane_flow        (lane_flow),
      .lane_length      (lane_length),
      .lane_weight      (lane_weight),
      .event_counted    (event_counted)
    );

    // CONFIGURATION DECODE
    config_decode u_config_decode (
      .core_clk        (core_clk),
      .rst_n           (reset_top_n),
      .test_enable     (scan_enable),
      .request_valid   (request_valid),
      .request_kind    (request_kind),
      .request_register(request_register),
      .request_data    (request_data),
      .request_count   (head_count),
      .request_done    (request_done),
      .settle_accepted (settle_accepted),
      .lane_event_sent (lane_event_valid),
      .lane_weight_sent(lane_config_valid),
      .lane_idle       (lane_idle),
      .calendar_empty  (calendar_empty),
      .response_pending(response_pending),
      .response_valid  (response_valid),
      .response_word   (response_word),
      .event_counted   (event_counted),
      .decision_sent   (decision_sent),
      .credit_accepted (credit_accepted),
      .decision_count  (decision_count),
      .credit_count    (credit_count),
      .lane_shift      (lane_shift),
      .lane_horizon    (lane_horizon),
      .lane_apply      (lane_apply)
    );

    // DECISION OUTPUT
    decision_output u_decision_output (
      .core_clk        (core_clk),
      .rst_n           (reset_top_n),
      .edge_enable     (edge_enable),
      .test_enable     (scan_enable),
      .arrival_valid   (arrival_valid),
      .arrival_flow    (arrival_flow),
      .arrival_bucket  (arrival_bucket),
      .decision_free   (decision_free),
      .response_valid  (response_valid),
      .response_word   (response_word),
      .response_pending(response_pending),
      .decision_valid  (decision_valid_pin[p]),
      .decision_data   (decision_data_pin[p]),
      .decision_ready  (decision_ready_pin[p]),
      .decision_sent   (decision_sent)
    );

    // CREDIT INPUT
    credit_input u_credit_input (
      .core_clk       (core_clk),
      .rst_n          (reset_top_n),
      .edge_enable    (edge_enable),
      .scheduler_ready(scheduler_ready),
      .credit_valid   (credit_valid_pin[p]),
      .credit_ready   (credit_ready_pin[p]),
      .credit_accepted(credit_accepted)
    );

    // STATION: EDGE TO TAG ENGINE LANE
    bus_station #(
      .WIDTH        (3 + FLOW_BITS + LENGTH_BITS + WEIGHT_BITS + SHIFT_BITS + HORIZON_BITS),
      .CONTROL_WIDTH(3)
    ) u_lane_station (
      .core_clk(core_clk),
      .rst_n   (reset_top_n),
      .bus_in  ({lane_horizon, lane_shift, lane_weight, lane_length, lane_flow,
                 lane_apply, lane_config_valid, lane_event_valid}),
      .bus_out ({tag_config_horizon[p*HORIZON_BITS +: HORIZON_BITS],
                 tag_config_shift[p*SHIFT_BITS +: SHIFT_BITS],
                 tag_config_weight[p*WEIGHT_BITS +: WEIGHT_BITS],
                 tag_event_length[p*LENGTH_BITS +: LENGTH_BITS],
                 tag_event_flow[p*FLOW_BITS +: FLOW_BITS],
                 tag_config_apply[p], tag_config_valid[p], tag_event_valid[p]})
    );

    assign tag_config_flow[p*FLOW_BITS +: FLOW_BITS] = tag_event_flow[p*FLOW_BITS +: FLOW_BITS];

    // STATION: TAG ENGINE LANE STATUS TO EDGE
    bus_station #(
      .WIDTH        (2),
      .CONTROL_WIDTH(2)
    ) u_lane_status_station (
      .core_clk(core_clk),
      .rst_n   (reset_top_n),
      .bus_in  ({tag_event_idle[p], tag_event_ready[p]}),
      .bus_out ({lane_idle, lane_ready})
    );

    // STATION: INSERT, TAG ENGINE TO PORT SCHEDULER
    bus_station #(
      .WIDTH        (1 + FLOW_BITS + BUCKET_BITS),
      .CONTROL_WIDTH(1)
    ) u_insert_station (
      .core_clk(core_clk),
      .rst_n   (reset_top_n),
      .bus_in  ({tag_insert_bucket[p*BUCKET_BITS +: BUCKET_BITS],
                 tag_insert_flow[p*FLOW_BITS +: FLOW_BITS],
                 tag_insert_valid[p]}),
      .bus_out ({scheduler_insert_bucket[p], scheduler_insert_flow[p], scheduler_insert_valid[p]})
    );

    // STATION: VIRTUAL TIME, PORT SCHEDULER TO TAG ENGINE
    bus_station #(
      .WIDTH        (1 + BUCKET_BITS),
      .CONTROL_WIDTH(1)
    ) u_vtime_station (
      .core_clk(core_clk),
      .rst_n   (reset_top_n),
      .bus_in  ({scheduler_vtime_bucket[p], scheduler_vtime_valid[p]}),
      .bus_out ({tag_vtime_bucket[p*BUCKET_BITS +: BUCKET_BITS], tag_vtime_valid[p]})
    );

    // STATION: DECISIONS AND STATUS TO EDGE
    bus_station #(
      .WIDTH        (2 + FLOW_BITS + 7),
      .CONTROL_WIDTH(2)
    ) u_decision_station (
      .core_clk(core_clk),
      .rst_n   (reset_top_n),
      .bus_in  ({scheduler_decision_bucket[p][6:0], scheduler_decision_flow[p],
                 scheduler_status_empty[p], scheduler_decision_valid[p]}),
      .bus_out ({arrival_bucket, arrival_flow, calendar_empty, arrival_valid})
    );

    // STATION: FREED ENTRIES TO PORT SCHEDULER
    bus_station #(
      .WIDTH        (1),
      .CONTROL_WIDTH(1)
    ) u_free_station (
      .core_clk(core_clk),
      .rst_n   (reset_top_n),
      .bus_in  (decision_free),
      .bus_out (scheduler_decision_free[p])
    );

    // STATION: CREDITS TO PORT SCHEDULER
    bus_station #(
      .WIDTH        (1),
      .CONTROL_WIDTH(1)
    ) u_credit_station (
      .core_clk(core_clk),
      .rst_n   (reset_top_n),
      .bus_in  (credit_accepted),
      .bus_out (scheduler_credit_valid[p])
    );

    // STATION: CREDIT READY TO EDGE
    bus_station #(
      .WIDTH        (1),
      .CONTROL_WIDTH(1)
    ) u_credit_ready_station (
      .core_clk(core_clk),
      .rst_n   (reset_top_n),
      .bus_in  (scheduler_credit_ready[p]),
      .bus_out (scheduler_ready)
    );

  end

  // TAG ENGINE
  tag_engine u_tag_engine (
    .core_clk      (core_clk),
    .rst_n         (reset_tag_engine_n),
    .scan_enable   (scan_enable),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .event_valid   (tag_event_valid),
    .event_flow    (tag_event_flow),
    .event_length  (tag_event_length),
    .event_ready   (tag_event_ready),
    .event_idle    (tag_event_idle),
    .config_valid  (tag_config_valid),
    .config_flow   (tag_config_flow),
    .config_weight (tag_config_weight),
    .config_shift  (tag_config_shift),
    .config_horizon(tag_config_horizon),
    .config_apply  (tag_config_apply),
    .vtime_valid   (tag_vtime_valid),
    .vtime_bucket  (tag_vtime_bucket),
    .insert_valid  (tag_insert_valid),
    .insert_flow   (tag_insert_flow),
    .insert_bucket (tag_insert_bucket)
  );

  // PORT SCHEDULERS
  port_scheduler u_port_scheduler_0 (
    .core_clk       (core_clk),
    .rst_n          (reset_scheduler_n[0]),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4]),
    .insert_valid   (scheduler_insert_valid[0]),
    .insert_flow    (scheduler_insert_flow[0]),
    .insert_bucket  (scheduler_insert_bucket[0]),
    .credit_valid   (scheduler_credit_valid[0]),
    .credit_ready   (scheduler_credit_ready[0]),
    .decision_valid (scheduler_decision_valid[0]),
    .decision_flow  (scheduler_decision_flow[0]),
    .decision_bucket(scheduler_decision_bucket[0]),
    .decision_free  (scheduler_decision_free[0]),
    .vtime_valid    (scheduler_vtime_valid[0]),
    .vtime_bucket   (scheduler_vtime_bucket[0]),
    .status_empty   (scheduler_status_empty[0])
  );

  port_scheduler u_port_scheduler_1 (
    .core_clk       (core_clk),
    .rst_n          (reset_scheduler_n[1]),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6]),
    .insert_valid   (scheduler_insert_valid[1]),
    .insert_flow    (scheduler_insert_flow[1]),
    .insert_bucket  (scheduler_insert_bucket[1]),
    .credit_valid   (scheduler_credit_valid[1]),
    .credit_ready   (scheduler_credit_ready[1]),
    .decision_valid (scheduler_decision_valid[1]),
    .decision_flow  (scheduler_decision_flow[1]),
    .decision_bucket(scheduler_decision_bucket[1]),
    .decision_free  (scheduler_decision_free[1]),
    .vtime_valid    (scheduler_vtime_valid[1]),
    .vtime_bucket   (scheduler_vtime_bucket[1]),
    .status_empty   (scheduler_status_empty[1])
  );

  port_scheduler u_port_scheduler_2 (
    .core_clk       (core_clk),
    .rst_n          (reset_scheduler_n[2]),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in[9:8]),
    .scan_out       (scan_out[9:8]),
    .insert_valid   (scheduler_insert_valid[2]),
    .insert_flow    (scheduler_insert_flow[2]),
    .insert_bucket  (scheduler_insert_bucket[2]),
    .credit_valid   (scheduler_credit_valid[2]),
    .credit_ready   (scheduler_credit_ready[2]),
    .decision_valid (scheduler_decision_valid[2]),
    .decision_flow  (scheduler_decision_flow[2]),
    .decision_bucket(scheduler_decision_bucket[2]),
    .decision_free  (scheduler_decision_free[2]),
    .vtime_valid    (scheduler_vtime_valid[2]),
    .vtime_bucket   (scheduler_vtime_bucket[2]),
    .status_empty   (scheduler_status_empty[2])
  );

  port_scheduler u_port_scheduler_3 (
    .core_clk       (core_clk),
    .rst_n          (reset_scheduler_n[3]),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in[11:10]),
    .scan_out       (scan_out[11:10]),
    .insert_valid   (scheduler_insert_valid[3]),
    .insert_flow    (scheduler_insert_flow[3]),
    .insert_bucket  (scheduler_insert_bucket[3]),
    .credit_valid   (scheduler_credit_valid[3]),
    .credit_ready   (scheduler_credit_ready[3]),
    .decision_valid (scheduler_decision_valid[3]),
    .decision_flow  (scheduler_decision_flow[3]),
    .decision_bucket(scheduler_decision_bucket[3]),
    .decision_free  (scheduler_decision_free[3]),
    .vtime_valid    (scheduler_vtime_valid[3]),
    .vtime_bucket   (scheduler_vtime_bucket[3]),
    .status_empty   (scheduler_status_empty[3])
  );

  // TOP CHAINS
  // The top's own flops join the twelve chains in the netlist, as a segment between each
  // partition chain's output and its scan_out pin.

endmodule
