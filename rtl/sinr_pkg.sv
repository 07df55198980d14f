// Shared sizes and codes of the SINR predictor
package sinr_pkg;

  // Complex lanes per tile (K); the model and the vector generator read this line
  localparam int unsigned LANES = 4;

  localparam int unsigned ELEMENTS = 32;
  localparam int unsigned CHUNKS = ELEMENTS / LANES;
  localparam int unsigned ELEMENT_BITS = 32;
  localparam int unsigned OPERAND_BITS = LANES * ELEMENT_BITS;

  // Fixed-point widths
  localparam int unsigned ACC_BITS = 28;
  localparam int unsigned ROUNDED_BITS = 16;
  localparam int unsigned POWER_BITS = 32;
  localparam int unsigned LEAKAGE_BITS = 35;
  localparam int unsigned SINR_BITS = 16;

  // Lane arithmetic
  localparam int unsigned COMPONENT_BITS = 16;
  localparam int unsigned ELEMENT_SUM_BITS = 33;
  localparam int unsigned LANE_SUM_BITS = ELEMENT_SUM_BITS + $clog2(LANES);
  localparam int unsigned TRUNCATE_SHIFT = 6;
  localparam int unsigned TRUNCATED_BITS = LANE_SUM_BITS - TRUNCATE_SHIFT;
  localparam int unsigned ROUND_SHIFT = 12;

  // Group shape
  localparam int unsigned MAX_LAYERS = 8;
  localparam int unsigned USERS = 16;
  localparam int unsigned SLOTS = 3;
  localparam int unsigned TILES = 8;
  localparam int unsigned TAG_BITS = 6;

  // Product kinds on op_kind
  localparam logic [1:0] KIND_LEAK = 2'd0;
  localparam logic [1:0] KIND_SIGNAL = 2'd1;
  localparam logic [1:0] KIND_NORM = 2'd2;

  // Ingest packet types
  localparam logic [3:0] PACKET_NOP = 4'd0;
  localparam logic [3:0] PACKET_CONFIG = 4'd1;
  localparam logic [3:0] PACKET_CHANNEL = 4'd2;
  localparam logic [3:0] PACKET_PRECODER = 4'd3;
  localparam logic [3:0] PACKET_GROUP = 4'd4;

  // Reset
  localparam int unsigned RESET_MIN_CYCLES = 16;

endpackage
