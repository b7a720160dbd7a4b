// Clock gate: the kit's integrated clock gate, with its test enable on scan shift.
module clock_gate (
  input  logic core_clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx2_ASAP7_75t_R u_icg (
    .CLK (core_clk),
    .ENA (enable),
    .SE  (test_enable),
    .GCLK(gated_clk)
  );

endmodule
