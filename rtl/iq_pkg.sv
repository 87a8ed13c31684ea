// Widths and encodings shared by the scheduler's units.
package iq_pkg;

  // SIZES
  localparam int ENTRIES   = 24;            // entries per slice, 24 to 36

  // WIDTHS
  localparam int TAG_W     = 9;
  localparam int LAT_W     = 4;
  localparam int CLASS_W   = 3;
  localparam int PAYLOAD_W = 32;
  localparam int MISSID_W  = 3;
  localparam int LANES     = 6;
  localparam int SLICES    = 8;
  localparam int REMOTES   = SLICES - 1;
  localparam int PORT_SLOTS = 9;            // load slots per load port
  localparam int SLOTS     = 2 * PORT_SLOTS;
  localparam int SLOT_W    = 4;

  // OP CLASSES
  localparam logic [CLASS_W-1:0] OP_ALU     = 3'd0;
  localparam logic [CLASS_W-1:0] OP_SHIFT   = 3'd1;
  localparam logic [CLASS_W-1:0] OP_BRANCH  = 3'd2;
  localparam logic [CLASS_W-1:0] OP_MOVE    = 3'd3;
  localparam logic [CLASS_W-1:0] OP_LOAD    = 3'd4;
  localparam logic [CLASS_W-1:0] OP_STORE   = 3'd5;
  localparam logic [CLASS_W-1:0] OP_MUL     = 3'd6;
  localparam logic [CLASS_W-1:0] OP_DIV     = 3'd7;

  // Latency of a replayed load: its dependents wait for its own verdict
  localparam logic [LAT_W-1:0] REPLAY_LAT = 4'd9;

  localparam logic [31:0] LATENCY_RESET = 32'hC314_1111;
  localparam logic [31:0] ID_VALUE      = 32'h4C49_5131;

endpackage
