// Wrapping 28-bit statistics counter on its own gated clock.
module statistics_counter (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        increment,
  output logic [27:0] count
);

  logic counter_clk;

  clock_gate u_clock_gate (
    .core_clk   (core_clk),
    .enable     (increment | !rst_n),
    .test_enable(test_enable),
    .gated_clk  (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 28'd1;
    end
  end

endmodule
