// Virtual time of one port, moved by the decisions of its port scheduler.
module tag_virtual_time
  import scheduler_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   scan_enable,
  input  logic                   step_valid,
  input  logic [BUCKET_BITS-1:0] step_bucket,
  input  logic                   apply,
  input  logic [SHIFT_BITS-1:0]  shift,
  output logic [TAG_WIDTH-1:0]   vtime,
  output logic [3:0]             clear         // quarters whose last tags turn old this cycle
);

  logic [BUCKET_BITS-1:0] bucket;              // last decision, one cycle ahead of vtime
  logic                   advance_valid;
  logic                   rescale;             // advance holds the whole new vtime
  logic [TAG_WIDTH-1:0]   advance;
  logic [TAG_WIDTH-1:0]   vtime_next;

  // CLOCK GATE
  logic vtime_clk;

  clock_gate u_vtime_gate (
    .core_clk   (core_clk),
    .enable     (step_valid | apply | advance_valid | rescale | ~rst_n),
    .test_enable(scan_enable),
    .gated_clk  (vtime_clk)
  );

  // ADVANCE
  // The bucket difference modulo 4,096 carries into the bits above the bucket when the
  // calendar wraps, and the low shift bits of vtime stay zero. The same shifter scales the
  // bucket itself when a new shift is applied.
  logic [TAG_WIDTH-1:0]   scale_operand;
  logic [BUCKET_BITS-1:0] step_difference;

  assign step_difference = step_bucket - bucket;
  assign scale_operand = apply ? TAG_WIDTH'(bucket) : TAG_WIDTH'(step_difference);

  always_ff @(posedge vtime_clk) begin
    if (!rst_n) begin
      bucket <= '0;
    end else if (step_valid) begin
      bucket <= step_bucket;
    end
  end

  always_ff @(posedge vtime_clk) begin
    if (step_valid || apply) begin
      advance <= scale_operand << shift;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      advance_valid <= 1'b0;
      rescale <= 1'b0;
    end else begin
      advance_valid <= step_valid & ~apply;
      rescale <= apply;
    end
  end

  // VIRTUAL TIME
  assign vtime_next = vtime + advance;

  always_ff @(posedge vtime_clk) begin
    if (!rst_n) begin
      vtime <= '0;
    end else if (rescale) begin
      vtime <= advance;
    end else if (advance_valid) begin
      vtime <= vtime_next;
    end
  end

  // QUARTERS ENTERED
  function automatic logic [3:0] old_quarters(logic [1:0] from, logic [1:0] to);
    logic [1:0] steps;
    logic [3:0] mask;
    steps = to - from;
    mask = '0;
    for (int k = 1; k <= 3; k++) begin
      if (2'(k) <= steps) begin
        mask[from + 2'(k) - 2'd2] = 1'b1;
      end
    end
    return mask;
  endfunction

  // Reset marks every flow old through a full mask.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      clear <= '1;
    end else if (rescale) begin
      clear <= '1;
    end else if (advance_valid) begin
      clear <= old_quarters(vtime[TAG_WIDTH-1-:2], vtime_next[TAG_WIDTH-1-:2]);
    end else begin
      clear <= '0;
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

  assert property (@(posedge core_clk) disable iff (!rst_n || reset_history != 8'hFF) !(step_valid && apply));
  assert property (@(posedge core_clk) disable iff (!rst_n || reset_history != 8'hFF) shift <= SHIFT_BITS'(MAX_SHIFT));
  assert property (@(posedge core_clk) disable iff (!rst_n || reset_history != 8'hFF)
                   apply || rescale || (vtime & ~({TAG_WIDTH{1'b1}} << shift)) == '0);

endmodule
