// Sizes shared by every level of the packet scheduler.
package scheduler_pkg;

  // SIZING
  localparam int TAG_WIDTH = 20;          // finish-tag width, 20 to 28
  localparam int PORTS = 4;
  localparam int FLOW_BITS = 8;           // 256 flows per port
  localparam int LENGTH_BITS = 14;
  localparam int WEIGHT_BITS = 16;        // inverse weight
  localparam int SHIFT_BITS = 5;
  localparam int HORIZON_BITS = 11;
  localparam int BUCKET_BITS = 12;        // 11-bit bucket index and one lap bit
  localparam int MAX_SHIFT = TAG_WIDTH - 12;

  // FLOW STATE WORD
  localparam int STATE_TAG_LSB = 0;
  localparam int STATE_WEIGHT_LSB = 32;
  localparam int STATE_LENGTH_LSB = 48;

endpackage
