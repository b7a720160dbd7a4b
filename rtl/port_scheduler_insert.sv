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
  output logic        stage_valid,          // second stage, to the calendar logic
  output logic [11:0] stage_bucket,
  output logic [7:0]  stage_flow,
  output logic [7:0]  stage_old_tail,
  output logic        busy
);

  // Lap-counted order of two buckets less than half the range apart.
  function automatic logic earlier(input logic [11:0] a, input logic [11:0] b);
    earlier = 12'(a - b) >= 12'd2048;
  endfunction

  // FIRST STAGE
  // The effective bucket is taken against C as it will stand when this insert reaches the
  // second stage, so that an insert never lands behind a bucket that the dequeue has just left.
  logic        behind_current;
  logic        behind_front;
  logic        behind_insert;
  logic        behind;
  logic [11:0] current_next;
  logic [11:0] effective;

  assign behind_current = earlier(insert_bucket, current);
  assign behind_front = earlier(insert_bucket, queue_front);
  assign behind_insert = earlier(insert_bucket, stage_bucket);

  always_comb begin
    if (!current_advance) begin
      current_next = current;
      behind = behind_current;
    end else if (current_from_insert) begin
      current_next = stage_bucket;
      behind = behind_insert;
    end else begin
      current_next = queue_front;
      behind = behind_front;
    end
  end

  assign effective = behind ? current_next : insert_bucket;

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
  // The tail written in the cycle of the read is forwarded from the insert ahead.
  logic       follows;
  logic [7:0] ahead_flow;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= insert_valid;
    end
    stage_bucket <= effective;
    stage_flow <= insert_flow;
    follows <= stage_valid && effective == stage_bucket;
    ahead_flow <= stage_flow;
  end

  logic [63:0] tail_word;

  assign tail_word = tail_data[stage_bucket[10]];
  assign stage_old_tail = follows ? ahead_flow : tail_word[{stage_bucket[2:0], 3'b000} +: 8];
  assign busy = insert_valid || stage_valid;

endmodule
