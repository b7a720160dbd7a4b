// One register stage on a bus between partitions or between a partition and the edge logic.
module bus_station #(
  parameter int WIDTH = 1,
  parameter int CONTROL_WIDTH = 1          // low bits that are reset (valid bits, ready levels)
) (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] bus_in,
  output logic [WIDTH-1:0] bus_out
);

  // CONTROL BITS
  // Kept, so that synthesis never merges a station with an equal register elsewhere: each station
  // is placed in a channel of its own.
  (* keep *)
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bus_out[CONTROL_WIDTH-1:0] <= '0;
    end else begin
      bus_out[CONTROL_WIDTH-1:0] <= bus_in[CONTROL_WIDTH-1:0];
    end
  end

  // DATA BITS
  if (WIDTH > CONTROL_WIDTH) begin : g_data
    (* keep *)
    always_ff @(posedge core_clk) begin
      bus_out[WIDTH-1:CONTROL_WIDTH] <= bus_in[WIDTH-1:CONTROL_WIDTH];
    end
  end

endmodule
