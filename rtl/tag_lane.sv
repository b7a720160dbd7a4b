// One tag engine lane: finish tags and calendar buckets for the 256 flows of one port.
module tag_lane
  import scheduler_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    scan_enable,
  input  logic                    event_valid,
  input  logic [FLOW_BITS-1:0]    event_flow,
  input  logic [LENGTH_BITS-1:0]  event_length,
  output logic                    event_ready,
  output logic                    event_idle,
  input  logic                    config_valid,
  input  logic [FLOW_BITS-1:0]    config_flow,
  input  logic [WEIGHT_BITS-1:0]  config_weight,
  input  logic [SHIFT_BITS-1:0]   config_shift,
  input  logic [HORIZON_BITS-1:0] config_horizon,
  input  logic                    config_apply,
  input  logic                    vtime_valid,
  input  logic [BUCKET_BITS-1:0]  vtime_bucket,
  output logic                    insert_valid,
  output logic [FLOW_BITS-1:0]    insert_flow,
  output logic [BUCKET_BITS-1:0]  insert_bucket
);

  localparam int ADDRESS_BITS = FLOW_BITS - 1;
  localparam logic [63:0] DEFAULT_STATE = 64'd1 << STATE_WEIGHT_LSB;
  localparam logic [63:0] TAG_MASK = ((64'd1 << TAG_WIDTH) - 64'd1) << STATE_TAG_LSB;
  localparam logic [63:0] WEIGHT_MASK = ((64'd1 << WEIGHT_BITS) - 64'd1) << STATE_WEIGHT_LSB;
  localparam logic [63:0] LENGTH_MASK = ((64'd1 << LENGTH_BITS) - 64'd1) << STATE_LENGTH_LSB;

  // A last tag stays valid unless its quarter is cleared.
  function automatic logic still_valid(logic valid, logic [1:0] quarter, logic [3:0] clear);
    return valid & ~clear[quarter];
  endfunction

  // Carry row of a carry-save add, without the top bit: the sum is taken modulo 2^TAG_WIDTH.
  function automatic logic [TAG_WIDTH-2:0] majority(logic [TAG_WIDTH-2:0] a,
                                                   logic [TAG_WIDTH-2:0] b,
                                                   logic [TAG_WIDTH-2:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  logic                   init_active;
  logic [3:0]             clear;
  logic [TAG_WIDTH-1:0]   vtime;
  logic                   flag_valid;

  // INPUT REGISTERS
  logic                    input_event;
  logic                    input_config;
  logic                    input_step;
  logic                    input_apply;
  logic [FLOW_BITS-1:0]    input_event_flow;
  logic [LENGTH_BITS-1:0]  input_length;
  logic [FLOW_BITS-1:0]    input_config_flow;
  logic [WEIGHT_BITS-1:0]  input_weight;
  logic [BUCKET_BITS-1:0]  input_step_bucket;
  logic [SHIFT_BITS-1:0]   shift;
  logic [HORIZON_BITS-1:0] horizon;
  logic                    input_clk;

  clock_gate u_input_gate (
    .core_clk   (core_clk),
    .enable     (event_valid | config_valid | vtime_valid),
    .test_enable(scan_enable),
    .gated_clk  (input_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      input_event <= 1'b0;
      input_config <= 1'b0;
      input_step <= 1'b0;
      input_apply <= 1'b0;
    end else begin
      input_event <= event_valid;
      input_config <= config_valid;
      input_step <= vtime_valid;
      input_apply <= config_apply;
    end
  end

  always_ff @(posedge input_clk) begin
    input_event_flow <= event_flow;
    input_length <= event_length;
    input_config_flow <= config_flow;
    input_weight <= config_weight;
    input_step_bucket <= vtime_bucket;
  end

  // Shift and horizon are levels and change only while the lane is idle.
  always_ff @(posedge core_clk) begin
    shift <= config_shift;
    horizon <= config_horizon;
  end

  // CLAMP LIMITS
  logic [TAG_WIDTH-1:0] horizon_lead;            // horizon << shift
  logic [TAG_WIDTH-1:0] largest_lead;            // largest lead that is not clamped

  always_ff @(posedge core_clk) begin
    horizon_lead <= TAG_WIDTH'(horizon) << shift;
    largest_lead <= (TAG_WIDTH'(horizon) << shift) | ~({TAG_WIDTH{1'b1}} << shift);
  end

  // VIRTUAL TIME
  tag_virtual_time u_virtual_time (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_enable(scan_enable),
    .step_valid (input_step),
    .step_bucket(input_step_bucket),
    .apply      (input_apply),
    .shift      (shift),
    .vtime      (vtime),
    .clear      (clear)
  );

  // WRITE STAGE REGISTERS
  // Declared early because every earlier stage forwards from them.
  logic                   write_event;
  logic                   write_config;
  logic [FLOW_BITS-1:0]   write_flow;
  logic [LENGTH_BITS-1:0] write_length;
  logic [WEIGHT_BITS-1:0] write_weight;
  logic [TAG_WIDTH-1:0]   write_tag;

  // FLOW STATE MEMORIES
  logic [63:0]             low_read_data;
  logic [63:0]             high_read_data;
  logic                    memory_write;
  logic [ADDRESS_BITS-1:0] memory_write_address;
  logic [63:0]             memory_write_data;
  logic [63:0]             memory_write_mask;
  logic [ADDRESS_BITS-1:0] init_address;

  assign memory_write = write_event | write_config;
  assign memory_write_address = init_active ? init_address : write_flow[ADDRESS_BITS-1:0];

  always_comb begin
    if (init_active) begin
      memory_write_data = DEFAULT_STATE;
      memory_write_mask = '1;
    end else begin
      memory_write_data = '0;
      memory_write_data[STATE_TAG_LSB+:TAG_WIDTH] = write_tag;
      memory_write_data[STATE_WEIGHT_LSB+:WEIGHT_BITS] = write_weight;
      memory_write_data[STATE_LENGTH_LSB+:LENGTH_BITS] = write_length;
      memory_write_mask = write_event ? TAG_MASK | LENGTH_MASK : WEIGHT_MASK;
    end
  end

  sram_128x64_1r1w u_state_low (
    .core_clk     (core_clk),
    .read_enable  (input_event & ~input_event_flow[FLOW_BITS-1]),
    .read_address (input_event_flow[ADDRESS_BITS-1:0]),
    .read_data    (low_read_data),
    .write_enable (init_active | (memory_write & ~write_flow[FLOW_BITS-1])),
    .write_address(memory_write_address),
    .write_data   (memory_write_data),
    .write_mask   (memory_write_mask)
  );

  sram_128x64_1r1w u_state_high (
    .core_clk     (core_clk),
    .read_enable  (input_event & input_event_flow[FLOW_BITS-1]),
    .read_address (input_event_flow[ADDRESS_BITS-1:0]),
    .read_data    (high_read_data),
    .write_enable (init_active | (memory_write & write_flow[FLOW_BITS-1])),
    .write_address(memory_write_address),
    .write_data   (memory_write_data),
    .write_mask   (memory_write_mask)
  );

  // FLOW FLAGS
  tag_flow_flags u_flow_flags (
    .core_clk     (core_clk),
    .scan_enable  (scan_enable),
    .read_flow    (input_event_flow),
    .read_valid   (flag_valid),
    .write_enable (write_event),
    .write_flow   (write_flow),
    .write_quarter(write_tag[TAG_WIDTH-1-:2]),
    .clear        (clear)
  );

  // READ STAGE
  // The macro returns the old word for a write in the cycle of the read, so that write is
  // caught here and replaces the word in the next cycle.
  logic                   read_event;
  logic                   read_config;
  logic [FLOW_BITS-1:0]   read_flow;
  logic [LENGTH_BITS-1:0] read_length;
  logic [WEIGHT_BITS-1:0] read_weight;           // weight write data, or a forwarded weight
  logic                   read_weight_hit;
  logic [TAG_WIDTH-1:0]   read_tag;              // forwarded last tag
  logic                   read_tag_hit;
  logic                   read_tag_valid;
  logic [3:0]             read_clear;
  logic                   read_clk;
  logic                   input_tag_hit;

  assign input_tag_hit = write_event & (write_flow == input_event_flow);

  clock_gate u_read_gate (
    .core_clk   (core_clk),
    .enable     (input_event | input_config),
    .test_enable(scan_enable),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_event <= 1'b0;
      read_config <= 1'b0;
    end else begin
      read_event <= input_event;
      read_config <= input_config;
    end
  end

  always_ff @(posedge read_clk) begin
    read_flow <= input_config ? input_config_flow : input_event_flow;
    read_length <= input_length;
    read_weight <= input_config ? input_weight : write_weight;
    read_weight_hit <= write_config & (write_flow == input_event_flow);
    read_tag <= write_tag;
    read_tag_hit <= input_tag_hit;
    read_tag_valid <= input_tag_hit | flag_valid;
    read_clear <= clear;
  end

  // FORWARD
  logic [63:0]            read_word;
  logic                   unused_read_bits;      // head length is written for reference only
  logic [TAG_WIDTH-1:0]   read_base_tag;
  logic                   read_base_valid;
  logic                   state_tag_hit;
  logic [TAG_WIDTH-1:0]   state_tag_next;
  logic [WEIGHT_BITS-1:0] state_weight_next;

  logic                   state_event;
  logic                   state_config;
  logic [FLOW_BITS-1:0]   state_flow;
  logic [LENGTH_BITS-1:0] state_length;
  logic [WEIGHT_BITS-1:0] state_weight;
  logic [TAG_WIDTH-1:0]   state_tag;
  logic                   state_tag_valid;
  logic                   state_clk;

  logic                   multiply_event;
  logic                   multiply_config;
  logic [FLOW_BITS-1:0]   multiply_flow;
  logic [LENGTH_BITS-1:0] multiply_length;
  logic [TAG_WIDTH-1:0]   multiply_tag;          // last tag, or the weight of a weight write
  logic                   multiply_tag_valid;
  logic [TAG_WIDTH-2:0]   multiply_product;
  logic                   multiply_clk;

  logic                   finish_event;
  logic                   finish_config;
  logic [FLOW_BITS-1:0]   finish_flow;
  logic [LENGTH_BITS-1:0] finish_length;
  logic [TAG_WIDTH-1:0]   finish_tag;            // last tag, or the weight of a weight write
  logic                   finish_tag_valid;
  logic                   finish_forward;        // the event ahead is of the same flow
  logic [TAG_WIDTH-2:0]   finish_product;
  logic                   finish_clk;

  assign read_word = read_flow[FLOW_BITS-1] ? high_read_data : low_read_data;
  assign unused_read_bits = ^(read_word & ~(TAG_MASK | WEIGHT_MASK));
  assign read_base_tag = read_tag_hit ? read_tag : read_word[STATE_TAG_LSB+:TAG_WIDTH];
  assign read_base_valid = still_valid(read_tag_valid, read_base_tag[TAG_WIDTH-1-:2], read_clear);
  assign state_tag_hit = write_event & (write_flow == read_flow);
  assign state_tag_next = state_tag_hit ? write_tag : read_base_tag;

  // Newest weight write of the flow wins, and a weight write carries its own weight.
  logic [WEIGHT_BITS-1:0] stored_weight;
  logic [WEIGHT_BITS-1:0] multiply_weight;
  logic [WEIGHT_BITS-1:0] finish_weight;

  assign stored_weight = read_weight_hit ? read_weight : read_word[STATE_WEIGHT_LSB+:WEIGHT_BITS];
  assign multiply_weight = multiply_tag[WEIGHT_BITS-1:0];
  assign finish_weight = finish_tag[WEIGHT_BITS-1:0];

  always_comb begin
    state_weight_next = stored_weight;
    if (write_config && write_flow == read_flow) begin
      state_weight_next = write_weight;
    end
    if (finish_config && finish_flow == read_flow) begin
      state_weight_next = finish_weight;
    end
    if (multiply_config && multiply_flow == read_flow) begin
      state_weight_next = multiply_weight;
    end
    if (state_config && state_flow == read_flow) begin
      state_weight_next = state_weight;
    end
    if (read_config) begin
      state_weight_next = read_weight;
    end
  end

  // STATE STAGE
  clock_gate u_state_gate (
    .core_clk   (core_clk),
    .enable     (read_event | read_config),
    .test_enable(scan_enable),
    .gated_clk  (state_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state_event <= 1'b0;
      state_config <= 1'b0;
    end else begin
      state_event <= read_event;
      state_config <= read_config;
    end
  end

  always_ff @(posedge state_clk) begin
    state_flow <= read_flow;
    state_length <= read_length;
    state_weight <= state_weight_next;
    state_tag <= state_tag_next;
    state_tag_valid <= still_valid(state_tag_hit | read_base_valid, state_tag_next[TAG_WIDTH-1-:2],
                                   clear);
  end

  // MULTIPLY STAGE
  logic                 multiply_tag_hit;
  logic [TAG_WIDTH-1:0] multiply_tag_next;

  assign multiply_tag_hit = write_event & (write_flow == state_flow);

  always_comb begin
    if (state_config) begin
      multiply_tag_next = TAG_WIDTH'(state_weight);
    end else if (multiply_tag_hit) begin
      multiply_tag_next = write_tag;
    end else begin
      multiply_tag_next = state_tag;
    end
  end

  clock_gate u_multiply_gate (
    .core_clk   (core_clk),
    .enable     (state_event | state_config),
    .test_enable(scan_enable),
    .gated_clk  (multiply_clk)
  );

  tag_multiplier u_multiplier (
    .stage_clk(multiply_clk),
    .length   (state_length),
    .weight   (state_weight),
    .product  (multiply_product)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      multiply_event <= 1'b0;
      multiply_config <= 1'b0;
    end else begin
      multiply_event <= state_event;
      multiply_config <= state_config;
    end
  end

  always_ff @(posedge multiply_clk) begin
    multiply_flow <= state_flow;
    multiply_length <= state_length;
    multiply_tag <= multiply_tag_next;
    multiply_tag_valid <= still_valid(multiply_tag_hit | state_tag_valid,
                                      multiply_tag_next[TAG_WIDTH-1-:2], clear);
  end

  // FINISH STAGE
  logic                 finish_tag_hit;
  logic [TAG_WIDTH-1:0] finish_tag_next;

  assign finish_tag_hit = multiply_event & write_event & (write_flow == multiply_flow);
  assign finish_tag_next = finish_tag_hit ? write_tag : multiply_tag;

  clock_gate u_finish_gate (
    .core_clk   (core_clk),
    .enable     (multiply_event | multiply_config),
    .test_enable(scan_enable),
    .gated_clk  (finish_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      finish_event <= 1'b0;
      finish_config <= 1'b0;
    end else begin
      finish_event <= multiply_event;
      finish_config <= multiply_config;
    end
  end

  // The event now ahead writes its tag next cycle, so the match is made here and the finish
  // stage takes that tag straight from the write stage register.
  always_ff @(posedge finish_clk) begin
    finish_flow <= multiply_flow;
    finish_length <= multiply_length;
    finish_tag <= finish_tag_next;
    finish_tag_valid <= still_valid(finish_tag_hit | multiply_tag_valid,
                                    finish_tag_next[TAG_WIDTH-1-:2], clear);
    finish_forward <= multiply_event & finish_event & (finish_flow == multiply_flow);
    finish_product <= multiply_product;
  end

  // FINISH TAG AND CLAMP
  // Every operand is a register, and the candidates are formed side by side. The clamp test
  // needs only the sign of (last - V + product - largest_lead - 1) mod 2^TAG_WIDTH, which is
  // exact because an ahead tag lies within half the range of V and the product is at most
  // largest_lead. The three operands that do not depend on the forwarded tag are compressed
  // first, so that tag meets one carry-save level and one carry chain.
  logic [TAG_WIDTH-1:0] last_tag;
  logic                 last_valid;
  logic [TAG_WIDTH-1:0] product;
  logic [TAG_WIDTH-1:0] distance;
  logic [TAG_WIDTH-1:0] bound_sum;
  logic [TAG_WIDTH-1:0] bound_carry;
  logic [TAG_WIDTH-1:0] excess_sum;
  logic [TAG_WIDTH-1:0] excess_carry;
  logic [TAG_WIDTH-1:0] excess;
  logic                 ahead;
  logic                 clamp_behind;
  logic                 clamped;
  logic [TAG_WIDTH-1:0] clamped_tag;
  logic [TAG_WIDTH-1:0] ahead_tag;
  logic [TAG_WIDTH-1:0] behind_tag;
  logic [TAG_WIDTH-1:0] write_tag_next;

  assign last_tag = finish_forward ? write_tag : finish_tag;
  assign last_valid = still_valid(finish_forward | finish_tag_valid, last_tag[TAG_WIDTH-1-:2],
                                  clear);
  assign product = TAG_WIDTH'(finish_product);
  assign distance = last_tag - vtime;

  // ~vtime + product + ~largest_lead, with the +1 of the negated vtime in the free carry bit
  assign bound_sum = ~vtime ^ product ^ ~largest_lead;
  assign bound_carry = {majority(~vtime[TAG_WIDTH-2:0], product[TAG_WIDTH-2:0],
                                 ~largest_lead[TAG_WIDTH-2:0]), 1'b1};
  assign excess_sum = last_tag ^ bound_sum ^ bound_carry;
  assign excess_carry = {majority(last_tag[TAG_WIDTH-2:0], bound_sum[TAG_WIDTH-2:0],
                                  bound_carry[TAG_WIDTH-2:0]), 1'b0};
  assign excess = excess_sum + excess_carry;

  assign ahead = last_valid & ~distance[TAG_WIDTH-1];
  assign clamp_behind = product > largest_lead;
  assign clamped = clamp_behind | (ahead & ~excess[TAG_WIDTH-1]);

  // The candidates are chosen by an AND-OR rather than a multiplexer, because Yosys shares the
  // adders behind a multiplexer and so moves one carry chain after the clamp decision.
  assign clamped_tag = vtime + horizon_lead;
  assign ahead_tag = last_tag + product;
  assign behind_tag = vtime + product;
  assign write_tag_next = ({TAG_WIDTH{clamped}} & clamped_tag)
                          | ({TAG_WIDTH{~clamped & ahead}} & ahead_tag)
                          | ({TAG_WIDTH{~clamped & ~ahead}} & behind_tag);

  // WRITE STAGE
  logic write_clk;

  clock_gate u_write_gate (
    .core_clk   (core_clk),
    .enable     (finish_event | finish_config),
    .test_enable(scan_enable),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_event <= 1'b0;
      write_config <= 1'b0;
    end else begin
      write_event <= finish_event;
      write_config <= finish_config;
    end
  end

  always_ff @(posedge write_clk) begin
    write_flow <= finish_flow;
    write_length <= finish_length;
    write_weight <= finish_weight;
    write_tag <= write_tag_next;
  end

  // INSERT
  // Virtual time has its low shift bits at zero, so the bucket is read straight off the tag.
  logic insert_clk;

  clock_gate u_insert_gate (
    .core_clk   (core_clk),
    .enable     (write_event),
    .test_enable(scan_enable),
    .gated_clk  (insert_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      insert_valid <= 1'b0;
    end else begin
      insert_valid <= write_event;
    end
  end

  always_ff @(posedge insert_clk) begin
    insert_flow <= write_flow;
    insert_bucket <= BUCKET_BITS'(write_tag >> shift);
  end

  // INITIALIZATION
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_address <= '0;
      event_ready <= 1'b0;
    end else if (init_active) begin
      init_address <= init_address + 1'b1;
      if (&init_address) begin
        init_active <= 1'b0;
        event_ready <= 1'b1;
      end
    end
  end

  // IDLE
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      event_idle <= 1'b1;
    end else begin
      event_idle <= ~(event_valid | config_valid
                      | input_event | input_config | read_event | read_config
                      | state_event | state_config | multiply_event | multiply_config
                      | finish_event | finish_config | write_event | write_config);
    end
  end

  // ASSERTIONS
  // The checks rest in reset and for 8 cycles after every cycle of it, however short the reset,
  // since gate-level runs start from random states and the registered reset reaches this level
  // a few cycles after the pin.
  logic [7:0] reset_history = '0;

  always_ff @(posedge core_clk) begin
    reset_history <= {reset_history[6:0], rst_n};
  end

  assert property (@(posedge core_clk) disable iff (!rst_n || reset_history != 8'hFF) !(event_valid && config_valid));
  assert property (@(posedge core_clk) disable iff (!rst_n || reset_history != 8'hFF)
                   !(event_valid || config_valid) || event_ready);
  assert property (@(posedge core_clk) disable iff (!rst_n || reset_history != 8'hFF) config_shift == shift || config_apply);
  assert property (@(posedge core_clk) disable iff (!rst_n || reset_history != 8'hFF) !(config_apply && !event_idle));

endmodule
