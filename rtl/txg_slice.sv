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
  input  logic                   tx_incomplete_ok,

  // feedthrough, west edge to east edge and back
  input  logic [THRU_BITS-1:0]   thru_in_fwd,
  output logic [THRU_BITS-1:0]   thru_out_fwd,
  input  logic [1:0]             thru_in_back,
  output logic [1:0]             thru_out_back,

  // status
  output logic                   cfg_stray
);

  localparam int RING_SIZE  = SLOTS / QUEUES_PER_SLICE;
  localparam int USED_SLOTS = QUEUES_PER_SLICE * RING_SIZE;
  localparam int BANKS      = 4;
  localparam int WORD_BITS  = SLOT_BITS - 2;

  // outstanding read set
  logic                               alloc_set;
  logic [SLOT_BITS-1:0]               alloc_set_slot;

  // bank writes
  logic [BANKS-1:0]                   bank_write;
  logic [BANKS-1:0][WORD_BITS-1:0]    bank_word;
  logic [BANKS-1:0][LINE_BITS-1:0]    bank_data;
  logic [USED_SLOTS-1:0]              slot_written;
  logic                               yield_next;

  // ring state
  logic [USED_SLOTS-1:0]              slot_valid;
  logic [USED_SLOTS-1:0]              slot_eop;
  logic [USED_SLOTS-1:0]              head;
  logic [QUEUES_PER_SLICE-1:0]        head_valid;
  logic [QUEUES_PER_SLICE-1:0]        eop_one;
  logic [QUEUES_PER_SLICE-1:0]        eop_two;

  // head loop and packet choice
  logic                               advance;
  logic                               packet_end;
  logic [SLOT_BITS-1:0]               read_slot;
  logic [1:0]                         next_read_bank;
  logic                               next_read_any;
  logic                               fifo_stall_next;
  logic                               cur_valid;
  logic [QUEUES_PER_SLICE-1:0]        cur_queue;
  logic                               next_valid;
  logic [QUEUES_PER_SLICE-1:0]        next_queue;
  logic                               cur_complete;

  // line from the SRAM
  logic                               line_valid;
  logic [5:0]                         line_offset;
  logic [6:0]                         line_bytes;
  logic                               line_eop;
  logic [DEST_BITS-1:0]               line_dest;
  logic [LQ_BITS-1:0]                 line_queue;
  logic [LINE_BITS-1:0]               line_data;

  // The layout stitches the scan chains, so their pins have no logic here.
  logic                               unused_scan;

  assign scan_out    = '0;
  assign unused_scan = &{1'b0, scan_en, scan_in};

  // feedthrough
  assign thru_out_fwd  = thru_in_fwd;
  assign thru_out_back = thru_in_back;

  txg_slice_write #(
    .USED_SLOTS (USED_SLOTS)
  ) u_write (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .h2d_valid      (h2d_valid),
    .h2d_slot       (h2d_slot),
    .h2d_data       (h2d_data),
    .alloc_set      (alloc_set),
    .alloc_set_slot (alloc_set_slot),
    .read_enable    (advance),
    .read_bank      (read_slot[1:0]),
    .next_read_bank (next_read_bank),
    .next_read_any  (next_read_any),
    .bank_write     (bank_write),
    .bank_word      (bank_word),
    .bank_data      (bank_data),
    .slot_written   (slot_written),
    .yield_next     (yield_next),
    .stray          (cfg_stray)
  );

  txg_slice_store u_store (
    .core_clk    (core_clk),
    .read_enable (advance),
    .read_slot   (read_slot),
    .read_data   (line_data),
    .bank_write  (bank_write),
    .bank_word   (bank_word),
    .bank_data   (bank_data)
  );

  txg_slice_slots #(
    .QUEUES_PER_SLICE (QUEUES_PER_SLICE)
  ) u_slots (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .alloc_valid     (alloc_valid),
    .alloc_slot      (alloc_slot),
    .alloc_offset    (alloc_offset),
    .alloc_bytes     (alloc_bytes),
    .alloc_eop       (alloc_eop),
    .alloc_dest      (alloc_dest),
    .alloc_mark      (alloc_mark),
    .alloc_set       (alloc_set),
    .alloc_set_slot  (alloc_set_slot),
    .slot_written    (slot_written),
    .cur_valid       (cur_valid),
    .cur_queue       (cur_queue),
    .next_valid      (next_valid),
    .next_queue      (next_queue),
    .yield_next      (yield_next),
    .fifo_stall_next (fifo_stall_next),
    .slot_valid      (slot_valid),
    .slot_eop        (slot_eop),
    .head            (head),
    .head_valid      (head_valid),
    .eop_one         (eop_one),
    .eop_two         (eop_two),
    .advance         (advance),
    .packet_end      (packet_end),
    .read_slot       (read_slot),
    .next_read_bank  (next_read_bank),
    .next_read_any   (next_read_any),
    .line_valid      (line_valid),
    .line_offset     (line_offset),
    .line_bytes      (line_bytes),
    .line_eop        (line_eop),
    .line_dest       (line_dest),
    .line_queue      (line_queue)
  );

  txg_slice_sched #(
    .QUEUES_PER_SLICE (QUEUES_PER_SLICE)
  ) u_sched (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .slot_valid    (slot_valid),
    .slot_eop      (slot_eop),
    .head          (head),
    .head_valid    (head_valid),
    .eop_one       (eop_one),
    .eop_two       (eop_two),
    .packet_end    (packet_end),
    .incomplete_ok (tx_incomplete_ok),
    .cur_valid     (cur_valid),
    .cur_queue     (cur_queue),
    .next_valid    (next_valid),
    .next_queue    (next_queue),
    .cur_complete  (cur_complete)
  );

  txg_slice_framer u_framer (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .line_valid      (line_valid),
    .line_offset     (line_offset),
    .line_bytes      (line_bytes),
    .line_eop        (line_eop),
    .line_dest       (line_dest),
    .line_queue      (line_queue),
    .line_data       (line_data),
    .advance         (advance),
    .packet_end      (packet_end),
    .cur_valid       (cur_valid),
    .cur_complete    (cur_complete),
    .fifo_stall_next (fifo_stall_next),
    .free_valid      (free_valid),
    .free_queue      (free_queue),
    .tx_tvalid       (tx_tvalid),
    .tx_tready       (tx_tready),
    .tx_tdata        (tx_tdata),
    .tx_tkeep        (tx_tkeep),
    .tx_tlast        (tx_tlast),
    .tx_tdest        (tx_tdest),
    .tx_complete     (tx_complete)
  );

endmodule
