// Sizes common to the rejector's units.
package icr_pkg;

  // Slots per tile and row, 3 or 4
  parameter int RING_DEPTH = 4;

  // SIZES
  localparam int TILES            = 8;
  localparam int ENTRIES          = 4;
  localparam int SLOT_WIDTH       = 16;
  localparam int BANK_WIDTH       = SLOT_WIDTH * RING_DEPTH;
  localparam int ROW_SLOTS        = TILES * RING_DEPTH;
  localparam int ROW_COUNT_WIDTH  = $clog2(ROW_SLOTS + 1);
  localparam int QUEUE_DEPTH      = 4;

endpackage
