// Configuration decode of one port: shift and horizon registers, counters and the response.
module config_decode
  import scheduler_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  // REQUEST FROM THE STEERING
  input  logic                    request_valid,
  input  logic [1:0]              request_kind,
  input  logic [3:0]              request_register,
  input  logic [15:0]             request_data,
  input  logic [27:0]             request_count,     // decision or credit count at acceptance
  output logic                    request_done,

  // SETTLE
  input  logic                    settle_accepted,
  input  logic                    lane_event_sent,
  input  logic                    lane_weight_sent,

  // PORT STATUS
  input  logic                    lane_idle,
  input  logic                    calendar_empty,

  // RESPONSE
  input  logic                    response_pending,
  output logic                    response_valid,
  output logic [14:0]             response_word,     // error bit and 14 data bits

  // COUNTED EVENTS
  input  logic                    event_counted,
  input  logic                    decision_sent,
  input  logic                    credit_accepted,
  output logic [27:0]             decision_count,
  output logic [27:0]             credit_count,

  // LANE LEVELS
  output logic [SHIFT_BITS-1:0]   lane_shift,
  output logic [HORIZON_BITS-1:0] lane_horizon,
  output logic                    lane_apply
);

  localparam int SETTLE_CYCLES = 16;

  localparam logic [3:0] REGISTER_WEIGHT = 4'd0;
  localparam logic [3:0] REGISTER_SHIFT = 4'd1;
  localparam logic [3:0] REGISTER_HORIZON = 4'd2;
  localparam logic [3:0] REGISTER_EVENT_COUNT = 4'd4;
  localparam logic [3:0] REGISTER_DECISION_COUNT = 4'd5;
  localparam logic [3:0] REGISTER_CREDIT_COUNT = 4'd6;
  localparam logic [3:0] REGISTER_ERROR_COUNT = 4'd7;
  localparam logic [3:0] REGISTER_COUNT_HIGH = 4'd8;

  localparam logic [SHIFT_BITS-1:0] SHIFT_RESET = 5'd4;
  localparam logic [HORIZON_BITS-1:0] HORIZON_RESET = 11'd2047;

  logic                    is_write;
  logic                    is_read;
  logic                    is_reserved;
  logic                    settle_write;
  logic                    settle_done;
  logic                    request_go;
  logic [4:0]              settle_age;
  logic                    lane_sent;
  logic [4:0]              lane_age;
  logic                    port_idle;
  logic                    credit_counted;

  logic                    shift_in_range;
  logic                    horizon_in_range;
  logic                    counter_read;
  logic                    read_allowed;
  logic                    write_allowed;
  logic                    request_error;
  logic [27:0]             counter_selected;
  logic [13:0]             read_data;

  logic                    shift_write;
  logic                    horizon_write;
  logic                    count_high_write;
  logic                    config_clk;
  logic [SHIFT_BITS-1:0]   shift;
  logic [HORIZON_BITS-1:0] horizon;
  logic [13:0]             count_high;

  logic [27:0]             event_count;
  logic [27:0]             error_count;

  // REQUEST KIND
  assign is_write = (request_kind == 2'd1);
  assign is_read = (request_kind == 2'd2);
  assign is_reserved = (request_kind == 2'd3);
  assign settle_write = is_write & ((request_register == REGISTER_SHIFT) | (request_register == REGISTER_HORIZON));

  // SETTLE TIMER
  // A shift or horizon write is decoded 16 cycles after its acceptance, and never sooner than
  // 16 cycles after the last flow event or weight write sent to the lane, so that the lane has
  // drained and every flow event has reached the calendar before the idle check. The lane age
  // only matters when the write waited behind a configuration packet. The send is registered to
  // keep the head decode off the counter, so the age restarts at 2 and the write is also held in
  // the cycle in which that register is set.
  assign request_go = request_valid & !response_pending;
  assign settle_done = (settle_age == 5'(SETTLE_CYCLES)) & (lane_age == 5'(SETTLE_CYCLES)) & !lane_sent;
  assign request_done = request_go & (!settle_write | settle_done);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      settle_age <= '0;
      lane_sent <= 1'b0;
      lane_age <= 5'(SETTLE_CYCLES);
    end else begin
      if (settle_accepted) begin
        settle_age <= 5'd1;
      end else if (settle_age != 5'(SETTLE_CYCLES)) begin
        settle_age <= settle_age + 5'd1;
      end
      lane_sent <= lane_event_sent | lane_weight_sent;
      if (lane_sent) begin
        lane_age <= 5'd2;
      end else if (lane_age != 5'(SETTLE_CYCLES)) begin
        lane_age <= lane_age + 5'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      port_idle <= 1'b0;
      credit_counted <= 1'b0;
    end else begin
      port_idle <= lane_idle & calendar_empty;
      credit_counted <= credit_accepted;
    end
  end

  // CHECKS
  assign shift_in_range = (request_data <= 16'(MAX_SHIFT));
  assign horizon_in_range = (request_data[15:HORIZON_BITS] == '0);
  assign counter_read = (request_register >= REGISTER_EVENT_COUNT) & (request_register <= REGISTER_ERROR_COUNT);

  assign read_allowed = (request_register == REGISTER_SHIFT)
                      | (request_register == REGISTER_HORIZON)
                      | counter_read
                      | (request_register == REGISTER_COUNT_HIGH);

  assign write_allowed = (request_register == REGISTER_WEIGHT)
                       | ((request_register == REGISTER_SHIFT) & shift_in_range & port_idle)
                       | ((request_register == REGISTER_HORIZON) & horizon_in_range & port_idle);

  assign request_error = is_reserved | (is_read & !read_allowed) | (is_write & !write_allowed);

  // READ DATA
  always_comb begin
    case (request_register)
      REGISTER_EVENT_COUNT:    counter_selected = event_count;
      REGISTER_DECISION_COUNT,
      REGISTER_CREDIT_COUNT:   counter_selected = request_count;
      default:                 counter_selected = error_count;
    endcase
  end

  always_comb begin
    if (!is_read | request_error) begin
      read_data = '0;
    end else if (counter_read) begin
      read_data = counter_selected[13:0];
    end else if (request_register == REGISTER_SHIFT) begin
      read_data = 14'(shift);
    end else if (request_register == REGISTER_HORIZON) begin
      read_data = 14'(horizon);
    end else begin
      read_data = count_high;
    end
  end

  assign response_valid = request_done;
  assign response_word = {request_error, read_data};

  // CONFIGURATION REGISTERS
  assign shift_write = request_done & is_write & (request_register == REGISTER_SHIFT) & !request_error;
  assign horizon_write = request_done & is_write & (request_register == REGISTER_HORIZON) & !request_error;
  assign count_high_write = request_done & is_read & counter_read;

  clock_gate u_config_gate (
    .core_clk   (core_clk),
    .enable     (shift_write | horizon_write | count_high_write | !rst_n),
    .test_enable(test_enable),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      shift <= SHIFT_RESET;
      horizon <= HORIZON_RESET;
      count_high <= '0;
    end else begin
      if (shift_write) begin
        shift <= request_data[SHIFT_BITS-1:0];
      end
      if (horizon_write) begin
        horizon <= request_data[HORIZON_BITS-1:0];
      end
      if (count_high_write) begin
        count_high <= counter_selected[27:14];
      end
    end
  end

  // LANE LEVELS
  // The lane takes the next values, so that a new shift reaches it in the same station
  // cycle as its apply pulse and ahead of the next flow event.
  assign lane_shift = shift_write ? request_data[SHIFT_BITS-1:0] : shift;
  assign lane_horizon = horizon_write ? request_data[HORIZON_BITS-1:0] : horizon;
  assign lane_apply = shift_write;

  // COUNTERS
  statistics_counter u_event_counter (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .increment  (event_counted),
    .count      (event_count)
  );

  statistics_counter u_decision_counter (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .increment  (decision_sent),
    .count      (decision_count)
  );

  statistics_counter u_credit_counter (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .increment  (credit_counted),
    .count      (credit_count)
  );

  statistics_counter u_error_counter (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .increment  (request_done & request_error),
    .count      (error_count)
  );

endmodule
