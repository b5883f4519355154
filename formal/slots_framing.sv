// Head loop timing seen by the framer
module slots_framing
  import txg_pkg::SLOTS, txg_pkg::SLOT_BITS, txg_pkg::DEST_BITS, txg_pkg::LQ_BITS, txg_pkg::QUEUES_PER_SLICE;
(
  input logic                        core_clk,
  input logic                        core_rst_n,
  input logic                        alloc_valid,
  input logic [SLOT_BITS-1:0]        alloc_slot,
  input logic [5:0]                  alloc_offset,
  input logic [6:0]                  alloc_bytes,
  input logic                        alloc_eop,
  input logic [DEST_BITS-1:0]        alloc_dest,
  input logic                        alloc_mark,
  input logic [SLOTS-1:0]            slot_written,
  input logic                        cur_valid,
  input logic [QUEUES_PER_SLICE-1:0] cur_queue,
  input logic                        next_valid,
  input logic [QUEUES_PER_SLICE-1:0] next_queue,
  input logic                        yield_next,
  input logic                        fifo_stall_next
);

  logic                        started = 1'b0;
  logic                        alloc_set;
  logic [SLOT_BITS-1:0]        alloc_set_slot;
  logic [SLOTS-1:0]            slot_valid;
  logic [SLOTS-1:0]            slot_eop;
  logic [SLOTS-1:0]            head;
  logic [QUEUES_PER_SLICE-1:0] head_valid;
  logic [QUEUES_PER_SLICE-1:0] eop_one;
  logic [QUEUES_PER_SLICE-1:0] eop_two;
  logic                        advance;
  logic                        packet_end;
  logic [SLOT_BITS-1:0]        read_slot;
  logic [1:0]                  next_read_bank;
  logic                        next_read_any;
  logic                        line_valid;
  logic [5:0]                  line_offset;
  logic [6:0]                  line_bytes;
  logic                        line_eop;
  logic [DEST_BITS-1:0]        line_dest;
  logic [LQ_BITS-1:0]          line_queue;
  logic                        past_stall_next;
  logic                        past_advance;
  logic                        past_packet_end;

  txg_slice_slots u_slots (.*);

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
    if (!core_rst_n) begin
      past_stall_next <= 1'b0;
      past_advance    <= 1'b0;
    end else begin
      past_stall_next <= fifo_stall_next;
      past_advance    <= advance;
    end
    past_packet_end <= packet_end;
  end

  always_comb begin
    if (!started) assume (!core_rst_n);
  end

  // the terms that framer_ahead assumes
  always_comb begin
    if (started) begin
      assert (!packet_end || advance);
      assert (!advance || !past_stall_next);
      assert (line_valid == past_advance);
      if (line_valid) assert (line_eop == past_packet_end);
    end
  end

endmodule
