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

  localparam int BEAT_BITS  = LINE_BITS + KEEP_BITS + 1 + DEST_BITS;
  localparam int H2D_BITS   = 1 + LINE_BITS + SLOT_BITS;
  localparam int REQ_SCAN   = TOP_CHAINS;
  localparam int SLICE_SCAN = TOP_CHAINS + REQ_CHAINS;

  // resets
  logic                             core_port_rst_n;
  logic                             east_port_rst_n;
  logic                             apb_sync_rst_n;
  logic                             req_rst_n;
  logic [SLICES-1:0]                slice_rst_n;
  logic                             west_rst_n;
  logic                             east_rst_n;

  // H2D register
  logic [SLICES-1:0]                h2d_slice_valid;
  logic [SLOT_BITS-1:0]             h2d_slot;
  logic [LINE_BITS-1:0]             h2d_line;
  logic                             rty_valid;
  logic [9:0]                       rty_tag;
  logic                             drop_engine;

  // descriptors into the request partition
  logic                             req_desc_valid;
  logic                             req_desc_ready;
  logic [127:0]                     req_desc_data;
  logic                             req_d2h_valid;

  // allocation and release
  logic [SLICES-1:0]                alloc_valid;
  logic [SLOT_BITS-1:0]             alloc_slot;
  logic [5:0]                       alloc_offset;
  logic [6:0]                       alloc_bytes;
  logic                             alloc_eop;
  logic [DEST_BITS-1:0]             alloc_dest;
  logic                             alloc_mark;
  logic [SLICES-1:0]                free_valid;
  logic [SLICES*LQ_BITS-1:0]        free_queue;

  // configuration and status
  logic                             cfg_enable;
  logic [1:0]                       cfg_engine;
  logic                             cfg_idle;
  logic [10:0]                      cfg_credits;
  logic                             cfg_drop_queue;
  logic                             cfg_drop_long;
  logic                             cfg_drop_empty;
  logic                             cfg_retry;
  logic [SLICES-1:0]                cfg_stray;

  // register crossing
  logic                             apb_request;
  logic [11:0]                      apb_request_address;
  logic [1:0]                       apb_request_data;
  logic                             apb_request_write;
  logic                             core_acknowledge;
  logic [31:0]                      core_response_data;
  logic                             core_response_error;

  // feedthroughs, west column to east column
  logic [THRU_BITS-1:0]             north_h2d_bus;
  logic [THRU_BITS-1:0]             south_h2d_bus;
  logic [THRU_BITS-1:0]             slice0_stream;
  logic [THRU_BITS-1:0]             slice2_stream;

  // stream pins of the four slices
  logic [SLICES-1:0]                slice_tvalid;
  logic [SLICES-1:0]                slice_tready;
  logic [SLICES-1:0][LINE_BITS-1:0] slice_tdata;
  logic [SLICES-1:0][KEEP_BITS-1:0] slice_tkeep;
  logic [SLICES-1:0]                slice_tlast;
  logic [SLICES-1:0][DEST_BITS-1:0] slice_tdest;
  logic [SLICES-1:0]                slice_complete;
  logic [SLICES-1:0]                slice_incomplete_ok;

  // streams at the east strip and their readies
  logic [SLICES-1:0][THRU_BITS-1:0] east_streams;
  logic [SLICES-1:0]                east_ready;
  logic [SLICES-1:0]                east_incomplete_ok;
  logic                             arbiter_valid;
  logic [BEAT_BITS-1:0]             arbiter_beat;
  logic                             arbiter_ready;
  logic                             packet_sent;
  logic                             stock_engaged;
  logic                             stock_stocked;

  // Only the H2D bits of the west slices' feedthrough are used, and their backward wires are
  // left open. The top's own scan chains are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [THRU_BITS-1:0]             north_h2d_thru;
  logic [THRU_BITS-1:0]             south_h2d_thru;
  logic [1:0]                       north_back_unused;
  logic [1:0]                       south_back_unused;
  logic [TOP_CHAINS-1:0]            top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  // resets
  txg_top_reset u_reset (
    .core_clk        (core_clk),
    .apb_clk         (apb_clk),
    .core_rst_n      (core_rst_n),
    .apb_rst_n       (apb_rst_n),
    .test_mode       (test_mode),
    .core_port_rst_n (core_port_rst_n),
    .east_port_rst_n (east_port_rst_n),
    .apb_sync_rst_n  (apb_sync_rst_n),
    .req_rst_n       (req_rst_n),
    .slice_rst_n     (slice_rst_n),
    .west_rst_n      (west_rst_n),
    .east_rst_n      (east_rst_n)
  );

  // scan chains
  assign top_scan_in                = scan_in[TOP_CHAINS-1:0];
  assign scan_out[TOP_CHAINS-1:0]   = '0;

  // H2D input register
  txg_top_h2d u_h2d (
    .core_clk    (core_clk),
    .rst_n       (west_rst_n),
    .h2d_valid   (h2d_valid),
    .h2d_tag     (h2d_tag),
    .h2d_retry   (h2d_retry),
    .h2d_data    (h2d_data),
    .cfg_engine  (cfg_engine),
    .slice_valid (h2d_slice_valid),
    .slot        (h2d_slot),
    .data        (h2d_line),
    .rty_valid   (rty_valid),
    .rty_tag     (rty_tag),
    .drop_engine (drop_engine)
  );

  // H2D buses of slices 1 and 3, carried by slices 0 and 2
  assign north_h2d_bus = {{(THRU_BITS - H2D_BITS){1'b0}}, h2d_slot, h2d_line, h2d_slice_valid[1]};
  assign south_h2d_bus = {{(THRU_BITS - H2D_BITS){1'b0}}, h2d_slot, h2d_line, h2d_slice_valid[3]};

  // descriptor skid stage
  txg_top_desc u_desc (
    .core_clk   (core_clk),
    .rst_n      (west_rst_n),
    .port_rst_n (core_port_rst_n),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .req_valid  (req_desc_valid),
    .req_ready  (req_desc_ready),
    .req_data   (req_desc_data)
  );

  // request partition
  txg_req u_req (
    .core_clk       (core_clk),
    .core_rst_n     (req_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[REQ_SCAN +: REQ_CHAINS]),
    .scan_out       (scan_out[REQ_SCAN +: REQ_CHAINS]),
    .desc_valid     (req_desc_valid),
    .desc_ready     (req_desc_ready),
    .desc_data      (req_desc_data),
    .d2h_valid      (req_d2h_valid),
    .d2h_addr       (d2h_addr),
    .d2h_tag        (d2h_tag),
    .d2h_crd_rtn    (d2h_crd_rtn),
    .rty_valid      (rty_valid),
    .rty_tag        (rty_tag),
    .alloc_valid    (alloc_valid),
    .alloc_slot     (alloc_slot),
    .alloc_offset   (alloc_offset),
    .alloc_bytes    (alloc_bytes),
    .alloc_eop      (alloc_eop),
    .alloc_dest     (alloc_dest),
    .alloc_mark     (alloc_mark),
    .free_valid     (free_valid),
    .free_queue     (free_queue),
    .cfg_enable     (cfg_enable),
    .cfg_engine     (cfg_engine),
    .cfg_idle       (cfg_idle),
    .cfg_credits    (cfg_credits),
    .cfg_drop_queue (cfg_drop_queue),
    .cfg_drop_long  (cfg_drop_long),
    .cfg_drop_empty (cfg_drop_empty),
    .cfg_retry      (cfg_retry)
  );

  // The request valid also drops with the synchronized reset, because the partition's own
  // reset arrives two edges later through the tree.
  assign d2h_valid = req_d2h_valid && core_port_rst_n;

  // slice 0, northwest
  txg_slice u_slice0 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[SLICE_SCAN + 0 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out         (scan_out[SLICE_SCAN + 0 * SLICE_CHAINS +: SLICE_CHAINS]),
    .h2d_valid        (h2d_slice_valid[0]),
    .h2d_slot         (h2d_slot),
    .h2d_data         (h2d_line),
    .alloc_valid      (alloc_valid[0]),
    .alloc_slot       (alloc_slot),
    .alloc_offset     (alloc_offset),
    .alloc_bytes      (alloc_bytes),
    .alloc_eop        (alloc_eop),
    .alloc_dest       (alloc_dest),
    .alloc_mark       (alloc_mark),
    .free_valid       (free_valid[0]),
    .free_queue       (free_queue[0 * LQ_BITS +: LQ_BITS]),
    .tx_tvalid        (slice_tvalid[0]),
    .tx_tready        (slice_tready[0]),
    .tx_tdata         (slice_tdata[0]),
    .tx_tkeep         (slice_tkeep[0]),
    .tx_tlast         (slice_tlast[0]),
    .tx_tdest         (slice_tdest[0]),
    .tx_complete      (slice_complete[0]),
    .tx_incomplete_ok (slice_incomplete_ok[0]),
    .thru_in_fwd      (north_h2d_bus),
    .thru_out_fwd     (north_h2d_thru),
    .thru_in_back     (2'b0),
    .thru_out_back    (north_back_unused),
    .cfg_stray        (cfg_stray[0])
  );

  // slice 1, northeast
  txg_slice u_slice1 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[SLICE_SCAN + 1 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out         (scan_out[SLICE_SCAN + 1 * SLICE_CHAINS +: SLICE_CHAINS]),
    .h2d_valid        (north_h2d_thru[0]),
    .h2d_slot         (north_h2d_thru[LINE_BITS+1 +: SLOT_BITS]),
    .h2d_data         (north_h2d_thru[1 +: LINE_BITS]),
    .alloc_valid      (alloc_valid[1]),
    .alloc_slot       (alloc_slot),
    .alloc_offset     (alloc_offset),
    .alloc_bytes      (alloc_bytes),
    .alloc_eop        (alloc_eop),
    .alloc_dest       (alloc_dest),
    .alloc_mark       (alloc_mark),
    .free_valid       (free_valid[1]),
    .free_queue       (free_queue[1 * LQ_BITS +: LQ_BITS]),
    .tx_tvalid        (slice_tvalid[1]),
    .tx_tready        (slice_tready[1]),
    .tx_tdata         (slice_tdata[1]),
    .tx_tkeep         (slice_tkeep[1]),
    .tx_tlast         (slice_tlast[1]),
    .tx_tdest         (slice_tdest[1]),
    .tx_complete      (slice_complete[1]),
    .tx_incomplete_ok (slice_incomplete_ok[1]),
    .thru_in_fwd      (slice0_stream),
    .thru_out_fwd     (east_streams[0]),
    .thru_in_back     ({east_incomplete_ok[0], east_ready[0]}),
    .thru_out_back    ({slice_incomplete_ok[0], slice_tready[0]}),
    .cfg_stray        (cfg_stray[1])
  );

  // slice 2, southwest
  txg_slice u_slice2 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[SLICE_SCAN + 2 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out         (scan_out[SLICE_SCAN + 2 * SLICE_CHAINS +: SLICE_CHAINS]),
    .h2d_valid        (h2d_slice_valid[2]),
    .h2d_slot         (h2d_slot),
    .h2d_data         (h2d_line),
    .alloc_valid      (alloc_valid[2]),
    .alloc_slot       (alloc_slot),
    .alloc_offset     (alloc_offset),
    .alloc_bytes      (alloc_bytes),
    .alloc_eop        (alloc_eop),
    .alloc_dest       (alloc_dest),
    .alloc_mark       (alloc_mark),
    .free_valid       (free_valid[2]),
    .free_queue       (free_queue[2 * LQ_BITS +: LQ_BITS]),
    .tx_tvalid        (slice_tvalid[2]),
    .tx_tready        (slice_tready[2]),
    .tx_tdata         (slice_tdata[2]),
    .tx_tkeep         (slice_tkeep[2]),
    .tx_tlast         (slice_tlast[2]),
    .tx_tdest         (slice_tdest[2]),
    .tx_complete      (slice_complete[2]),
    .tx_incomplete_ok (slice_incomplete_ok[2]),
    .thru_in_fwd      (south_h2d_bus),
    .thru_out_fwd     (south_h2d_thru),
    .thru_in_back     (2'b0),
    .thru_out_back    (south_back_unused),
    .cfg_stray        (cfg_stray[2])
  );

  // slice 3, southeast
  txg_slice u_slice3 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[SLICE_SCAN + 3 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out         (scan_out[SLICE_SCAN + 3 * SLICE_CHAINS +: SLICE_CHAINS]),
    .h2d_valid        (south_h2d_thru[0]),
    .h2d_slot         (south_h2d_thru[LINE_BITS+1 +: SLOT_BITS]),
    .h2d_data         (south_h2d_thru[1 +: LINE_BITS]),
    .alloc_valid      (alloc_valid[3]),
    .alloc_slot       (alloc_slot),
    .alloc_offset     (alloc_offset),
    .alloc_bytes      (alloc_bytes),
    .alloc_eop        (alloc_eop),
    .alloc_dest       (alloc_dest),
    .alloc_mark       (alloc_mark),
    .free_valid       (free_valid[3]),
    .free_queue       (free_queue[3 * LQ_BITS +: LQ_BITS]),
    .tx_tvalid        (slice_tvalid[3]),
    .tx_tready        (slice_tready[3]),
    .tx_tdata         (slice_tdata[3]),
    .tx_tkeep         (slice_tkeep[3]),
    .tx_tlast         (slice_tlast[3]),
    .tx_tdest         (slice_tdest[3]),
    .tx_complete      (slice_complete[3]),
    .tx_incomplete_ok (slice_incomplete_ok[3]),
    .thru_in_fwd      (slice2_stream),
    .thru_out_fwd     (east_streams[2]),
    .thru_in_back     ({east_incomplete_ok[2], east_ready[2]}),
    .thru_out_back    ({slice_incomplete_ok[2], slice_tready[2]}),
    .cfg_stray        (cfg_stray[3])
  );

  // Pack the west slices' streams for the east slices' feedthrough, and the east slices'
  // own streams in the same bit order for the arbiter.
  assign slice0_stream   = {slice_complete[0], slice_tdest[0], slice_tlast[0],
                            slice_tkeep[0], slice_tdata[0], slice_tvalid[0]};
  assign slice2_stream   = {slice_complete[2], slice_tdest[2], slice_tlast[2],
                            slice_tkeep[2], slice_tdata[2], slice_tvalid[2]};
  assign east_streams[1] = {slice_complete[1], slice_tdest[1], slice_tlast[1],
                            slice_tkeep[1], slice_tdata[1], slice_tvalid[1]};
  assign east_streams[3] = {slice_complete[3], slice_tdest[3], slice_tlast[3],
                            slice_tkeep[3], slice_tdata[3], slice_tvalid[3]};

  // readies and early-start flags of the east slices, the west ones return
  // through the feedthrough
  assign slice_tready[1]        = east_ready[1];
  assign slice_tready[3]        = east_ready[3];
  assign slice_incomplete_ok[1] = east_incomplete_ok[1];
  assign slice_incomplete_ok[3] = east_incomplete_ok[3];

  // line stock
  txg_top_stock u_stock (
    .core_clk    (core_clk),
    .rst_n       (east_rst_n),
    .alloc_valid (alloc_valid),
    .alloc_mark  (alloc_mark),
    .free_valid  (free_valid),
    .engaged     (stock_engaged),
    .stocked     (stock_stocked)
  );

  // packet arbiter
  txg_top_arbiter u_arbiter (
    .core_clk      (core_clk),
    .rst_n         (east_rst_n),
    .streams       (east_streams),
    .ready         (east_ready),
    .incomplete_ok (east_incomplete_ok),
    .engaged       (stock_engaged),
    .stocked       (stock_stocked),
    .out_valid     (arbiter_valid),
    .out_beat      (arbiter_beat),
    .out_ready     (arbiter_ready)
  );

  // stream output
  txg_top_tx_out u_tx_out (
    .core_clk    (core_clk),
    .rst_n       (east_rst_n),
    .port_rst_n  (east_port_rst_n),
    .in_valid    (arbiter_valid),
    .in_beat     (arbiter_beat),
    .in_ready    (arbiter_ready),
    .tx_tvalid   (tx_tvalid),
    .tx_tready   (tx_tready),
    .tx_tdata    (tx_tdata),
    .tx_tkeep    (tx_tkeep),
    .tx_tlast    (tx_tlast),
    .tx_tdest    (tx_tdest),
    .packet_sent (packet_sent)
  );

  // APB side of the register crossing
  txg_top_apb u_apb (
    .apb_clk         (apb_clk),
    .rst_n           (apb_sync_rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .core_running    (west_rst_n),
    .request         (apb_request),
    .request_address (apb_request_address),
    .request_data    (apb_request_data),
    .request_write   (apb_request_write),
    .acknowledge     (core_acknowledge),
    .response_data   (core_response_data),
    .response_error  (core_response_error)
  );

  // register file
  txg_top_regs u_regs (
    .core_clk        (core_clk),
    .rst_n           (west_rst_n),
    .request         (apb_request),
    .request_address (apb_request_address),
    .request_data    (apb_request_data),
    .request_write   (apb_request_write),
    .acknowledge     (core_acknowledge),
    .response_data   (core_response_data),
    .response_error  (core_response_error),
    .cfg_enable      (cfg_enable),
    .cfg_engine      (cfg_engine),
    .cfg_idle        (cfg_idle),
    .cfg_credits     (cfg_credits),
    .drop_queue      (cfg_drop_queue),
    .drop_long       (cfg_drop_long),
    .drop_empty      (cfg_drop_empty),
    .drop_engine     (drop_engine),
    .drop_stray      (cfg_stray),
    .retry           (cfg_retry),
    .packet_sent     (packet_sent)
  );

endmodule
