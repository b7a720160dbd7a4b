// Transmit-credit input station of one port at the east edge.
module credit_input (
  input  logic core_clk,
  input  logic rst_n,
  input  logic edge_enable,                // low from the reset pin's first low edge to the level reset
  input  logic scheduler_ready,            // port scheduler credit_ready through its station

  // CREDIT PINS
  input  logic credit_valid,
  output logic credit_ready,

  output logic credit_accepted             // one pulse per transfer
);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit_ready <= 1'b0;
      credit_accepted <= 1'b0;
    end else begin
      credit_ready <= edge_enable & scheduler_ready;
      credit_accepted <= credit_valid & credit_ready;
    end
  end

endmodule
