// Tag engine partition: one lane per port, lane 0 in the low bits of every bus.
module tag_engine
  import scheduler_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          rst_n,
  input  logic                          scan_enable,
  input  logic [3:0]                    scan_in,
  output logic [3:0]                    scan_out,
  input  logic [PORTS-1:0]              event_valid,
  input  logic [PORTS*FLOW_BITS-1:0]    event_flow,
  input  logic [PORTS*LENGTH_BITS-1:0]  event_length,
  output logic [PORTS-1:0]              event_ready,
  output logic [PORTS-1:0]              event_idle,
  input  logic [PORTS-1:0]              config_valid,
  input  logic [PORTS*FLOW_BITS-1:0]    config_flow,
  input  logic [PORTS*WEIGHT_BITS-1:0]  config_weight,
  input  logic [PORTS*SHIFT_BITS-1:0]   config_shift,
  input  logic [PORTS*HORIZON_BITS-1:0] config_horizon,
  input  logic [PORTS-1:0]              config_apply,
  input  logic [PORTS-1:0]              vtime_valid,
  input  logic [PORTS*BUCKET_BITS-1:0]  vtime_bucket,
  output logic [PORTS-1:0]              insert_valid,
  output logic [PORTS*FLOW_BITS-1:0]    insert_flow,
  output logic [PORTS*BUCKET_BITS-1:0]  insert_bucket
);

  // SCAN
  // Chains are stitched in the netlist.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

  // LANES
  for (genvar p = 0; p < PORTS; p++) begin : g_lane
    tag_lane u_lane (
      .core_clk      (core_clk),
      .rst_n         (rst_n),
      .scan_enable   (scan_enable),
      .event_valid   (event_valid[p]),
      .event_flow    (event_flow[p*FLOW_BITS+:FLOW_BITS]),
      .event_length  (event_length[p*LENGTH_BITS+:LENGTH_BITS]),
      .event_ready   (event_ready[p]),
      .event_idle    (event_idle[p]),
      .config_valid  (config_valid[p]),
      .config_flow   (config_flow[p*FLOW_BITS+:FLOW_BITS]),
      .config_weight (config_weight[p*WEIGHT_BITS+:WEIGHT_BITS]),
      .config_shift  (config_shift[p*SHIFT_BITS+:SHIFT_BITS]),
      .config_horizon(config_horizon[p*HORIZON_BITS+:HORIZON_BITS]),
      .config_apply  (config_apply[p]),
      .vtime_valid   (vtime_valid[p]),
      .vtime_bucket  (vtime_bucket[p*BUCKET_BITS+:BUCKET_BITS]),
      .insert_valid  (insert_valid[p]),
      .insert_flow   (insert_flow[p*FLOW_BITS+:FLOW_BITS]),
      .insert_bucket (insert_bucket[p*BUCKET_BITS+:BUCKET_BITS])
    );
  end

endmodule
