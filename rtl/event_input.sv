// Event input station of one port: pin register and a two-entry skid buffer.
module event_input (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        edge_enable,         // low from the reset pin's first low edge to the level reset
  input  logic        enable,              // tag engine lane initialized

  // STREAM PINS
  input  logic        event_valid,
  input  logic [31:0] event_data,
  output logic        event_ready,

  // COUNTS SAMPLED AT ACCEPTANCE
  input  logic [27:0] decision_count,
  input  logic [27:0] credit_count,
  output logic        settle_accepted,     // a shift or horizon write is accepted

  // HEAD OF THE BUFFER
  output logic        head_valid,
  output logic [31:0] head_data,
  output logic [27:0] head_count,
  input  logic        head_accept
);

  logic        input_valid;
  logic [31:0] input_data;
  logic [27:0] input_count;
  logic [1:0]  skid_count;
  logic        read_pointer;
  logic        write_pointer;
  logic [31:0] skid_data [2];
  logic [27:0] skid_sample [2];
  logic        settle_held;

  logic        input_valid_next;
  logic        skid_pop;
  logic        input_to_skid;
  logic [1:0]  skid_count_next;
  logic        room_next;
  logic        head_settle_write;
  logic        settle_held_next;

  // PIN REGISTER
  // Each word carries the decision or credit count of its acceptance, so that a read of
  // DECISION_COUNT or CREDIT_COUNT that waits in the buffer still returns the count of that cycle.
  assign input_valid_next = event_valid & event_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= input_valid_next;
    end
  end

  always_ff @(posedge core_clk) begin
    input_data <= event_data;
    input_count <= event_data[27] ? credit_count : decision_count;
  end

  // HEAD SELECT
  assign head_valid = (skid_count != 2'd0) | input_valid;
  assign head_data = (skid_count != 2'd0) ? skid_data[read_pointer] : input_data;
  assign head_count = (skid_count != 2'd0) ? skid_sample[read_pointer] : input_count;

  // SKID BUFFER
  assign skid_pop = head_accept & (skid_count != 2'd0);
  assign input_to_skid = input_valid & ((skid_count != 2'd0) | !head_accept);
  assign skid_count_next = skid_count + {1'b0, input_to_skid} - {1'b0, skid_pop};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_pop) begin
        read_pointer <= !read_pointer;
      end
      if (input_to_skid) begin
        write_pointer <= !write_pointer;
      end
    end
  end

  // The pin register word is written at the write pointer whether or not the head takes it,
  // which keeps the head handshake off the 60-bit entry enables. A full buffer never meets a
  // valid pin register, so the write always lands in a free entry.
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 2; i++) begin
      if (input_valid & (write_pointer == 1'(i))) begin
        skid_data[i] <= input_data;
        skid_sample[i] <= input_count;
      end
    end
  end

  // SETTLE HOLD
  // Ready stays low from the acceptance of a shift or horizon write until it is decoded.
  assign settle_accepted = input_valid_next & (event_data[31:30] == 2'd1)
                         & ((event_data[29:26] == 4'd1) | (event_data[29:26] == 4'd2));
  assign head_settle_write = (head_data[31:30] == 2'd1)
                           & ((head_data[29:26] == 4'd1) | (head_data[29:26] == 4'd2));
  assign settle_held_next = settle_accepted | (settle_held & !(head_accept & head_settle_write));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      settle_held <= 1'b0;
    end else begin
      settle_held <= settle_held_next;
    end
  end

  // READY
  // Ready is offered only while the buffer can take the word in the pin register and one
  // more, because a word accepted in the cycle ready falls still arrives.
  assign room_next = (skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & !input_valid_next);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      event_ready <= 1'b0;
    end else begin
      event_ready <= edge_enable & enable & room_next & !settle_held_next;
    end
  end

endmodule
