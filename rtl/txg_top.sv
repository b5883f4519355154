// Transmit gather engine
module txg_top
  import txg_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   apb_clk,
  input  logic                   apb_rst_n,

  // test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [ALL_CHAINS-1:0]  scan_in,
  output logic [ALL_CHAINS-1:0]  scan_out,

  // H2D data and retry
  input  logic                   h2d_valid,
  input  logic [TAG_BITS-1:0]    h2d_tag,
  input  logic                   h2d_retry,
  input  logic [LINE_BITS-1:0]   h2d_data,

  // D2H request
  output logic                   d2h_valid,
  output logic [ADDR_BITS-1:0]   d2h_addr,
  output logic [TAG_BITS-1:0]    d2h_tag,
  input  logic                   d2h_crd_rtn,

  // descriptors
  input  logic                   desc_valid,
  output logic                   desc_ready,
  input  logic [127:0]           desc_data,

  // stream
  output logic                   tx_tvalid,
  input  logic                   tx_tready,
  output logic [LINE_BITS-1:0]   tx_tdata,
  output logic [KEEP_BITS-1:0]   tx_tkeep,
  output logic                   tx_tlast,
  output logic [DEST_BITS-1:0]   tx_tdest,

  // APB3
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr
);

endmodule
