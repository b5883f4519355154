// TXG shared parameters
package txg_pkg;

  // sizing
  localparam int QUEUES_PER_SLICE = 4;
  localparam int SLICES           = 4;
  localparam int QUEUES           = SLICES * QUEUES_PER_SLICE;
  localparam int SLOTS            = 256;
  localparam int RING             = SLOTS / QUEUES_PER_SLICE;
  localparam int FIFO_DEPTH       = 256 / QUEUES;
  localparam int MAX_DESCRIPTORS  = FIFO_DEPTH + 1;

  // widths
  localparam int LINE_BITS  = 512;
  localparam int KEEP_BITS  = LINE_BITS / 8;
  localparam int ADDR_BITS  = 46;
  localparam int TAG_BITS   = 12;
  localparam int SLOT_BITS  = 8;
  localparam int LQ_BITS    = 4;
  localparam int DEST_BITS  = 4;

  // scan chains per level
  localparam int SLICE_CHAINS = 12;
  localparam int REQ_CHAINS   = 7;
  localparam int TOP_CHAINS   = 8;
  localparam int ALL_CHAINS   = TOP_CHAINS + REQ_CHAINS + SLICES * SLICE_CHAINS;

  // slice stream bundle on the feedthrough: tvalid, tdata, tkeep, tlast, tdest, complete
  localparam int THRU_BITS = 1 + LINE_BITS + KEEP_BITS + 1 + DEST_BITS + 1;

  // descriptor fields
  localparam int DESC_ADDR_LSB   = 0;
  localparam int DESC_LENGTH_LSB = 48;
  localparam int DESC_QUEUE_LSB  = 64;
  localparam int DESC_EOP_BIT    = 72;
  localparam int DESC_DEST_LSB   = 76;

endpackage
