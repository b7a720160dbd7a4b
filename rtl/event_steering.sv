// Steers the head word of one port to its tag engine lane or to the configuration decode.
module event_steering (
  input  logic        head_valid,
  input  logic [31:0] head_data,
  output logic        head_accept,
  input  logic        lane_ready,

  // CONFIGURATION REQUEST
  output logic        request_valid,
  output logic [1:0]  request_kind,
  output logic [3:0]  request_register,
  output logic [15:0] request_data,
  input  logic        request_done,

  // LANE BUS
  output logic        lane_event_valid,
  output logic        lane_config_valid,
  output logic [7:0]  lane_flow,
  output logic [13:0] lane_length,
  output logic [15:0] lane_weight,

  output logic        event_counted
);

  logic flow_event;
  logic weight_write;
  logic head_go;

  // WORD KIND
  assign request_kind = head_data[31:30];
  assign request_register = head_data[29:26];
  assign request_data = head_data[15:0];
  assign flow_event = (request_kind == 2'd0);
  assign weight_write = (request_kind == 2'd1) & (request_register == 4'd0);

  // HANDSHAKE
  assign head_go = head_valid & lane_ready;
  assign request_valid = head_go & !flow_event;
  assign head_accept = head_go & (flow_event | request_done);
  assign event_counted = head_go & flow_event;

  // LANE BUS
  // Flow events and weight writes share the lane slot and the flow field, so the lane never
  // sees both in one cycle.
  assign lane_event_valid = event_counted & head_data[7];
  assign lane_config_valid = request_done & weight_write;
  assign lane_flow = flow_event ? head_data[29:22] : head_data[25:18];
  assign lane_length = head_data[21:8];
  assign lane_weight = head_data[15:0];

endmodule
