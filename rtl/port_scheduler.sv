// Port scheduler partition: the calendar of one port and its dequeue.
module port_scheduler
  import scheduler_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   scan_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]             scan_in,     // stitched in the netlist
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]             scan_out,
  input  logic                   insert_valid,
  input  logic [FLOW_BITS-1:0]   insert_flow,
  input  logic [BUCKET_BITS-1:0] insert_bucket,
  input  logic                   credit_valid,
  output logic                   credit_ready,
  output logic                   decision_valid,
  output logic [FLOW_BITS-1:0]   decision_flow,
  output logic [BUCKET_BITS-1:0] decision_bucket,
  input  logic                   decision_free,
  output logic                   vtime_valid,
  output logic [BUCKET_BITS-1:0] vtime_bucket,
  output logic                   status_empty
);

  localparam int CREDIT_LIMIT = 16;
  localparam int CREDIT_READY_BELOW = 10;
  localparam int FREE_ENTRIES = 8;

  // PORT REGISTERS
  logic                   reset_n;
  logic                   insert_valid_in;
  logic [FLOW_BITS-1:0]   insert_flow_in;
  logic [BUCKET_BITS-1:0] insert_bucket_in;
  logic                   credit_in;
  logic                   free_in;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
    if (!reset_n) begin
      insert_valid_in <= 1'b0;
      credit_in <= 1'b0;
      free_in <= 1'b0;
    end else begin
      insert_valid_in <= insert_valid;
      credit_in <= credit_valid;
      free_in <= decision_free;
    end
    insert_flow_in <= insert_flow;
    insert_bucket_in <= insert_bucket;
  end

  // CREDITS AND FREE DECISION ENTRIES
  logic       send;
  logic [4:0] credit_count;
  logic [4:0] credit_count_next;
  logic [3:0] free_count;
  logic       armed;
  logic [4:0] credit_held;

  assign armed = credit_count != '0 && free_count != '0;
  assign credit_held = credit_count + 5'(credit_in);
  assign credit_count_next = credit_held - 5'(send);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      credit_count <= '0;
      free_count <= 4'(FREE_ENTRIES);
      credit_ready <= 1'b0;
    end else begin
      credit_count <= credit_count_next;
      free_count <= free_count + 4'(free_in) - 4'(send);
      credit_ready <= send ? credit_held <= 5'(CREDIT_READY_BELOW) : credit_held < 5'(CREDIT_READY_BELOW);
    end
  end

  // CALENDAR
  logic        stage_valid;
  logic [11:0] stage_bucket;
  logic [7:0]  stage_flow;
  logic [7:0]  stage_old_tail;
  logic        stage_occupied;
  logic        insert_busy;
  logic [11:0] current;
  logic        current_advance;
  logic        current_from_insert;
  logic [11:0] queue_front;
  logic [7:0]  send_flow;
  logic [11:0] send_bucket;
  logic        clear_valid;
  logic [10:0] clear_bucket;
  logic        hand_enable;
  logic        restart;
  logic [11:0] restart_bucket;
  logic [6:0]  load_word;
  logic [15:0] load_bits;
  logic [6:0]  probe_word;
  logic [15:0] probe_bits;
  logic [7:0]  root_bits;
  logic [127:0] middle_bits;
  logic [11:0] leaf_front;
  logic        insert_covered;
  logic        insert_next;
  logic        rewind;
  logic        hand;
  logic [10:0] hand_bucket;
  logic        found_valid;
  logic [11:0] found_bucket;

  port_scheduler_insert u_insert (
    .core_clk           (core_clk),
    .rst_n              (reset_n),
    .insert_valid       (insert_valid_in),
    .insert_flow        (insert_flow_in),
    .insert_bucket      (insert_bucket_in),
    .current            (current),
    .current_advance    (current_advance),
    .current_from_insert(current_from_insert),
    .queue_front        (queue_front),
    .probe_word         (probe_word),
    .probe_bits         (probe_bits),
    .clear_valid        (clear_valid),
    .clear_bucket       (clear_bucket),
    .stage_valid        (stage_valid),
    .stage_bucket       (stage_bucket),
    .stage_flow         (stage_flow),
    .stage_old_tail     (stage_old_tail),
    .stage_occupied     (stage_occupied),
    .busy               (insert_busy)
  );

  port_scheduler_tree u_tree (
    .core_clk    (core_clk),
    .rst_n       (reset_n),
    .scan_enable (scan_enable),
    .set_valid   (stage_valid),
    .set_bucket  (stage_bucket[10:0]),
    .clear_valid (clear_valid),
    .clear_bucket(clear_bucket),
    .load_word   (load_word),
    .load_bits   (load_bits),
    .probe_word  (probe_word),
    .probe_bits  (probe_bits),
    .root_bits   (root_bits),
    .middle_bits (middle_bits)
  );

  port_scheduler_search u_search (
    .core_clk         (core_clk),
    .rst_n            (reset_n),
    .root_bits        (root_bits),
    .middle_bits      (middle_bits),
    .load_word        (load_word),
    .load_bits        (load_bits),
    .set_valid        (stage_valid),
    .set_bucket       (stage_bucket[10:0]),
    .clear_valid      (clear_valid),
    .clear_bucket     (clear_bucket),
    .current          (current),
    .hand_enable      (hand_enable),
    .restart          (restart),
    .restart_bucket   (restart_bucket),
    .leaf_front       (leaf_front),
    .insert_bucket    (stage_bucket),
    .insert_covered   (insert_covered),
    .insert_next      (insert_next),
    .rewind           (rewind),
    .hand             (hand),
    .hand_bucket      (hand_bucket),
    .found_valid      (found_valid),
    .found_bucket     (found_bucket)
  );

  port_scheduler_dequeue u_dequeue (
    .core_clk           (core_clk),
    .rst_n              (reset_n),
    .scan_enable        (scan_enable),
    .armed              (armed),
    .stage_valid        (stage_valid),
    .stage_bucket       (stage_bucket),
    .stage_flow         (stage_flow),
    .stage_old_tail     (stage_old_tail),
    .stage_occupied     (stage_occupied),
    .root_bits          (root_bits),
    .hand               (hand),
    .hand_bucket        (hand_bucket),
    .found_valid        (found_valid),
    .found_bucket       (found_bucket),
    .leaf_front         (leaf_front),
    .insert_covered     (insert_covered),
    .insert_next        (insert_next),
    .rewind             (rewind),
    .send               (send),
    .send_flow          (send_flow),
    .send_bucket        (send_bucket),
    .current            (current),
    .current_advance    (current_advance),
    .current_from_insert(current_from_insert),
    .queue_front        (queue_front),
    .clear_valid        (clear_valid),
    .clear_bucket       (clear_bucket),
    .hand_enable        (hand_enable),
    .restart            (restart),
    .restart_bucket     (restart_bucket)
  );

  // OUTPUT REGISTERS
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      decision_valid <= 1'b0;
      status_empty <= 1'b1;
    end else begin
      decision_valid <= send;
      status_empty <= root_bits == '0 && !insert_busy;
    end
    decision_flow <= send_flow;
    decision_bucket <= send_bucket;
  end

  assign vtime_valid = decision_valid;
  assign vtime_bucket = decision_bucket;
  assign scan_out = '0;

  // CHECKS
  // The checks rest in reset and for 8 cycles after every cycle of it, however short the reset,
  // since gate-level runs start from random states and the registered reset reaches this level
  // a few cycles after the pin.
  logic [7:0] reset_history = '0;

  always_ff @(posedge core_clk) begin
    reset_history <= {reset_history[6:0], reset_n};
  end

  assert property (@(posedge core_clk) disable iff (!reset_n || reset_history != 8'hFF)
    credit_count <= 5'(CREDIT_LIMIT) && free_count <= 4'(FREE_ENTRIES));
  assert property (@(posedge core_clk) disable iff (!reset_n || reset_history != 8'hFF)
    !send || (credit_count != '0 && free_count != '0));

endmodule
