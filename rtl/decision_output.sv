// Decision output of one port: eight-entry decision FIFO, response register and pin register.
module decision_output (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        edge_enable,         // low from the reset pin's first low edge to the level reset
  input  logic        test_enable,

  // DECISIONS FROM THE STATION
  input  logic        arrival_valid,
  input  logic [7:0]  arrival_flow,
  input  logic [6:0]  arrival_bucket,
  output logic        decision_free,       // one FIFO entry freed, toward the port scheduler

  // RESPONSE FROM THE CONFIGURATION DECODE
  input  logic        response_valid,
  input  logic [14:0] response_word,
  output logic        response_pending,    // a response has not left the port yet

  // STREAM PINS
  output logic        decision_valid,
  output logic [15:0] decision_data,
  input  logic        decision_ready,

  output logic        decision_sent        // a decision left the port
);

  localparam int DEPTH = 8;

  logic [14:0] fifo_entry [DEPTH];
  logic [2:0]  read_pointer;
  logic [2:0]  write_pointer;
  logic [3:0]  fifo_count;
  logic        fifo_clk;
  logic [14:0] fifo_head;
  logic        fifo_nonempty;

  logic        response_full;
  logic [14:0] response_hold;
  logic        response_turn;

  logic        decision_waiting;
  logic        output_free;
  logic        load_response;
  logic        load_decision;
  logic        bypass;
  logic        fifo_pop;
  logic        fifo_push;

  // OUTPUT SELECT
  // Decisions and responses take the pin register in turn while both wait. A decision that
  // finds the FIFO empty goes straight to the pin register.
  assign fifo_nonempty = (fifo_count != 4'd0);
  assign decision_waiting = fifo_nonempty | arrival_valid;
  assign output_free = !decision_valid | decision_ready;
  assign load_response = output_free & response_full & (!decision_waiting | response_turn);
  assign load_decision = output_free & decision_waiting & !load_response;
  assign bypass = load_decision & !fifo_nonempty;
  assign fifo_pop = load_decision & fifo_nonempty;
  assign fifo_push = arrival_valid & !bypass;

  // FIFO STORAGE
  // Every arrival is written at the write pointer, and the pointer moves only on a push. A
  // bypassed arrival finds the FIFO empty, so its write lands in a free entry.
  clock_gate u_fifo_gate (
    .core_clk   (core_clk),
    .enable     (arrival_valid),
    .test_enable(test_enable),
    .gated_clk  (fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_pointer == 3'(i)) begin
        fifo_entry[i] <= {arrival_bucket, arrival_flow};
      end
    end
  end

  assign fifo_head = fifo_entry[read_pointer];

  // FIFO POINTERS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (fifo_push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      fifo_count <= fifo_count + {3'd0, fifo_push} - {3'd0, fifo_pop};
    end
  end

  // RESPONSE REGISTER
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      response_full <= 1'b0;
      response_turn <= 1'b0;
    end else begin
      if (response_valid) begin
        response_full <= 1'b1;
      end else if (load_response) begin
        response_full <= 1'b0;
      end
      if (load_response) begin
        response_turn <= 1'b0;
      end else if (load_decision) begin
        response_turn <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (response_valid) begin
      response_hold <= response_word;
    end
  end

  assign response_pending = response_full | (decision_valid & decision_data[15]);

  // PIN REGISTER
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= edge_enable & (load_response | load_decision | !output_free);
    end
  end

  always_ff @(posedge core_clk) begin
    if (load_response) begin
      decision_data <= {1'b1, response_hold};
    end else if (load_decision) begin
      decision_data <= {1'b0, fifo_nonempty ? fifo_head : {arrival_bucket, arrival_flow}};
    end
  end

  // RETURNED ENTRIES AND COUNTED DECISIONS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      decision_free <= 1'b0;
      decision_sent <= 1'b0;
    end else begin
      decision_free <= load_decision;
      decision_sent <= decision_valid & decision_ready & !decision_data[15];
    end
  end

endmodule
