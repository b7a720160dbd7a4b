// Successor search: root, middle and leaf stages that walk the tree in bucket order.
module port_scheduler_search (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic [7:0]   root_bits,
  input  logic [127:0] middle_bits,
  output logic [6:0]   load_word,
  input  logic [15:0]  load_bits,
  input  logic         set_valid,
  input  logic [10:0]  set_bucket,
  input  logic         clear_valid,
  input  logic [10:0]  clear_bucket,
  input  logic [11:0]  current,             // current bucket C, bounds the walk at C + 2048
  input  logic         hand_enable,         // the lookahead queue takes a bucket next cycle
  input  logic         restart,
  input  logic [11:0]  restart_bucket,
  output logic [11:0]  leaf_front,          // no bucket below it is still to be handed on
  input  logic [11:0]  insert_bucket,
  output logic         insert_covered,      // the walk will still find this bucket
  output logic         insert_next,         // the walk hands on one bucket at most before it
  input  logic         rewind,              // the insert opened a bucket that the walk passed
  output logic         hand,                // bucket found this cycle
  output logic [10:0]  hand_bucket,
  output logic         found_valid,
  output logic [11:0]  found_bucket
);

  // First set bit of a 16-bit vector.
  function automatic logic [3:0] first_set(input logic [15:0] bits);
    first_set = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        first_set = 4'(i);
      end
    end
  endfunction

  // Two or more bits set, as a tree of pairs.
  function automatic logic several(input logic [15:0] bits);
    logic [7:0] any2;
    logic [7:0] two2;
    logic [3:0] any4;
    logic [3:0] two4;
    logic [1:0] any8;
    logic [1:0] two8;
    for (int i = 0; i < 8; i++) begin
      any2[i] = bits[2 * i] | bits[2 * i + 1];
      two2[i] = bits[2 * i] & bits[2 * i + 1];
    end
    for (int i = 0; i < 4; i++) begin
      any4[i] = any2[2 * i] | any2[2 * i + 1];
      two4[i] = two2[2 * i] | two2[2 * i + 1] | (any2[2 * i] & any2[2 * i + 1]);
    end
    for (int i = 0; i < 2; i++) begin
      any8[i] = any4[2 * i] | any4[2 * i + 1];
      two8[i] = two4[2 * i] | two4[2 * i + 1] | (any4[2 * i] & any4[2 * i + 1]);
    end
    several = two8[0] | two8[1] | (any8[0] & any8[1]);
  endfunction

  // Lap-counted order of two buckets less than half the range apart.
  function automatic logic earlier(input logic [11:0] a, input logic [11:0] b);
    earlier = 12'(a - b) >= 12'd2048;
  endfunction

  function automatic logic [15:0] range_mask(input logic [3:0] low, input logic [3:0] high);
    range_mask = (16'hFFFF << low) & (16'hFFFF >> (4'd15 - high));
  endfunction

  // STAGE REGISTERS
  // Two-entry queues sit between the stages, so each stage moves on its own registered room
  // and one item a cycle still flows through.
  logic [11:0] root_position;

  logic [1:0]  middle_valid;                // items for the middle stage, the first in work
  logic [11:0] middle_position [2];
  logic [7:0]  middle_last [2];

  logic [1:0]  buffer_valid;                // leaf words for the leaf stage
  logic [11:0] buffer_position [2];
  logic [3:0]  buffer_last [2];

  logic        leaf_valid;                  // item of the leaf stage
  logic [11:0] leaf_position;
  logic [3:0]  leaf_last;
  logic [15:0] leaf_bits;

  logic        out_valid;
  logic [11:0] out_bucket;

  // LEAF STAGE
  logic [15:0] leaf_vector;
  logic [15:0] leaf_candidates;
  logic [3:0]  leaf_hit;
  logic        leaf_any;
  logic        leaf_hand;
  logic        leaf_done;
  logic        leaf_load;

  always_comb begin
    leaf_vector = leaf_bits;
    if (set_valid && set_bucket[10:4] == leaf_position[10:4]) begin
      leaf_vector[set_bucket[3:0]] = 1'b1;
    end
  end

  assign leaf_candidates = leaf_vector & range_mask(leaf_position[3:0], leaf_last);
  assign leaf_hit = first_set(leaf_candidates);
  assign leaf_any = |leaf_candidates;
  assign leaf_hand = leaf_valid && leaf_any && hand_enable;
  assign leaf_done = leaf_valid && (!leaf_any || (hand_enable && !several(leaf_candidates)));
  assign leaf_load = buffer_valid[0] && (!leaf_valid || leaf_done);

  // The copy of the next word is read from the flops and takes this cycle's updates.
  logic [15:0] leaf_load_bits;
  logic [15:0] leaf_keep_bits;

  assign load_word = buffer_position[0][10:4];

  always_comb begin
    leaf_load_bits = load_bits;
    if (clear_valid && clear_bucket[10:4] == buffer_position[0][10:4]) begin
      leaf_load_bits[clear_bucket[3:0]] = 1'b0;
    end
    if (set_valid && set_bucket[10:4] == buffer_position[0][10:4]) begin
      leaf_load_bits[set_bucket[3:0]] = 1'b1;
    end
    leaf_keep_bits = leaf_bits;
    if (clear_valid && clear_bucket[10:4] == leaf_position[10:4]) begin
      leaf_keep_bits[clear_bucket[3:0]] = 1'b0;
    end
    if (set_valid && set_bucket[10:4] == leaf_position[10:4]) begin
      leaf_keep_bits[set_bucket[3:0]] = 1'b1;
    end
  end

  // MIDDLE STAGE
  logic [15:0] middle_vector;
  logic [15:0] middle_candidates;
  logic [3:0]  middle_hit;
  logic        middle_any;
  logic        middle_hand;
  logic        middle_done;

  always_comb begin
    middle_vector = middle_bits[middle_position[0][10:8] * 16 +: 16];
    if (set_valid && set_bucket[10:8] == middle_position[0][10:8]) begin
      middle_vector[set_bucket[7:4]] = 1'b1;
    end
  end

  assign middle_candidates = middle_vector & range_mask(middle_position[0][7:4], middle_last[0][7:4]);
  assign middle_hit = first_set(middle_candidates);
  assign middle_any = |middle_candidates;
  assign middle_hand = middle_valid[0] && middle_any && !buffer_valid[1];
  assign middle_done = middle_valid[0] && (!middle_any || (!buffer_valid[1] && !several(middle_candidates)));

  // ROOT STAGE
  // Candidates are the middle words from the frontier's word up to the one that holds C + 2048,
  // nine at most, the ninth being the frontier's own word one lap later.
  logic [7:0] root_vector;
  logic [3:0] root_word;
  logic [3:0] limit_word;
  logic [3:0] span;
  logic [8:0] root_candidates;
  logic [3:0] root_step;
  logic       root_hand;
  logic [3:0] hand_word;
  logic       hand_at_limit;

  assign root_word = root_position[11:8];
  assign limit_word = {~current[11], current[10:8]};
  assign span = limit_word - root_word;

  always_comb begin
    root_vector = root_bits;
    if (set_valid) begin
      root_vector[set_bucket[10:8]] = 1'b1;
    end
    for (int d = 0; d < 9; d++) begin
      if (4'(d) < span) begin
        root_candidates[d] = root_vector[3'(root_word[2:0] + 3'(d))];
      end else if (4'(d) == span) begin
        if (span == 4'd0) begin
          root_candidates[d] = root_vector[root_word[2:0]] && root_position[7:0] < current[7:0];
        end else begin
          root_candidates[d] = root_vector[3'(root_word[2:0] + 3'(d))] && current[7:0] != 8'd0;
        end
      end else begin
        root_candidates[d] = 1'b0;
      end
    end
    root_step = 4'd0;
    for (int d = 8; d >= 0; d--) begin
      if (root_candidates[d]) begin
        root_step = 4'(d);
      end
    end
  end

  assign root_hand = |root_candidates && !middle_valid[1];
  assign hand_word = root_word + root_step;
  assign hand_at_limit = root_step == span;

  // ITEMS HANDED ON
  logic [11:0] root_item_position;
  logic [7:0]  root_item_last;
  logic [11:0] middle_item_position;
  logic [3:0]  middle_item_last;

  assign root_item_position = (root_step == 4'd0) ? root_position : {hand_word, 8'h00};
  assign root_item_last = hand_at_limit ? current[7:0] - 8'd1 : 8'hFF;
  assign middle_item_position = (middle_hit == middle_position[0][7:4])
                              ? middle_position[0]
                              : {middle_position[0][11:8], middle_hit, 4'h0};
  assign middle_item_last = (middle_hit == middle_last[0][7:4]) ? middle_last[0][3:0] : 4'hF;

  // REWIND
  // An insert into an empty bucket that the walk has passed moves the root frontier back to that
  // bucket. The items are held in bucket order, so those that start beyond it form a suffix. They
  // are dropped and found again after the bucket. Only valid bits and the root frontier change,
  // which keeps logic off the leaf word load, the tightest path of the partition.
  logic [1:0] beyond_buffer;
  logic [1:0] beyond_middle;
  logic [1:0] keep_buffer;
  logic [1:0] keep_middle;
  logic       root_pass;
  logic       middle_pass;

  for (genvar i = 0; i < 2; i++) begin : g_beyond
    assign beyond_buffer[i] = earlier(insert_bucket, buffer_position[i]);
    assign beyond_middle[i] = earlier(insert_bucket, middle_position[i]);
    assign keep_buffer[i] = buffer_valid[i] && !(rewind && beyond_buffer[i]);
    assign keep_middle[i] = middle_valid[i] && !(rewind && beyond_middle[i]);
  end

  assign root_pass = root_hand && !rewind;
  assign middle_pass = middle_hand && !(rewind && beyond_middle[0]);

  // A passed bucket between the leaf item and the next item joins the queue instead while the
  // leaf item holds one bucket at most. Its entry then waits for that bucket only, where a rewind
  // would leave the leaf stage idle while the walk refills. A rewind thus never drops an item that
  // the leaf stage loads in its cycle.
  assign insert_next = (buffer_valid[0] ? beyond_buffer[0] : !middle_valid[0] || beyond_middle[0])
                    && !(leaf_valid && several(leaf_candidates));

  // NEXT STATE
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      root_position <= '0;
      middle_valid <= '0;
      buffer_valid <= '0;
      leaf_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (restart) begin
      root_position <= restart_bucket;
      middle_valid <= '0;
      buffer_valid <= '0;
      leaf_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (rewind) begin
        root_position <= insert_bucket;
      end else if (root_hand) begin
        root_position <= hand_at_limit ? {hand_word, current[7:0]} : {hand_word + 4'd1, 8'h00};
      end

      if (middle_done) begin
        middle_valid <= {1'b0, keep_middle[1] || root_pass};
      end else if (root_pass) begin
        middle_valid <= {keep_middle[0], 1'b1};
      end else begin
        middle_valid <= keep_middle;
      end

      if (leaf_load) begin
        buffer_valid <= {1'b0, keep_buffer[1] || middle_pass};
      end else if (middle_pass) begin
        buffer_valid <= {keep_buffer[0], 1'b1};
      end else begin
        buffer_valid <= keep_buffer;
      end

      if (leaf_load) begin
        leaf_valid <= 1'b1;
      end else if (leaf_done) begin
        leaf_valid <= 1'b0;
      end

      out_valid <= leaf_hand;
    end
  end

  // Datapath registers follow their valid bits and need no reset.
  always_ff @(posedge core_clk) begin
    // middle queue
    if (middle_done) begin
      middle_position[0] <= middle_valid[1] ? middle_position[1] : root_item_position;
      middle_last[0] <= middle_valid[1] ? middle_last[1] : root_item_last;
      middle_position[1] <= root_item_position;
      middle_last[1] <= root_item_last;
    end else if (!middle_valid[0]) begin
      middle_position[0] <= root_item_position;
      middle_last[0] <= root_item_last;
    end else begin
      if (middle_hand) begin
        middle_position[0] <= {middle_position[0][11:8], middle_hit + 4'd1, 4'h0};
      end
      if (!middle_valid[1]) begin
        middle_position[1] <= root_item_position;
        middle_last[1] <= root_item_last;
      end
    end

    // buffer queue
    if (leaf_load) begin
      buffer_position[0] <= buffer_valid[1] ? buffer_position[1] : middle_item_position;
      buffer_last[0] <= buffer_valid[1] ? buffer_last[1] : middle_item_last;
      buffer_position[1] <= middle_item_position;
      buffer_last[1] <= middle_item_last;
    end else if (!buffer_valid[0]) begin
      buffer_position[0] <= middle_item_position;
      buffer_last[0] <= middle_item_last;
    end else if (!buffer_valid[1]) begin
      buffer_position[1] <= middle_item_position;
      buffer_last[1] <= middle_item_last;
    end

    // leaf item
    if (leaf_load) begin
      leaf_position <= buffer_position[0];
      leaf_last <= buffer_last[0];
      leaf_bits <= leaf_load_bits;
    end else begin
      if (leaf_hand) begin
        leaf_position <= {leaf_position[11:4], leaf_hit} + 12'd1;
      end
      leaf_bits <= leaf_keep_bits;
    end

    if (leaf_hand) begin
      out_bucket <= {leaf_position[11:4], leaf_hit};
    end
  end

  // FRONTIERS
  // Between the stages' items every word was found empty, so the item positions bound the walk.
  always_comb begin
    if (leaf_valid) begin
      leaf_front = leaf_position;
    end else if (buffer_valid[0]) begin
      leaf_front = buffer_position[0];
    end else if (middle_valid[0]) begin
      leaf_front = middle_position[0];
    end else begin
      leaf_front = root_position;
    end
  end

  // A bucket ahead of the leaf frontier is found if it lies in an item that a stage still holds
  // or beyond the root frontier. Other words there were passed as empty.
  logic       in_leaf_item;
  logic [1:0] in_buffer_item;
  logic [1:0] in_middle_item;

  assign in_leaf_item = leaf_valid
                     && insert_bucket[11:4] == leaf_position[11:4]
                     && insert_bucket[3:0] >= leaf_position[3:0]
                     && insert_bucket[3:0] <= leaf_last;

  for (genvar i = 0; i < 2; i++) begin : g_cover
    assign in_buffer_item[i] = buffer_valid[i]
                            && insert_bucket[11:4] == buffer_position[i][11:4]
                            && insert_bucket[3:0] >= buffer_position[i][3:0]
                            && insert_bucket[3:0] <= buffer_last[i];
    assign in_middle_item[i] = middle_valid[i]
                            && insert_bucket[11:8] == middle_position[i][11:8]
                            && insert_bucket[7:0] >= middle_position[i][7:0]
                            && insert_bucket[7:0] <= middle_last[i];
  end

  assign insert_covered = in_leaf_item || in_buffer_item != '0 || in_middle_item != '0
                       || 12'(insert_bucket - root_position) < 12'd2048;
  assign hand = leaf_hand;
  assign hand_bucket = {leaf_position[10:4], leaf_hit};
  assign found_valid = out_valid;
  assign found_bucket = out_bucket;

  // CHECKS
  // The checks rest in reset and for 8 cycles after every cycle of it, however short the reset,
  // since gate-level runs start from random states and the registered reset reaches this level
  // a few cycles after the pin.
  logic [7:0] reset_history = '0;

  always_ff @(posedge core_clk) begin
    reset_history <= {reset_history[6:0], rst_n};
  end

  // The walk never runs a full lap ahead of C.
  assert property (@(posedge core_clk) disable iff (!rst_n || reset_history != 8'hFF)
    !out_valid || (12'(out_bucket - current) < 12'd2048));
  assert property (@(posedge core_clk) disable iff (!rst_n || reset_history != 8'hFF)
    12'(root_position - current) <= 12'd2048);

  // Items stay in bucket order, which the rewind relies on, and a rewind keeps the loaded item.
  logic [11:0] buffer_first;
  logic [11:0] buffer_latest;
  logic [11:0] middle_first;
  logic [11:0] middle_latest;

  assign buffer_first = buffer_position[0];
  assign buffer_latest = buffer_position[buffer_valid[1]];
  assign middle_first = middle_position[0];
  assign middle_latest = middle_position[middle_valid[1]];

  assert property (@(posedge core_clk) disable iff (!rst_n || reset_history != 8'hFF)
    !(leaf_valid && buffer_valid[0]) || !earlier(buffer_first, leaf_position));
  assert property (@(posedge core_clk) disable iff (!rst_n || reset_history != 8'hFF)
    !buffer_valid[1] || earlier(buffer_first, buffer_latest));
  assert property (@(posedge core_clk) disable iff (!rst_n || reset_history != 8'hFF)
    !(buffer_valid[0] && middle_valid[0]) || !earlier(middle_first, buffer_latest));
  assert property (@(posedge core_clk) disable iff (!rst_n || reset_history != 8'hFF)
    !middle_valid[1] || earlier(middle_first, middle_latest));
  assert property (@(posedge core_clk) disable iff (!rst_n || reset_history != 8'hFF)
    !middle_valid[0] || !earlier(root_position, middle_latest));
  assert property (@(posedge core_clk) disable iff (!rst_n || reset_history != 8'hFF)
    !(rewind && leaf_load) || !beyond_buffer[0]);

endmodule
