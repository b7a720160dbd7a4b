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
  input  logic        probe_bit,            // leaf bit of the insert's bucket
  input  logic [7:0]  root_bits,
  input  logic        found_valid,          // bucket handed on by the search
  input  logic [11:0] found_bucket,
  input  logic [11:0] leaf_front,
  input  logic [11:0] middle_front,
  input  logic [11:0] root_front,
  input  logic        leaf_word_valid,
  input  logic [7:0]  leaf_word,
  input  logic        buffer_word_valid,
  input  logic [7:0]  buffer_word,
  input  logic        middle_word_valid,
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

  // Lap-counted order of two buckets less than half the range apart.
  function automatic logic earlier(input logic [11:0] a, input logic [11:0] b);
    earlier = 12'(a - b) >= 12'd2048;
  endfunction

  // STATE
  logic             current_open;
  logic [7:0]       head;                   // head flow of C while it is open
  logic [DEPTH-1:0] queue_valid;
  logic [11:0]      queue_bucket [DEPTH];
  logic [7:0]       queue_head [DEPTH];
  logic [DEPTH-1:0] queue_known;            // head pointer has arrived
  logic             head_pending;           // head read issued last cycle
  logic             head_read_select;
  logic [2:0]       head_read_byte;
  logic             prefetch_ok;            // next pointer of the next sender was read
  logic             forward_valid;
  logic [7:0]       forward_flow;
  logic [255:0]     successor;

  // MACROS
  logic [63:0] head_data [2];
  logic [63:0] next_data;
  logic        head_write;
  logic        next_write;
  logic        next_read;
  logic [7:0]  candidate_next;

  for (genvar i = 0; i < 2; i++) begin : g_head
    sram_128x64_1r1w u_head (
      .core_clk     (core_clk),
      .read_enable  (found_valid && found_bucket[10] == 1'(i)),
      .read_address (found_bucket[9:3]),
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
    .read_address (candidate_next[7:2]),
    .read_data    (next_data),
    .write_enable (next_write),
    .write_address(stage_old_tail[7:2]),
    .write_data   ({4{8'h00, stage_flow}}),
    .write_mask   (64'hFFFF << {stage_old_tail[1:0], 4'b0000})
  );

  // INSERT AGAINST CURRENT BUCKET AND QUEUE
  logic             equal_current;
  logic [DEPTH-1:0] equal_queue;
  logic             equal_found;
  logic             late;
  logic             occupied;
  logic             front_first;
  logic             front_insert;

  assign equal_current = stage_bucket == current;

  for (genvar i = 0; i < DEPTH; i++) begin : g_equal
    assign equal_queue[i] = queue_valid[i] && stage_bucket == queue_bucket[i];
  end

  assign equal_found = found_valid && stage_bucket == found_bucket;
  assign late = earlier(stage_bucket, leaf_front);

  // Behind the leaf frontier every nonempty bucket is C, a queue entry or the found bucket.
  assign occupied = equal_current ? current_open : (|equal_queue || equal_found || (!late && probe_bit));

  assign front_first = queue_valid[0] ? earlier(stage_bucket, queue_bucket[0])
                                      : (!found_valid || earlier(stage_bucket, found_bucket));
  assign front_insert = stage_valid && !current_open && !occupied && (equal_current || (late && front_first));

  // SEND
  logic       queue_ready;
  logic [7:0] list_flow;
  logic       list_successor;
  logic [7:0] list_next;
  logic       from_list;
  logic       emptied;

  assign queue_ready = queue_valid[0] && prefetch_ok;
  assign send = armed && (current_open || front_insert || queue_ready);
  assign from_list = current_open || !front_insert;
  assign send_flow = current_open ? head : (front_insert ? stage_flow : queue_head[0]);
  assign send_bucket = current_open ? current : (front_insert ? stage_bucket : queue_bucket[0]);

  assign list_flow = current_open ? head : queue_head[0];
  assign list_successor = successor[list_flow];
  assign list_next = forward_valid ? forward_flow : next_data[{list_flow[1:0], 4'b0000} +: 8];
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
  logic to_tree;
  logic pop;

  assign hits_sent = occupied && (current_open ? equal_current : equal_queue[0]);
  assign reopen = stage_valid && emptied && hits_sent;
  assign append = stage_valid && occupied && !reopen;
  assign direct = send && !current_open && front_insert;
  assign restore = front_insert && equal_current && !send;
  assign to_queue = stage_valid && !occupied && !equal_current && late && !direct;
  assign to_tree = stage_valid && !occupied && !equal_current && !late;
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
  // The entries after this cycle are built in three steps: the found bucket is appended, the
  // front is popped, and a late insert takes its sorted place. Whatever sorts fifth leaves the
  // queue, and the walk restarts at its bucket.
  logic [7:0]  head_read;
  logic        drop;
  logic        append_found;
  logic [2:0]  count;
  logic [63:0] head_word;

  assign head_word = head_data[head_read_select];
  assign head_read = head_word[{head_read_byte, 3'b000} +: 8];

  always_comb begin
    drop = found_bucket == current;
    for (int i = 0; i < DEPTH; i++) begin
      drop = drop || (queue_valid[i] && found_bucket == queue_bucket[i]);
    end
    count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      count = count + 3'(queue_valid[i]);
    end
  end

  assign append_found = found_valid && !drop;
  assign hand_enable = 4'(count) + 4'(found_valid) <= 4'd3;

  logic [5:0]  list_valid;
  logic [11:0] list_bucket [6];
  logic [7:0]  list_head [6];
  logic [5:0]  list_known;
  logic [5:0]  list_below;

  logic [5:0]  step_valid;
  logic [11:0] step_bucket [6];
  logic [7:0]  step_head [6];
  logic [5:0]  step_known;
  logic [5:0]  step_below;

  logic [5:0]  final_valid;
  logic [11:0] final_bucket [6];
  logic [7:0]  final_head [6];
  logic [5:0]  final_known;

  always_comb begin
    // fill and append
    for (int i = 0; i < 6; i++) begin
      list_valid[i] = 1'b0;
      list_bucket[i] = found_bucket;
      list_head[i] = head_read;
      list_known[i] = 1'b0;
      list_below[i] = earlier(found_bucket, stage_bucket);
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (queue_valid[i]) begin
        list_valid[i] = 1'b1;
        list_bucket[i] = queue_bucket[i];
        list_head[i] = queue_known[i] ? queue_head[i] : head_read;
        list_known[i] = queue_known[i] || head_pending;
        list_below[i] = earlier(queue_bucket[i], stage_bucket);
      end else if (append_found && 3'(i) == count) begin
        list_valid[i] = 1'b1;
      end
    end
    if (append_found && count == 3'd4) begin
      list_valid[4] = 1'b1;
    end

    // pop
    for (int i = 0; i < 6; i++) begin
      if (pop && i < 5) begin
        step_valid[i] = list_valid[i + 1];
        step_bucket[i] = list_bucket[i + 1];
        step_head[i] = list_head[i + 1];
        step_known[i] = list_known[i + 1];
        step_below[i] = list_below[i + 1];
      end else if (pop) begin
        step_valid[i] = 1'b0;
        step_bucket[i] = list_bucket[i];
        step_head[i] = list_head[i];
        step_known[i] = list_known[i];
        step_below[i] = 1'b0;
      end else begin
        step_valid[i] = list_valid[i];
        step_bucket[i] = list_bucket[i];
        step_head[i] = list_head[i];
        step_known[i] = list_known[i];
        step_below[i] = list_below[i];
      end
    end

    // sorted insert
    for (int i = 0; i < 6; i++) begin
      if (!to_queue || (step_valid[i] && step_below[i])) begin
        final_valid[i] = step_valid[i];
        final_bucket[i] = step_bucket[i];
        final_head[i] = step_head[i];
        final_known[i] = step_known[i];
      end else if (i == 0 || (step_valid[i - 1] && step_below[i - 1])) begin
        final_valid[i] = 1'b1;
        final_bucket[i] = stage_bucket;
        final_head[i] = stage_flow;
        final_known[i] = 1'b1;
      end else begin
        final_valid[i] = step_valid[i - 1];
        final_bucket[i] = step_bucket[i - 1];
        final_head[i] = step_head[i - 1];
        final_known[i] = step_known[i - 1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      head_pending <= 1'b0;
    end else begin
      queue_valid <= final_valid[DEPTH-1:0];
      head_pending <= append_found;
    end
    for (int i = 0; i < DEPTH; i++) begin
      queue_bucket[i] <= final_bucket[i];
      queue_head[i] <= final_head[i];
      queue_known[i] <= final_known[i];
    end
    head_read_select <= found_bucket[10];
    head_read_byte <= found_bucket[2:0];
  end

  // NEXT POINTER PREFETCH
  // The next pointer of whichever flow will be sent next cycle is read now. A link written in
  // the same cycle to that flow is forwarded, because the macro returns the old word.
  logic known_next;

  assign known_next = open_next || (final_valid[0] && final_known[0]);
  assign candidate_next = open_next ? head_next : final_head[0];
  assign next_read = known_next;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      prefetch_ok <= 1'b0;
      forward_valid <= 1'b0;
    end else begin
      prefetch_ok <= known_next;
      forward_valid <= append && stage_old_tail == candidate_next;
    end
    forward_flow <= stage_flow;
  end

  // SUCCESSOR BITS
  logic         successor_enable;
  logic         successor_clk;
  logic [255:0] successor_next;

  assign successor_enable = !rst_n || append || (send && from_list);

  always_comb begin
    successor_next = successor;
    if (send && from_list) begin
      successor_next[list_flow] = 1'b0;
    end
    if (append) begin
      successor_next[stage_old_tail] = 1'b1;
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
  // The walk parks at C while the calendar is empty. An insert that makes a word nonempty behind
  // an upstream stage, but ahead of the leaf stage, restarts it at the leaf frontier.
  logic in_leaf_word;
  logic in_buffer_word;
  logic passed;
  logic park;
  logic overflow;

  assign in_leaf_word = leaf_word_valid && stage_bucket[11:4] == leaf_word;
  assign in_buffer_word = buffer_word_valid && stage_bucket[11:4] == buffer_word;
  assign passed = to_tree
               && ((earlier(stage_bucket, middle_front) && !in_leaf_word && !in_buffer_word)
                || (!earlier(stage_bucket, middle_front) && earlier(stage_bucket, root_front) && !middle_word_valid));
  assign park = root_bits == '0;
  assign overflow = final_valid[DEPTH];
  assign restart = park || overflow || passed;

  always_comb begin
    if (park) begin
      restart_bucket = current;
    end else if (overflow) begin
      restart_bucket = final_bucket[DEPTH];
    end else begin
      restart_bucket = leaf_front;
    end
  end

  // CHECKS
  for (genvar i = 0; i < DEPTH - 1; i++) begin : g_sorted
    assert property (@(posedge core_clk) disable iff (!rst_n)
      queue_valid[i + 1] |-> queue_valid[i] && earlier(queue_bucket[i], queue_bucket[i + 1]));
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_ahead
    assert property (@(posedge core_clk) disable iff (!rst_n)
      queue_valid[i] |-> earlier(current, queue_bucket[i]));
  end

  // No bucket is handed on twice: a found bucket that survives the drop lies beyond every entry.
  assert property (@(posedge core_clk) disable iff (!rst_n)
    append_found |-> (count == 3'd0 || earlier(queue_bucket[2'(count - 3'd1)], found_bucket)) && earlier(current, found_bucket));
  assert property (@(posedge core_clk) disable iff (!rst_n)
    !(append && send && from_list && stage_old_tail == list_flow));
  assert property (@(posedge core_clk) disable iff (!rst_n)
    !(head_write && append_found && stage_bucket[10:0] == found_bucket[10:0]));
  assert property (@(posedge core_clk) disable iff (!rst_n)
    head_pending || &(queue_known | ~queue_valid));
  assert property (@(posedge core_clk) disable iff (!rst_n)
    12'(leaf_front - current) <= 12'd2048);

endmodule
