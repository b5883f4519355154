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

  localparam int QUEUE_COUNT = SLICES * QUEUES_PER_SLICE;

  // registered inputs
  logic                    credit_return;
  logic                    retry_valid;
  logic [9:0]              retry_tag;
  logic [SLICES-1:0]       free_valid_reg;
  logic [SLICES*LQ_BITS-1:0] free_queue_reg;
  logic                    enable;
  logic [QUEUE_COUNT-1:0]  free_return;

  // descriptor checks to store
  logic [QUEUE_COUNT-1:0]  queue_closed;
  logic                    store_full;
  logic                    store_nearly_full;
  logic                    store_busy;
  logic                    close_ok;
  logic                    arrive_valid;
  logic [5:0]              arrive_queue;
  logic                    store_valid;
  logic                    store_eop;
  logic                    store_mark;
  logic [39:0]             store_line;
  logic [5:0]              store_offset;
  logic [6:0]              store_lines;
  logic [6:0]              store_first_bytes;
  logic [6:0]              store_last_bytes;
  logic [DEST_BITS-1:0]    store_dest;
  logic                    discard_valid;
  logic [4:0]              discard_count;
  logic                    drop_queue;
  logic                    drop_long;
  logic                    drop_empty;

  // store to generator
  logic [QUEUE_COUNT-1:0]  has_complete;
  logic [QUEUE_COUNT-1:0]  head_valid;
  logic                    finish_valid;
  logic [QUEUE_COUNT-1:0]  finish_queue;
  logic                    load_valid;
  logic [QUEUE_COUNT-1:0]  load_queue;
  logic [39:0]             load_line;
  logic [5:0]              load_offset;
  logic [6:0]              load_lines;
  logic [6:0]              load_first_bytes;
  logic [6:0]              load_last_bytes;
  logic                    load_eop;
  logic                    load_mark;
  logic [DEST_BITS-1:0]    load_dest;
  logic                    flush_valid;
  logic [QUEUE_COUNT-1:0]  flush_queue;

  // credits and reissues
  logic                    credit_available;
  logic                    credit_reserve;
  logic                    credit_refund;
  logic                    reissue_ready;
  logic [9:0]              reissue_tag;
  logic                    reissue_take;
  logic                    retry_empty;
  logic                    retry_waiting;

  // requests
  logic                    issue_valid;
  logic                    issue_write;
  logic [9:0]              issue_tag;
  logic [39:0]             issue_line;
  logic [5:0]              issue_queue;
  logic [63:0]             table_data;
  logic                    quiet;

  logic                    unused_inputs;

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;
  assign unused_inputs = ^{scan_en, scan_in, table_data[63:40]};

  // register the inputs that arrive from other partitions' logic
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credit_return <= 1'b0;
      retry_valid <= 1'b0;
      free_valid_reg <= '0;
      enable <= 1'b0;
    end else begin
      credit_return <= d2h_crd_rtn;
      retry_valid <= rty_valid;
      free_valid_reg <= free_valid;
      enable <= cfg_enable;
    end
  end

  always_ff @(posedge core_clk) begin
    retry_tag <= rty_tag;
    free_queue_reg <= free_queue;
  end

  // return each slot to queue 4 * local queue + slice
  always_comb begin
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      free_return[q] = free_valid_reg[q % SLICES] & (free_queue_reg[(q % SLICES) * LQ_BITS +: LQ_BITS] == LQ_BITS'(q / SLICES));
    end
  end

  // descriptors
  txg_req_desc_check #(
    .QUEUES_PER_SLICE (QUEUES_PER_SLICE)
  ) u_desc_check (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_data         (desc_data),
    .queue_closed      (queue_closed),
    .store_full        (store_full),
    .store_nearly_full (store_nearly_full),
    .store_busy        (store_busy),
    .close_ok          (close_ok),
    .arrive_valid      (arrive_valid),
    .arrive_queue      (arrive_queue),
    .store_valid       (store_valid),
    .store_eop         (store_eop),
    .store_mark        (store_mark),
    .store_line        (store_line),
    .store_offset      (store_offset),
    .store_lines       (store_lines),
    .store_first_bytes (store_first_bytes),
    .store_last_bytes  (store_last_bytes),
    .store_dest        (store_dest),
    .discard_valid     (discard_valid),
    .discard_count     (discard_count),
    .drop_queue        (drop_queue),
    .drop_long         (drop_long),
    .drop_empty        (drop_empty)
  );

  txg_req_desc_store #(
    .QUEUES_PER_SLICE (QUEUES_PER_SLICE)
  ) u_desc_store (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .arrive_valid      (arrive_valid),
    .arrive_queue      (arrive_queue),
    .store_valid       (store_valid),
    .store_eop         (store_eop),
    .store_mark        (store_mark),
    .store_line        (store_line),
    .store_offset      (store_offset),
    .store_lines       (store_lines),
    .store_first_bytes (store_first_bytes),
    .store_last_bytes  (store_last_bytes),
    .store_dest        (store_dest),
    .discard_valid     (discard_valid),
    .discard_count     (discard_count),
    .queue_closed      (queue_closed),
    .store_full        (store_full),
    .store_nearly_full (store_nearly_full),
    .store_busy        (store_busy),
    .close_ok          (close_ok),
    .has_complete      (has_complete),
    .head_valid        (head_valid),
    .finish_valid      (finish_valid),
    .finish_queue      (finish_queue),
    .load_valid        (load_valid),
    .load_queue        (load_queue),
    .load_line         (load_line),
    .load_offset       (load_offset),
    .load_lines        (load_lines),
    .load_first_bytes  (load_first_bytes),
    .load_last_bytes   (load_last_bytes),
    .load_eop          (load_eop),
    .load_mark         (load_mark),
    .load_dest         (load_dest),
    .flush_valid       (flush_valid),
    .flush_queue       (flush_queue)
  );

  // line requests
  txg_req_gen #(
    .QUEUES_PER_SLICE (QUEUES_PER_SLICE)
  ) u_gen (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .enable            (enable),
    .load_valid        (load_valid),
    .load_queue        (load_queue),
    .load_line         (load_line),
    .load_offset       (load_offset),
    .load_lines        (load_lines),
    .load_first_bytes  (load_first_bytes),
    .load_last_bytes   (load_last_bytes),
    .load_eop          (load_eop),
    .load_mark         (load_mark),
    .load_dest         (load_dest),
    .flush_valid       (flush_valid),
    .flush_queue       (flush_queue),
    .has_complete      (has_complete),
    .head_valid        (head_valid),
    .finish_valid      (finish_valid),
    .finish_queue      (finish_queue),
    .free_queue        (free_return),
    .credit_available  (credit_available),
    .credit_reserve    (credit_reserve),
    .credit_refund     (credit_refund),
    .reissue_ready     (reissue_ready),
    .reissue_tag       (reissue_tag),
    .reissue_take      (reissue_take),
    .retry_waiting     (retry_waiting),
    .alloc_valid       (alloc_valid),
    .alloc_slot        (alloc_slot),
    .alloc_offset      (alloc_offset),
    .alloc_bytes       (alloc_bytes),
    .alloc_eop         (alloc_eop),
    .alloc_dest        (alloc_dest),
    .alloc_mark        (alloc_mark),
    .issue_valid       (issue_valid),
    .issue_write       (issue_write),
    .issue_tag         (issue_tag),
    .issue_line        (issue_line),
    .issue_queue       (issue_queue),
    .quiet             (quiet)
  );

  // retries
  txg_req_retry u_retry (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .retry_valid       (retry_valid),
    .retry_tag         (retry_tag),
    .reissue_ready     (reissue_ready),
    .reissue_tag       (reissue_tag),
    .reissue_take      (reissue_take),
    .empty             (retry_empty)
  );

  // address table
  txg_req_table u_table (
    .clk               (core_clk),
    .access_valid      (issue_valid),
    .access_write      (issue_write),
    .access_bank       (issue_tag[9:8]),
    .access_word       (issue_tag[7:0]),
    .access_data       ({18'd0, issue_queue, issue_line}),
    .read_data         (table_data)
  );

  // D2H channel
  txg_req_d2h u_d2h (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .engine            (cfg_engine),
    .issue_valid       (issue_valid),
    .issue_write       (issue_write),
    .issue_tag         (issue_tag),
    .issue_line        (issue_line),
    .table_line        (table_data[39:0]),
    .d2h_valid         (d2h_valid),
    .d2h_addr          (d2h_addr),
    .d2h_tag           (d2h_tag)
  );

  txg_req_credit u_credit (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .credit_return     (credit_return),
    .reserve           (credit_reserve),
    .refund            (credit_refund),
    .sent              (d2h_valid),
    .available         (credit_available),
    .count             (cfg_credits)
  );

  // A retry still on its way to the reissue stage holds new lines too, so
  // that none slips into a cycle in which that stage is refilling.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      retry_waiting <= 1'b0;
    end else begin
      retry_waiting <= ~retry_empty;
    end
  end

  // status
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_idle <= 1'b0;
      cfg_drop_queue <= 1'b0;
      cfg_drop_long <= 1'b0;
      cfg_drop_empty <= 1'b0;
      cfg_retry <= 1'b0;
    end else begin
      cfg_idle <= quiet & retry_empty & ~issue_valid;
      cfg_drop_queue <= drop_queue;
      cfg_drop_long <= drop_long;
      cfg_drop_empty <= drop_empty;
      cfg_retry <= retry_valid;
    end
  end

endmodule
