// Bitmap tree of the calendar: root 8 bits, middle 8 x 16, leaf 128 x 16, all in flops.
module port_scheduler_tree (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  logic         set_valid,           // insert, applied this cycle
  input  logic [10:0]  set_bucket,
  input  logic         clear_valid,         // emptied bucket, applied this cycle
  input  logic [10:0]  clear_bucket,
  input  logic [6:0]   load_word,
  output logic [15:0]  load_bits,
  input  logic [6:0]   probe_word,
  output logic [15:0]  probe_bits,
  output logic [7:0]   root_bits,
  output logic [127:0] middle_bits
);

  logic [15:0] leaf [128];
  logic [7:0][15:0] middle;
  logic [7:0]  root;

  // LEAF UPDATE
  // A set and a clear of one bucket in the same cycle leave the bit set: the insert has reopened
  // the bucket that the dequeue emptied.
  logic [15:0] leaf_next [128];
  logic [15:0] set_mask;
  logic [15:0] clear_mask;

  assign set_mask = 16'b1 << set_bucket[3:0];
  assign clear_mask = 16'b1 << clear_bucket[3:0];

  always_comb begin
    for (int w = 0; w < 128; w++) begin
      leaf_next[w] = leaf[w];
      if (clear_valid && clear_bucket[10:4] == 7'(w)) begin
        leaf_next[w] = leaf_next[w] & ~clear_mask;
      end
      if (set_valid && set_bucket[10:4] == 7'(w)) begin
        leaf_next[w] = leaf_next[w] | set_mask;
      end
    end
  end

  // LEAF FLOPS, ONE CLOCK GATE PER MIDDLE WORD
  logic [7:0] group_enable;
  logic [7:0] group_clk;

  for (genvar g = 0; g < 8; g++) begin : g_leaf_group
    assign group_enable[g] = !rst_n
                           || (set_valid && set_bucket[10:8] == 3'(g))
                           || (clear_valid && clear_bucket[10:8] == 3'(g));

    clock_gate u_leaf_gate (
      .core_clk   (core_clk),
      .enable     (group_enable[g]),
      .test_enable(scan_enable),
      .gated_clk  (group_clk[g])
    );

    logic [15:0] words [16];

    always_ff @(posedge group_clk[g]) begin
      for (int i = 0; i < 16; i++) begin
        if (!rst_n) begin
          words[i] <= '0;
        end else begin
          words[i] <= leaf_next[g * 16 + i];
        end
      end
    end

    for (genvar i = 0; i < 16; i++) begin : g_word
      assign leaf[g * 16 + i] = words[i];
    end
  end

  // MIDDLE CLEAR, TWO CYCLES AFTER THE LEAF
  // The word of the cleared bucket is read in the cycle of the clear and judged empty in the
  // next, counting the sets of both cycles. Until then the middle bit stays set, which the search
  // tolerates: an empty word handed on is found empty by the leaf stage.
  logic        clear_check;
  logic [6:0]  clear_word;
  logic [3:0]  clear_bit;
  logic [15:0] clear_word_bits;
  logic        clear_word_set;
  logic        middle_clear_valid;
  logic [6:0]  middle_clear_word;
  logic        leaf_word_empty;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      clear_check <= 1'b0;
    end else begin
      clear_check <= clear_valid;
    end
    clear_word <= clear_bucket[10:4];
    clear_bit <= clear_bucket[3:0];
    clear_word_bits <= leaf[clear_bucket[10:4]];
    clear_word_set <= set_valid && set_bucket[10:4] == clear_bucket[10:4];
  end

  assign leaf_word_empty = (clear_word_bits & ~(16'b1 << clear_bit)) == '0
                        && !clear_word_set
                        && !(set_valid && set_bucket[10:4] == clear_word);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      middle_clear_valid <= 1'b0;
    end else begin
      middle_clear_valid <= clear_check && leaf_word_empty;
    end
    middle_clear_word <= clear_word;
  end

  logic [7:0][15:0] middle_next;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      middle_next[m] = middle[m];
      if (middle_clear_valid && middle_clear_word[6:4] == 3'(m)) begin
        middle_next[m] = middle_next[m] & ~(16'b1 << middle_clear_word[3:0]);
      end
      if (set_valid && set_bucket[10:8] == 3'(m)) begin
        middle_next[m] = middle_next[m] | (16'b1 << set_bucket[7:4]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int m = 0; m < 8; m++) begin
        middle[m] <= '0;
      end
    end else begin
      for (int m = 0; m < 8; m++) begin
        middle[m] <= middle_next[m];
      end
    end
  end

  // ROOT CLEAR, ONE CYCLE AFTER THE MIDDLE
  logic       root_clear_valid;
  logic [2:0] root_clear_word;
  logic       middle_word_empty;

  logic [15:0] middle_clear_bits;

  always_comb begin
    middle_clear_bits = middle[middle_clear_word[6:4]] & ~(16'b1 << middle_clear_word[3:0]);
    if (set_valid && set_bucket[10:8] == middle_clear_word[6:4]) begin
      middle_clear_bits = middle_clear_bits | (16'b1 << set_bucket[7:4]);
    end
  end

  assign middle_word_empty = middle_clear_bits == '0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      root_clear_valid <= 1'b0;
    end else begin
      root_clear_valid <= middle_clear_valid && middle_word_empty;
    end
    root_clear_word <= middle_clear_word[6:4];
  end

  logic [7:0] root_next;

  always_comb begin
    root_next = root;
    if (root_clear_valid) begin
      root_next = root_next & ~(8'b1 << root_clear_word);
    end
    if (set_valid) begin
      root_next = root_next | (8'b1 << set_bucket[10:8]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      root <= '0;
    end else begin
      root <= root_next;
    end
  end

  // READ PORTS
  assign load_bits = leaf[load_word];
  assign probe_bits = leaf[probe_word];
  assign root_bits = root;

  for (genvar m = 0; m < 8; m++) begin : g_middle_out
    assign middle_bits[m * 16 +: 16] = middle[m];
  end

  // CHECKS
  // The checks rest in reset and for 8 cycles after every cycle of it, however short the reset,
  // since gate-level runs start from random states and the registered reset reaches this level
  // a few cycles after the pin.
  logic [7:0] reset_history = '0;

  always_ff @(posedge core_clk) begin
    reset_history <= {reset_history[6:0], rst_n};
  end

  assert property (@(posedge core_clk) disable iff (!rst_n || reset_history != 8'hFF)
    !root_clear_valid || (middle[root_clear_word] == '0 || (set_valid && set_bucket[10:8] == root_clear_word)));

endmodule
