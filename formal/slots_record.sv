// Slot table ignores a record without alloc_valid
module slots_record
  import txg_pkg::SLOTS, txg_pkg::SLOT_BITS, txg_pkg::DEST_BITS, txg_pkg::QUEUES_PER_SLICE;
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
  input logic [SLOT_BITS-1:0]        other_slot,
  input logic [5:0]                  other_offset,
  input logic [6:0]                  other_bytes,
  input logic                        other_eop,
  input logic [DEST_BITS-1:0]        other_dest,
  input logic                        other_mark,
  input logic [SLOTS-1:0]            slot_written,
  input logic                        cur_valid,
  input logic [QUEUES_PER_SLICE-1:0] cur_queue,
  input logic                        next_valid,
  input logic [QUEUES_PER_SLICE-1:0] next_queue,
  input logic                        yield_next,
  input logic                        fifo_stall_next
);

  logic started = 1'b0;

  always_ff @(posedge core_clk) started <= 1'b1;

  // Copy b takes other fields whenever alloc_valid is low, as the slices
  // do under the line_valid mutant of the generator.
  txg_slice_slots u_a (
    .core_clk, .core_rst_n, .alloc_valid, .alloc_slot, .alloc_offset, .alloc_bytes,
    .alloc_eop, .alloc_dest, .alloc_mark, .alloc_set(), .alloc_set_slot(), .slot_written,
    .cur_valid, .cur_queue, .next_valid, .next_queue, .yield_next, .fifo_stall_next,
    .slot_valid(), .slot_eop(), .head(), .head_valid(), .eop_one(), .eop_two(), .advance(),
    .packet_end(), .read_slot(), .next_read_bank(), .next_read_any(), .line_valid(),
    .line_offset(), .line_bytes(), .line_eop(), .line_dest(), .line_queue()
  );

  txg_slice_slots u_b (
    .core_clk, .core_rst_n, .alloc_valid,
    .alloc_slot   (alloc_valid ? alloc_slot : other_slot),
    .alloc_offset (alloc_valid ? alloc_offset : other_offset),
    .alloc_bytes  (alloc_valid ? alloc_bytes : other_bytes),
    .alloc_eop    (alloc_valid ? alloc_eop : other_eop),
    .alloc_dest   (alloc_valid ? alloc_dest : other_dest),
    .alloc_mark   (alloc_valid ? alloc_mark : other_mark),
    .alloc_set(), .alloc_set_slot(), .slot_written,
    .cur_valid, .cur_queue, .next_valid, .next_queue, .yield_next, .fifo_stall_next,
    .slot_valid(), .slot_eop(), .head(), .head_valid(), .eop_one(), .eop_two(), .advance(),
    .packet_end(), .read_slot(), .next_read_bank(), .next_read_any(), .line_valid(),
    .line_offset(), .line_bytes(), .line_eop(), .line_dest(), .line_queue()
  );

  // start both from one state
  always_comb begin
    if (!started) begin
      assume (!core_rst_n);
      assume (u_a.record_valid == u_b.record_valid);
      assume (u_a.record_slot == u_b.record_slot);
      assume (u_a.record_offset == u_b.record_offset);
      assume (u_a.record_bytes == u_b.record_bytes);
      assume (u_a.record_eop == u_b.record_eop);
      assume (u_a.record_dest == u_b.record_dest);
      assume (u_a.record_mark == u_b.record_mark);
      assume (u_a.meta_offset == u_b.meta_offset);
      assume (u_a.meta_bytes == u_b.meta_bytes);
      assume (u_a.meta_dest == u_b.meta_dest);
      assume (u_a.slot_eop == u_b.slot_eop);
      assume (u_a.slot_valid == u_b.slot_valid);
      assume (u_a.eop_count == u_b.eop_count);
      assume (u_a.head == u_b.head);
      assume (u_a.head_slot == u_b.head_slot);
      assume (u_a.stall == u_b.stall);
      assume (u_a.line_valid == u_b.line_valid);
      assume (u_a.line_offset == u_b.line_offset);
      assume (u_a.line_bytes == u_b.line_bytes);
      assume (u_a.line_eop == u_b.line_eop);
      assume (u_a.line_dest == u_b.line_dest);
      assume (u_a.line_queue == u_b.line_queue);
    end
  end

  // Outputs agree, and so does every register but the record fields, which
  // agree while record_valid is set. The slot of alloc_set is read by the
  // write buffer only with alloc_set.
  always_comb begin
    if (started) begin
      assert (u_a.alloc_set == u_b.alloc_set);
      if (u_a.alloc_set) assert (u_a.alloc_set_slot == u_b.alloc_set_slot);
      assert (u_a.slot_valid == u_b.slot_valid);
      assert (u_a.slot_eop == u_b.slot_eop);
      assert (u_a.head == u_b.head);
      assert (u_a.head_valid == u_b.head_valid);
      assert (u_a.eop_one == u_b.eop_one);
      assert (u_a.eop_two == u_b.eop_two);
      assert (u_a.advance == u_b.advance);
      assert (u_a.packet_end == u_b.packet_end);
      assert (u_a.read_slot == u_b.read_slot);
      assert (u_a.next_read_bank == u_b.next_read_bank);
      assert (u_a.next_read_any == u_b.next_read_any);
      assert (u_a.line_valid == u_b.line_valid);
      assert (u_a.line_offset == u_b.line_offset);
      assert (u_a.line_bytes == u_b.line_bytes);
      assert (u_a.line_eop == u_b.line_eop);
      assert (u_a.line_dest == u_b.line_dest);
      assert (u_a.line_queue == u_b.line_queue);
      assert (u_a.record_valid == u_b.record_valid);
      assert (u_a.meta_offset == u_b.meta_offset);
      assert (u_a.meta_bytes == u_b.meta_bytes);
      assert (u_a.meta_dest == u_b.meta_dest);
      assert (u_a.eop_count == u_b.eop_count);
      assert (u_a.head_slot == u_b.head_slot);
      assert (u_a.stall == u_b.stall);
      if (u_a.record_valid) begin
        assert (u_a.record_slot == u_b.record_slot);
        assert (u_a.record_offset == u_b.record_offset);
        assert (u_a.record_bytes == u_b.record_bytes);
        assert (u_a.record_eop == u_b.record_eop);
        assert (u_a.record_dest == u_b.record_dest);
        assert (u_a.record_mark == u_b.record_mark);
      end
    end
  end

endmodule
