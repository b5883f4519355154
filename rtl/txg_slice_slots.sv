// Slice slot table and head loop
module txg_slice_slots
  import txg_pkg::SLOTS, txg_pkg::SLOT_BITS, txg_pkg::DEST_BITS, txg_pkg::LQ_BITS;
#(
  parameter  int QUEUES_PER_SLICE = txg_pkg::QUEUES_PER_SLICE,
  localparam int QUEUES           = QUEUES_PER_SLICE,
  localparam int RING             = SLOTS / QUEUES,
  localparam int USED_SLOTS       = QUEUES * RING,
  localparam int COUNT_BITS       = $clog2(RING + 1)
) (
  input  logic                              core_clk,
  input  logic                              core_rst_n,

  // allocation records
  input  logic                              alloc_valid,
  input  logic [SLOT_BITS-1:0]              alloc_slot,
  input  logic [5:0]                        alloc_offset,
  input  logic [6:0]                        alloc_bytes,
  input  logic                              alloc_eop,
  input  logic [DEST_BITS-1:0]              alloc_dest,
  input  logic                              alloc_mark,

  // outstanding read set
  output logic                              alloc_set,
  output logic [SLOT_BITS-1:0]              alloc_set_slot,

  // lines written to the SRAM
  input  logic [USED_SLOTS-1:0]             slot_written,

  // framed and next packet
  input  logic                              cur_valid,
  input  logic [QUEUES-1:0]                 cur_queue,
  input  logic                              next_valid,
  input  logic [QUEUES-1:0]                 next_queue,

  // stall terms for the next cycle
  input  logic                              yield_next,
  input  logic                              fifo_stall_next,

  // ring state
  output logic [USED_SLOTS-1:0]             slot_valid,
  output logic [USED_SLOTS-1:0]             slot_eop,
  output logic [USED_SLOTS-1:0]             head,
  output logic [QUEUES-1:0]                 head_valid,
  output logic [QUEUES-1:0]                 eop_one,
  output logic [QUEUES-1:0]                 eop_two,

  // head loop
  output logic                              advance,
  output logic                              packet_end,
  output logic [SLOT_BITS-1:0]              read_slot,
  output logic [1:0]                        next_read_bank,
  output logic                              next_read_any,

  // line in the SRAM read
  output logic                              line_valid,
  output logic [5:0]                        line_offset,
  output logic [6:0]                        line_bytes,
  output logic                              line_eop,
  output logic [DEST_BITS-1:0]              line_dest,
  output logic [LQ_BITS-1:0]                line_queue
);

  // allocation register
  logic                                     record_valid;
  logic [SLOT_BITS-1:0]                     record_slot;
  logic [5:0]                               record_offset;
  logic [6:0]                               record_bytes;
  logic                                     record_eop;
  logic [DEST_BITS-1:0]                     record_dest;
  logic                                     record_mark;
  logic [QUEUES-1:0]                        record_queue;

  // slot metadata
  logic [USED_SLOTS-1:0][5:0]               meta_offset;
  logic [USED_SLOTS-1:0][6:0]               meta_bytes;
  logic [USED_SLOTS-1:0][DEST_BITS-1:0]     meta_dest;

  // per-queue state
  logic [QUEUES-1:0][COUNT_BITS-1:0]        eop_count;
  logic [QUEUES-1:0][SLOT_BITS-1:0]         head_slot;
  logic [QUEUES-1:0][SLOT_BITS-1:0]         head_slot_inc;
  logic [QUEUES-1:0]                        head_eop;

  // head loop
  logic                                     stall;
  logic                                     hit;
  logic                                     eop_hit;
  logic [SLOT_BITS-1:0]                     read_slot_inc;
  logic [SLOT_BITS-1:0]                     next_head_slot;
  logic [LQ_BITS-1:0]                       cur_index;
  logic [5:0]                               read_offset;
  logic [6:0]                               read_bytes;
  logic [DEST_BITS-1:0]                     read_dest;

  // register the record
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= alloc_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    record_slot   <= alloc_slot;
    record_offset <= alloc_offset;
    record_bytes  <= alloc_bytes;
    record_eop    <= alloc_eop;
    record_dest   <= alloc_dest;
    record_mark   <= alloc_mark;
  end

  // find the record's queue
  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      record_queue[queue] = record_slot >= SLOT_BITS'(queue * RING)
                            && record_slot <= SLOT_BITS'((queue + 1) * RING - 1);
    end
  end

  assign alloc_set      = record_valid && !record_mark;
  assign alloc_set_slot = record_slot;

  // write the metadata
  always_ff @(posedge core_clk) begin
    for (int slot = 0; slot < USED_SLOTS; slot++) begin
      if (record_valid && record_slot == SLOT_BITS'(slot)) begin
        slot_eop[slot] <= record_eop || record_mark;
        if (!record_mark) begin
          meta_offset[slot] <= record_offset;
          meta_bytes[slot]  <= record_bytes;
          meta_dest[slot]   <= record_dest;
        end
      end
    end
  end

  // count allocated packet ends
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      eop_count <= '0;
    end else begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        if (record_valid && (record_eop || record_mark) && record_queue[queue]) begin
          if (!(packet_end && cur_queue[queue])) begin
            eop_count[queue] <= eop_count[queue] + COUNT_BITS'(1);
          end
        end else if (packet_end && cur_queue[queue]) begin
          eop_count[queue] <= eop_count[queue] - COUNT_BITS'(1);
        end
      end
    end
  end

  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      eop_one[queue] = eop_count[queue] != '0;
      eop_two[queue] = eop_count[queue] > COUNT_BITS'(1);
    end
  end

  // look up ring heads
  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      head_valid[queue] = |(head[queue*RING +: RING] & slot_valid[queue*RING +: RING]);
      head_eop[queue]   = |(head[queue*RING +: RING] & slot_eop[queue*RING +: RING]);
    end
  end

  // close the head loop
  assign hit        = |(cur_queue & head_valid);
  assign eop_hit    = |(cur_queue & head_eop);
  assign advance    = cur_valid && !stall && hit;
  assign packet_end = advance && eop_hit;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= yield_next || fifo_stall_next;
    end
  end

  // set and clear valid bits
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slot_valid <= '0;
    end else begin
      for (int slot = 0; slot < USED_SLOTS; slot++) begin
        if (slot_written[slot]) begin
          slot_valid[slot] <= 1'b1;
        end else if (advance && cur_queue[slot / RING] && head[slot]) begin
          slot_valid[slot] <= 1'b0;
        end
      end
    end
  end

  // step the framed head
  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      if (head_slot[queue] == SLOT_BITS'((queue + 1) * RING - 1)) begin
        head_slot_inc[queue] = SLOT_BITS'(queue * RING);
      end else begin
        head_slot_inc[queue] = head_slot[queue] + SLOT_BITS'(1);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        head[queue*RING +: RING] <= RING'(1);
        head_slot[queue]         <= SLOT_BITS'(queue * RING);
      end
    end else if (advance) begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        if (cur_queue[queue]) begin
          head[queue*RING +: RING] <= {head[queue*RING +: RING-1], head[queue*RING+RING-1]};
          head_slot[queue]         <= head_slot_inc[queue];
        end
      end
    end
  end

  // address the read
  always_comb begin
    read_slot      = '0;
    read_slot_inc  = '0;
    next_head_slot = '0;
    cur_index      = '0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      if (cur_queue[queue]) begin
        read_slot     = read_slot | head_slot[queue];
        read_slot_inc = read_slot_inc | head_slot_inc[queue];
        cur_index     = cur_index | LQ_BITS'(queue);
      end
      if (next_queue[queue]) begin
        next_head_slot = next_head_slot | head_slot[queue];
      end
    end
  end

  // Predict the read's bank in the next cycle for the write buffer. When
  // the framer may start a packet that is not yet chosen, any bank counts.
  always_comb begin
    next_read_any  = 1'b0;
    next_read_bank = read_slot[1:0];
    if (!cur_valid) begin
      next_read_any = 1'b1;
    end else if (advance && !eop_hit) begin
      next_read_bank = read_slot_inc[1:0];
    end else if (advance && next_valid && next_queue == cur_queue) begin
      next_read_bank = read_slot_inc[1:0];
    end else if (advance && next_valid) begin
      next_read_bank = next_head_slot[1:0];
    end else if (advance) begin
      next_read_any = 1'b1;
    end
  end

  // Select the metadata of the line being read with the one-hot head, which
  // is shallower than a multiplexer on the slot number.
  always_comb begin
    read_offset = '0;
    read_bytes  = '0;
    read_dest   = '0;
    for (int slot = 0; slot < USED_SLOTS; slot++) begin
      if (head[slot] && cur_queue[slot / RING]) begin
        read_offset = read_offset | meta_offset[slot];
        read_bytes  = read_bytes | meta_bytes[slot];
        read_dest   = read_dest | meta_dest[slot];
      end
    end
  end

  // Track the read. The metadata is taken with the read itself, so the
  // framer finds it in a register while the SRAM is busy.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= advance;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      line_offset <= read_offset;
      line_bytes  <= read_bytes;
      line_eop    <= eop_hit;
      line_dest   <= read_dest;
      line_queue  <= cur_index;
    end
  end

endmodule
