// Per-flow valid bit and last-tag quarter of one lane, cleared a quarter at a time.
module tag_flow_flags
  import scheduler_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 scan_enable,
  input  logic [FLOW_BITS-1:0] read_flow,
  output logic                 read_valid,
  input  logic                 write_enable,
  input  logic [FLOW_BITS-1:0] write_flow,
  input  logic [1:0]           write_quarter,
  input  logic [3:0]           clear           // one bit per quarter, all set in reset
);

  localparam int FLOWS = 1 << FLOW_BITS;

  logic [FLOWS-1:0] valid;
  logic [1:0]       quarter [FLOWS];

  // CLOCK GATE
  logic flags_clk;

  clock_gate u_flags_gate (
    .core_clk   (core_clk),
    .enable     (write_enable | (|clear)),
    .test_enable(scan_enable),
    .gated_clk  (flags_clk)
  );

  // FLAGS
  // Reset reaches the flags through the clear mask, which reset holds at all ones, so the reset
  // input does not fan out to every flag. A full mask is tested first, because the quarter of a
  // flow that was never written is unknown in simulation.
  //
  // A flow written in a cycle that clears its new quarter must come out old, because the clear
  // belongs to a move of virtual time made after the tag was computed.
  always_ff @(posedge flags_clk) begin
    for (int i = 0; i < FLOWS; i++) begin
      if (write_enable && write_flow == FLOW_BITS'(i)) begin
        valid[i] <= ~clear[write_quarter];
      end else if (&clear || clear[quarter[i]]) begin
        valid[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge flags_clk) begin
    for (int i = 0; i < FLOWS; i++) begin
      if (write_enable && write_flow == FLOW_BITS'(i)) begin
        quarter[i] <= write_quarter;
      end
    end
  end

  assign read_valid = valid[read_flow];

endmodule
