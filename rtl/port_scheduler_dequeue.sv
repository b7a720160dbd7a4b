// Current bucket, lookahead queue and bucket lists, with the commit of each insert.
module port_scheduler_dequeue (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        armed,                // credits and free decision entries
  input  logic        stage_valid,          // insert, second stage
  input  logic [11:0] stage_bucket,
  input  logic [7:0]  stage_flow,
  input  logic [7:0]  stage_old_tail,
  input  logic        stage_occupied,       // leaf bit of the insert's bucket
  input  logic [7:0]  root_bits,
  input  logic        hand,                 // bucket found by the search this cycle
  input  logic [10:0] hand_bucket,
  input  logic        found_valid,          // the same bucket, one cycle later
  input  logic [11:0] found_bucket,
  input  logic [11:0] leaf_front,
  input  logic        insert_covered,       // the walk will still find the insert's bucket
  input  logic        insert_next,          // the walk hands on one bucket at most before it
  output logic        rewind,               // the walk returns to the insert's bucket
  output logic        send,
  output logic [7:0]  send_flow,
  output logic [11:0] send_bucket,
  output logic [11:0] current,
  output logic        current_advance,
  output logic        current_from_insert,
  output logic [11:0] queue_front,
  output logic        clear_valid,
  output logic [10:0] clear_bucket,
  output logic        hand_enable,
  output logic        restart,
  output logic [11:0] restart_bucket
);

  localparam int DEPTH = 4;
  localparam int SLOTS = DEPTH + 2;          // queue after a found bucket and an insert join it
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // Lap-counted order of two buckets less than half the range apart.
  function automatic logic earlier(input logic [11:0] a, input logic [11:0] b);
    earlier = 12'(a - b) >= 12'd2048;
  endfunction

  // STATE
  logic             current_open;
  logic [7:0]       head;                   // head flow of C while it is open
  logic [DEPTH-1:0] queue_valid;
  logic [DEPTH-1:0][11:0] queue_bucket;
  logic [DEPTH-1:0][7:0]  queue_head;
  logic             head_read_select;
  logic [2:0]       head_read_byte;
  logic             head_forward_valid;
  logic [7:0]       head_forward_flow;
  logic             prefetch_ok;            // next pointer of the next sender was read
  logic             link_valid;             // next pointer written last cycle
  logic [7:0]       link_target;
  logic [7:0]       link_flow;
  logic [255:0]     successor;

  // MACROS
  logic [63:0] head_data [2];
  logic [63:0] next_data;
  logic        head_write;
  logic        next_write;
  logic        next_read;
  logic [7:2]  candidate_next;

  // The head of a found bucket is read in the cycle the leaf stage finds it.
  for (genvar i = 0; i < 2; i++) begin : g_head
    sram_128x64_1r1w u_head (
      .core_clk     (core_clk),
      .read_enable  (hand && hand_bucket[10] == 1'(i)),
      .read_address (hand_bucket[9:3]),
      .read_data    (head_data[i]),
      .write_enable (head_write && stage_bucket[10] == 1'(i)),
      .write_address(stage_bucket[9:3]),
      .write_data   ({8{stage_flow}}),
      .write_mask   (64'hFF << {stage_bucket[2:0], 3'b000})
    );
  end

  sram_64x64_1r1w u_next (
    .core_clk     (core_clk),
    .read_enable  (next_read),
    .read_address (candidate_next),
    .read_data    (next_data),
    .write_enable (next_write),
    .write_address(stage_old_tail[7:2]),
    .write_data   ({4{8'h00, stage_flow}}),
    .write_mask   (64'hFFFF << {stage_old_tail[1:0], 4'b0000})
  );

  // INSERT AGAINST CURRENT BUCKET AND QUEUE
  logic             equal_current;
  logic             equal_front;
  logic             late;
  logic             occupied;
  logic             front_first;
  logic             front_insert;

  assign equal_current = stage_bucket == current;

  assign equal_front = queue_valid[0] && stage_bucket == queue_bucket[0];

  assign late = earlier(stage_bucket, leaf_front);

  // The leaf bit is exact for every bucket but C, whose clear may still be on its way.
  assign occupied = equal_current ? current_open : stage_occupied;

  assign front_first = (!queue_valid[0] || earlier(stage_bucket, queue_bucket[0]))
                    && (!found_valid || earlier(stage_bucket, found_bucket));

  // A late bucket that sorts first is neither queued nor found, so it is empty. While the walk
  // parks at C it is queued instead of sent, so that C does not move past the walk.
  logic park;

  assign park = root_bits == '0;
  assign front_insert = stage_valid && !current_open && (equal_current || (late && front_first && !park));

  // SEND
  logic       queue_ready;
  logic [7:0] list_flow;
  logic       list_successor;
  logic [7:0] list_next;
  logic       from_list;
  logic       emptied;

  // An entry that the walk has not yet passed waits, since the walk may still find a bucket
  // before it. So does the queue when the found bucket sorts first, as its next pointer is unread.
  logic front_behind_walk;

  assign front_behind_walk = earlier(queue_bucket[0], leaf_front);
  assign queue_ready = queue_valid[0] && prefetch_ok && front_behind_walk
                    && !(found_valid && earlier(found_bucket, queue_bucket[0]));
  assign send = armed && (current_open || front_insert || queue_ready);
  assign from_list = current_open || !front_insert;
  assign send_flow = current_open ? head : (front_insert ? stage_flow : queue_head[0]);
  assign send_bucket = current_open ? current : (front_insert ? stage_bucket : queue_bucket[0]);

  assign list_flow = current_open ? head : queue_head[0];

  // The read of the last cycle missed a link written in the same cycle to the same flow.
  logic forward;

  assign forward = link_valid && link_target == list_flow;
  assign list_next = forward ? link_flow : next_data[{list_flow[1:0], 4'b0000} +: 8];
  assign list_successor = successor[list_flow] || forward;
  assign emptied = send && from_list && !list_successor;

  // COMMIT CASES
  // The dequeue acts first in a cycle and the insert sees its result. An insert into the bucket
  // that the dequeue empties in this cycle reopens it with the inserted flow as the next head.
  logic hits_sent;
  logic reopen;
  logic append;
  logic direct;
  logic restore;
  logic to_queue;
  logic pop;

  assign hits_sent = occupied && (current_open ? equal_current : equal_front);
  assign reopen = stage_valid && emptied && hits_sent;
  assign append = stage_valid && occupied && !reopen;
  assign direct = send && !current_open && front_insert;
  assign restore = front_insert && equal_current && !send;
  // An empty bucket behind the leaf frontier takes its sorted place in the queue, and so does a
  // passed one that the walk reaches after one more bucket at most. Any other passed bucket
  // rewinds the walk, since a queue entry that waits long holds a place that the walk needs.
  logic passed;

  assign passed = !late && !insert_covered;
  assign to_queue = stage_valid && !occupied && !equal_current && (late || (passed && insert_next)) && !direct;
  assign rewind = stage_valid && !occupied && !equal_current && passed && !insert_next;
  assign pop = send && !current_open && !front_insert;

  assign head_write = stage_valid && !append;
  assign next_write = append;
  assign current_advance = send && !current_open;
  assign current_from_insert = front_insert;
  assign queue_front = queue_bucket[0];

  // CURRENT BUCKET
  logic       open_next;
  logic [7:0] head_next;

  always_comb begin
    open_next = current_open;
    head_next = head;
    if (send && from_list && list_successor) begin
      open_next = 1'b1;
      head_next = list_next;
    end else if (reopen || restore) begin
      open_next = 1'b1;
      head_next = stage_flow;
    end else if (send) begin
      open_next = 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      current <= '0;
      current_open <= 1'b0;
      clear_valid <= 1'b0;
    end else begin
      if (current_advance) begin
        current <= send_bucket;
      end
      current_open <= open_next;
      clear_valid <= (emptied && !reopen) || direct;
    end
    head <= head_next;
    clear_bucket <= send_bucket[10:0];
  end

  // LOOKAHEAD QUEUE
  // The entries after this cycle are built in three steps: the front is popped, the found bucket
  // takes its sorted place, and so does an insert that missed the walk. Whatever sorts past the
  // last entry leaves the queue, and the walk restarts at its bucket.
  logic [7:0]            found_head;
  logic                  drop;
  logic                  append_found;
  logic [COUNT_BITS-1:0] count;
  logic [63:0]           head_word;

  assign head_word = head_data[head_read_select];
  assign found_head = head_forward_valid ? head_forward_flow : head_word[{head_read_byte, 3'b000} +: 8];

  always_comb begin
    drop = found_bucket == current;
    for (int i = 0; i < DEPTH; i++) begin
      drop = drop || (queue_valid[i] && found_bucket == queue_bucket[i]);
    end
    count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      count = count + COUNT_BITS'(queue_valid[i]);
    end
  end

  assign append_found = found_valid && !drop;

  // The walk hands on into a full queue when the front waits for it, and the overflow restart
  // then lets the walk pass the front. The wait is taken a cycle late, which only delays that.
  logic front_waits;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      front_waits <= 1'b0;
    end else begin
      front_waits <= queue_valid[0] && !front_behind_walk;
    end
  end

  assign hand_enable = count + COUNT_BITS'(found_valid) < COUNT_BITS'(DEPTH) || front_waits;

  logic [SLOTS-1:0] pop_valid;
  logic [11:0]      pop_bucket [SLOTS];
  logic [7:0]       pop_head [SLOTS];
  logic [SLOTS-1:0] pop_below_found;
  logic [SLOTS-1:0] pop_below_insert;

  logic [SLOTS-1:0] join_valid;
  logic [11:0]      join_bucket [SLOTS];
  logic [7:0]       join_head [SLOTS];
  logic [SLOTS-1:0] join_below_insert;

  logic [SLOTS-1:0] final_valid;
  logic [11:0]      final_bucket [SLOTS];
  logic [7:0]       final_head [SLOTS];

  always_comb begin
    // pop
    for (int i = 0; i < SLOTS; i++) begin
      pop_valid[i] = 1'b0;
      pop_bucket[i] = found_bucket;
      pop_head[i] = found_head;
      pop_below_found[i] = 1'b0;
      pop_below_insert[i] = 1'b0;
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (!pop) begin
        pop_valid[i] = queue_valid[i];
        pop_bucket[i] = queue_bucket[i];
        pop_head[i] = queue_head[i];
        pop_below_found[i] = earlier(queue_bucket[i], found_bucket);
        pop_below_insert[i] = earlier(queue_bucket[i], stage_bucket);
      end else if (i < DEPTH - 1) begin
        pop_valid[i] = queue_valid[i + 1];
        pop_bucket[i] = queue_bucket[i + 1];
        pop_head[i] = queue_head[i + 1];
        pop_below_found[i] = earlier(queue_bucket[i + 1], found_bucket);
        pop_below_insert[i] = earlier(queue_bucket[i + 1], stage_bucket);
      end
    end

    // found bucket
    for (int i = 0; i < SLOTS; i++) begin
      if (!append_found || (pop_valid[i] && pop_below_found[i])) begin
        join_valid[i] = pop_valid[i];
        join_bucket[i] = pop_bucket[i];
        join_head[i] = pop_head[i];
        join_below_insert[i] = pop_below_insert[i];
      end else if (i == 0 || (pop_valid[i - 1] && pop_below_found[i - 1])) begin
        join_valid[i] = 1'b1;
        join_bucket[i] = found_bucket;
        join_head[i] = found_head;
        join_below_insert[i] = earlier(found_bucket, stage_bucket);
      end else begin
        join_valid[i] = pop_valid[i - 1];
        join_bucket[i] = pop_bucket[i - 1];
        join_head[i] = pop_head[i - 1];
        join_below_insert[i] = pop_below_insert[i - 1];
      end
    end

    // insert
    for (int i = 0; i < SLOTS; i++) begin
      if (!to_queue || (join_valid[i] && join_below_insert[i])) begin
        final_valid[i] = join_valid[i];
        final_bucket[i] = join_bucket[i];
        final_head[i] = join_head[i];
      end else if (i == 0 || (join_valid[i - 1] && join_below_insert[i - 1])) begin
        final_valid[i] = 1'b1;
        final_bucket[i] = stage_bucket;
        final_head[i] = stage_flow;
      end else begin
        final_valid[i] = join_valid[i - 1];
        final_bucket[i] = join_bucket[i - 1];
        final_head[i] = join_head[i - 1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= final_valid[DEPTH-1:0];
    end
    for (int i = 0; i < DEPTH; i++) begin
      queue_bucket[i] <= final_bucket[i];
      queue_head[i] <= final_head[i];
    end
  end

  // The head read returns the old word when the insert writes that bucket in the same cycle.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_forward_valid <= 1'b0;
    end else begin
      head_forward_valid <= hand && head_write && hand_bucket[10:0] == stage_bucket[10:0];
    end
    head_forward_flow <= stage_flow;
    head_read_select <= hand_bucket[10];
    head_read_byte <= hand_bucket[2:0];
  end

  // NEXT POINTER PREFETCH
  // The next pointer of whichever flow will be sent next cycle is read now. The new queue front is
  // worked out directly rather than through the whole queue update.
  logic       known_next;
  logic       rest_valid;
  logic [7:2] rest_word;
  logic       found_first;
  logic       insert_first;
  logic       front_valid_next;
  logic [7:2] front_word_next;             // next-pointer word of the new front's head

  assign rest_valid = pop ? queue_valid[1] : queue_valid[0];
  assign rest_word = pop ? queue_head[1][7:2] : queue_head[0][7:2];
  assign found_first = append_found && (!rest_valid || !pop_below_found[0]);
  assign insert_first = to_queue && (!rest_valid || !pop_below_insert[0])
                     && (!append_found || !earlier(found_bucket, stage_bucket));
  assign front_valid_next = rest_valid || append_found || to_queue;
  assign front_word_next = insert_first ? stage_flow[7:2] : (found_first ? found_head[7:2] : rest_word);

  assign known_next = open_next || front_valid_next;
  assign candidate_next = open_next ? head_next[7:2] : front_word_next;
  assign next_read = known_next;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      prefetch_ok <= 1'b0;
      link_valid <= 1'b0;
    end else begin
      prefetch_ok <= known_next;
      link_valid <= append;
    end
    link_target <= stage_old_tail;
    link_flow <= stage_flow;
  end

  // SUCCESSOR BITS
  // Updates land a cycle late. The pending set is the link, which the dequeue already forwards,
  // and a flow that was just sent is not sent again within a cycle.
  logic         successor_enable;
  logic         successor_clk;
  logic [255:0] successor_next;
  logic         unlink_valid;
  logic [7:0]   unlink_flow;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      unlink_valid <= 1'b0;
    end else begin
      unlink_valid <= send && from_list;
    end
    unlink_flow <= list_flow;
  end

  assign successor_enable = !rst_n || link_valid || unlink_valid;

  always_comb begin
    successor_next = successor;
    if (unlink_valid) begin
      successor_next[unlink_flow] = 1'b0;
    end
    if (link_valid) begin
      successor_next[link_target] = 1'b1;
    end
  end

  clock_gate u_successor_gate (
    .core_clk   (core_clk),
    .enable     (successor_enable),
    .test_enable(scan_enable),
    .gated_clk  (successor_clk)
  );

  always_ff @(posedge successor_clk) begin
    if (!rst_n) begin
      successor <= '0;
    end else begin
      successor <= successor_next;
    end
  end

  // WALK RESTART
  // The walk parks at C while the calendar is empty. A displaced entry is found again by
  // restarting at its bucket one cycle later, or at the leaf frontier if that is lower by then.
  // Until then no entry beyond it can be sent, since the four kept entries sort before it.
  logic        overflow;
  logic [11:0] overflow_bucket;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else begin
      overflow <= final_valid[DEPTH];
    end
    overflow_bucket <= final_bucket[DEPTH];
  end

  assign restart = park || overflow;

  always_comb begin
    if (park) begin
      restart_bucket = current;
    end else if (earlier(overflow_bucket, leaf_front)) begin
      restart_bucket = overflow_bucket;
    end else begin
      restart_bucket = leaf_front;
    end
  end

  // CHECKS
  // The checks rest in reset and for 8 cycles after every cycle of it, however short the reset,
  // since gate-level runs start from random states and the registered reset reaches this level
  // a few cycles after the pin.
  logic [7:0] reset_history = '0;

  always_ff @(posedge core_clk) begin
    reset_history <= {reset_history[6:0], rst_n};
  end

  for (genvar i = 0; i < DEPTH - 1; i++) begin : g_sorted
    assert property (@(posedge core_clk) disable iff (!rst_n || reset_history != 8'hFF)
      !queue_valid[i + 1] || (queue_valid[i] && earlier(queue_bucket[i], queue_bucket[i + 1])));
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_ahead
    assert property (@(posedge core_clk) disable iff (!rst_n || reset_history != 8'hFF)
      !queue_valid[i] || earlier(current, queue_bucket[i]));
  end

  // No bucket is handed on twice: the walk finds no bucket that is C or queued, except after a
  // restart, and the drop keeps it out of the queue.
  assert property (@(posedge core_clk) disable iff (!rst_n || reset_history != 8'hFF)
    !append_found || earlier(current, found_bucket));
  assert property (@(posedge core_clk) disable iff (!rst_n || reset_history != 8'hFF)
    !(append && send && from_list && stage_old_tail == list_flow));
  assert property (@(posedge core_clk) disable iff (!rst_n || reset_history != 8'hFF)
    !(link_valid && unlink_valid && link_target == unlink_flow));
  assert property (@(posedge core_clk) disable iff (!rst_n || reset_history != 8'hFF)
    !unlink_valid || (unlink_flow != list_flow || !(send && from_list)));
  assert property (@(posedge core_clk) disable iff (!rst_n || reset_history != 8'hFF)
    12'(leaf_front - current) <= 12'd2048);

endmodule
