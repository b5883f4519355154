// Request partition
module txg_req
  import txg_pkg::*;
#(
  parameter int QUEUES_PER_SLICE = txg_pkg::QUEUES_PER_SLICE,
  parameter int SCAN_CHAINS      = txg_pkg::REQ_CHAINS
) (
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  // scan
  input  logic                        scan_en,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  output logic [SCAN_CHAINS-1:0]      scan_out,

  // descriptors from the top's skid stage
  input  logic                        desc_valid,
  output logic                        desc_ready,
  input  logic [127:0]                desc_data,

  // D2H request channel, straight to the top's ports
  output logic                        d2h_valid,
  output logic [ADDR_BITS-1:0]        d2h_addr,
  output logic [TAG_BITS-1:0]         d2h_tag,
  input  logic                        d2h_crd_rtn,

  // retry responses from the top's H2D register
  input  logic                        rty_valid,
  input  logic [9:0]                  rty_tag,

  // allocation records, one valid per slice and a shared payload
  output logic [SLICES-1:0]           alloc_valid,
  output logic [SLOT_BITS-1:0]        alloc_slot,
  output logic [5:0]                  alloc_offset,
  output logic [6:0]                  alloc_bytes,
  output logic                        alloc_eop,
  output logic [DEST_BITS-1:0]        alloc_dest,
  output logic                        alloc_mark,

  // slot releases from the four slices
  input  logic [SLICES-1:0]           free_valid,
  input  logic [SLICES*LQ_BITS-1:0]   free_queue,

  // configuration and status
  input  logic                        cfg_enable,
  input  logic [1:0]                  cfg_engine,
  output logic                        cfg_idle,
  output logic [10:0]                 cfg_credits,
  output logic                        cfg_drop_queue,
  output logic                        cfg_drop_long,
  output logic                        cfg_drop_empty,
  output logic                        cfg_retry
);

endmodule
