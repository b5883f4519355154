// Reassembly slice
module txg_slice
  import txg_pkg::*;
#(
  parameter int QUEUES_PER_SLICE = txg_pkg::QUEUES_PER_SLICE,
  parameter int SCAN_CHAINS      = txg_pkg::SLICE_CHAINS
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // H2D data for this slice, tag already decoded
  input  logic                   h2d_valid,
  input  logic [SLOT_BITS-1:0]   h2d_slot,
  input  logic [LINE_BITS-1:0]   h2d_data,

  // allocation records from the request partition
  input  logic                   alloc_valid,
  input  logic [SLOT_BITS-1:0]   alloc_slot,
  input  logic [5:0]             alloc_offset,
  input  logic [6:0]             alloc_bytes,
  input  logic                   alloc_eop,
  input  logic [DEST_BITS-1:0]   alloc_dest,
  input  logic                   alloc_mark,

  // slot release, one per cycle
  output logic                   free_valid,
  output logic [LQ_BITS-1:0]     free_queue,

  // stream to the top's arbiter
  output logic                   tx_tvalid,
  input  logic                   tx_tready,
  output logic [LINE_BITS-1:0]   tx_tdata,
  output logic [KEEP_BITS-1:0]   tx_tkeep,
  output logic                   tx_tlast,
  output logic [DEST_BITS-1:0]   tx_tdest,
  output logic                   tx_complete,

  // feedthrough, west edge to east edge and back
  input  logic [THRU_BITS-1:0]   thru_in_fwd,
  output logic [THRU_BITS-1:0]   thru_out_fwd,
  input  logic                   thru_in_back,
  output logic                   thru_out_back,

  // status
  output logic                   cfg_stray
);

endmodule
