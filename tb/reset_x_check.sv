module reset_x_check;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 4;
  localparam int RESET_CYCLES = 10;
  localparam int WATCH_CYCLES = 300;      // past the 160-cycle initialization of every lane

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [PORTS-1:0] event_valid = '0;
  logic [31:0] event_data = '0;
  logic [PORTS-1:0] decision_ready = '1;
  logic [PORTS-1:0] credit_valid = '0;
  logic [PORTS-1:0] event_ready;
  logic [PORTS-1:0] decision_valid;
  logic [PORTS-1:0] credit_ready;
  logic [15:0] decision_data [PORTS];
  logic [11:0] scan_out;
  integer      unknown = 0;
  integer      cycle = 0;

  always #0.56 core_clk = ~core_clk;

  packet_scheduler dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .event0_valid    (event_valid[0]),
    .event0_data     (event_data),
    .event0_ready    (event_ready[0]),
    .decision0_valid (decision_valid[0]),
    .decision0_data  (decision_data[0]),
    .decision0_ready (decision_ready[0]),
    .event1_valid    (event_valid[1]),
    .event1_data     (event_data),
    .event1_ready    (event_ready[1]),
    .decision1_valid (decision_valid[1]),
    .decision1_data  (decision_data[1]),
    .decision1_ready (decision_ready[1]),
    .event2_valid    (event_valid[2]),
    .event2_data     (event_data),
    .event2_ready    (event_ready[2]),
    .decision2_valid (decision_valid[2]),
    .decision2_data  (decision_data[2]),
    .decision2_ready (decision_ready[2]),
    .event3_valid    (event_valid[3]),
    .event3_data     (event_data),
    .event3_ready    (event_ready[3]),
    .decision3_valid (decision_valid[3]),
    .decision3_data  (decision_data[3]),
    .decision3_ready (decision_ready[3]),
    .credit0_valid   (credit_valid[0]),
    .credit0_ready   (credit_ready[0]),
    .credit1_valid   (credit_valid[1]),
    .credit1_ready   (credit_ready[1]),
    .credit2_valid   (credit_valid[2]),
    .credit2_ready   (credit_ready[2]),
    .credit3_valid   (credit_valid[3]),
    .credit3_ready   (credit_ready[3]),
    .scan_enable     (1'b0),
    .scan_in         (12'd0),
    .scan_out        (scan_out)
  );

  // Sampled on the falling edge, half a cycle after the flops that drive these outputs.
  always @(negedge core_clk) begin
    cycle = cycle + 1;
    if (core_rst_n && cycle > RESET_CYCLES + 1) begin
      if ((^event_ready) === 1'bx || (^decision_valid) === 1'bx || (^credit_ready) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5) begin
          $display("cycle %0d: event_ready %b decision_valid %b credit_ready %b", cycle, event_ready, decision_valid,
                   credit_ready);
        end
      end
    end
  end

  initial begin
    // +skip_reset leaves core_rst_n high from the start, the bad input that this check must reject
    if ($test$plusargs("skip_reset")) core_rst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (WATCH_CYCLES) @(posedge core_clk);
    if (unknown == 0) begin
      $display("RESET X CHECK PASS: no valid or ready output unknown in %0d cycles after reset", WATCH_CYCLES);
    end else begin
      $display("RESET X CHECK FAIL: %0d cycles with an unknown valid or ready output", unknown);
    end
    $finish;
  end

endmodule
