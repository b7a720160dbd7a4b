// Insert stages: effective bucket and tail read, then the tail write.
module port_scheduler_insert (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        insert_valid,         // from the port register
  input  logic [7:0]  insert_flow,
  input  logic [11:0] insert_bucket,
  input  logic [11:0] current,              // C and how it moves in this cycle
  input  logic        current_advance,
  input  logic        current_from_insert,
  input  logic [11:0] queue_front,
  output logic [6:0]  probe_word,           // leaf word of the insert's own bucket
  input  logic [15:0] probe_bits,
  input  logic        clear_valid,          // leaf bit cleared in this cycle
  input  logic [10:0] clear_bucket,
  output logic        stage_valid,          // second stage, to the calendar logic
  output logic [11:0] stage_bucket,
  output logic [7:0]  stage_flow,
  output logic [7:0]  stage_old_tail,
  output logic        stage_occupied,       // leaf bit of the stage bucket, unless it is C
  output logic        busy
);

  // Lap-counted order of two buckets less than half the range apart.
  function automatic logic earlier(input logic [11:0] a, input logic [11:0] b);
    earlier = 12'(a - b) >= 12'd2048;
  endfunction

  // FIRST STAGE
  // The effective bucket is taken against C as it will stand when this insert reaches the
  // second stage, so that an insert never lands behind a bucket that the dequeue has just left.
  // Compares against each candidate for C are made in parallel and selected late.
  logic        behind;
  logic [11:0] current_next;
  logic [11:0] effective;
  logic        same_current;                // candidate for C equals the stage bucket
  logic        same_insert;                 // own bucket equals the stage bucket
  logic        clear_current;               // candidate for C equals the cleared bucket
  logic        clear_insert;

  always_comb begin
    if (!current_advance) begin
      current_next = current;
      behind = earlier(insert_bucket, current);
      same_current = current == stage_bucket;
      clear_current = current[10:0] == clear_bucket;
    end else if (current_from_insert) begin
      current_next = stage_bucket;
      behind = earlier(insert_bucket, stage_bucket);
      same_current = 1'b1;
      clear_current = stage_bucket[10:0] == clear_bucket;
    end else begin
      current_next = queue_front;
      behind = earlier(insert_bucket, queue_front);
      same_current = queue_front == stage_bucket;
      clear_current = queue_front[10:0] == clear_bucket;
    end
  end

  assign effective = behind ? current_next : insert_bucket;
  assign same_insert = insert_bucket == stage_bucket;
  assign clear_insert = insert_bucket[10:0] == clear_bucket;
  assign probe_word = insert_bucket[10:4];

  // TAIL MACROS
  logic [63:0] tail_data [2];
  logic        write_enable;
  logic [63:0] write_mask;

  assign write_enable = stage_valid;
  assign write_mask = 64'hFF << {stage_bucket[2:0], 3'b000};

  for (genvar i = 0; i < 2; i++) begin : g_tail
    sram_128x64_1r1w u_tail (
      .core_clk     (core_clk),
      .read_enable  (insert_valid),
      .read_address (effective[9:3]),
      .read_data    (tail_data[i]),
      .write_enable (write_enable && stage_bucket[10] == 1'(i)),
      .write_address(stage_bucket[9:3]),
      .write_data   ({8{stage_flow}}),
      .write_mask   (write_mask)
    );
  end

  // SECOND STAGE
  // The tail written in the cycle of the read is forwarded from the insert ahead. The leaf word
  // is read with the insert's own bucket, which differs from the effective one only when that is
  // C, and the bit is corrected for the set and clear of that cycle.
  logic        follows;
  logic [7:0]  ahead_flow;
  logic [15:0] probe;
  logic [3:0]  probe_index;
  logic        cleared;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= insert_valid;
    end
    stage_bucket <= effective;
    stage_flow <= insert_flow;
    follows <= stage_valid && (behind ? same_current : same_insert);
    ahead_flow <= stage_flow;
    probe <= probe_bits;
    probe_index <= insert_bucket[3:0];
    cleared <= clear_valid && (behind ? clear_current : clear_insert);
  end

  assign stage_occupied = (probe[probe_index] && !cleared) || follows;

  logic [63:0] tail_word;

  assign tail_word = tail_data[stage_bucket[10]];
  assign stage_old_tail = follows ? ahead_flow : tail_word[{stage_bucket[2:0], 3'b000} +: 8];
  assign busy = insert_valid || stage_valid;

endmodule
