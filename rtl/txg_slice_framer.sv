// Slice framer
module txg_slice_framer
  import txg_pkg::LINE_BITS, txg_pkg::KEEP_BITS, txg_pkg::DEST_BITS, txg_pkg::LQ_BITS;
#(
  localparam int DEPTH       = 4,
  localparam int POINTER     = $clog2(DEPTH),
  localparam int AHEAD_BITS  = 4
) (
  input  logic                      core_clk,
  input  logic                      core_rst_n,

  // line from the SRAM
  input  logic                      line_valid,
  input  logic [5:0]                line_offset,
  input  logic [6:0]                line_bytes,
  input  logic                      line_eop,
  input  logic [DEST_BITS-1:0]      line_dest,
  input  logic [LQ_BITS-1:0]        line_queue,
  input  logic [LINE_BITS-1:0]      line_data,

  // head loop
  input  logic                      advance,
  input  logic                      packet_end,
  input  logic                      cur_valid,
  input  logic                      cur_complete,
  output logic                      fifo_stall_next,

  // slot release
  output logic                      free_valid,
  output logic [LQ_BITS-1:0]        free_queue,

  // stream
  output logic                      tx_tvalid,
  input  logic                      tx_tready,
  output logic [LINE_BITS-1:0]      tx_tdata,
  output logic [KEEP_BITS-1:0]      tx_tkeep,
  output logic                      tx_tlast,
  output logic [DEST_BITS-1:0]      tx_tdest,
  output logic                      tx_complete
);

  // byte position in the packet
  logic [5:0]                       stream_fill;
  logic [6:0]                       line_total;
  logic [5:0]                       line_shift;

  // read register
  logic                             read_valid;
  logic [LINE_BITS-1:0]             read_data;
  logic [5:3]                       read_shift;
  logic [5:0]                       read_fill;
  logic [6:0]                       read_total;
  logic                             read_eop;
  logic [DEST_BITS-1:0]             read_dest;
  logic [LQ_BITS-1:0]               read_queue;
  logic [3:0][LINE_BITS-1:0]        rotate_low;
  logic [LINE_BITS-1:0]             rotated_low;
  logic [3:0][LINE_BITS-1:0]        rotate_high;
  logic [LINE_BITS-1:0]             rotated;

  // line FIFO
  logic [DEPTH-1:0][LINE_BITS-1:0]  fifo_data;
  logic [DEPTH-1:0][5:0]            fifo_fill;
  logic [DEPTH-1:0][6:0]            fifo_total;
  logic [DEPTH-1:0]                 fifo_eop;
  logic [DEPTH-1:0][DEST_BITS-1:0]  fifo_dest;
  logic [POINTER-1:0]               write_pointer;
  logic [POINTER-1:0]               read_pointer;
  logic [POINTER:0]                 fifo_count;
  logic [POINTER+1:0]               fifo_load;

  // packer
  logic [LINE_BITS-1:0]             head_data;
  logic [5:0]                       head_fill;
  logic [6:0]                       head_total;
  logic                             head_eop;
  logic [DEST_BITS-1:0]             head_dest;
  logic [KEEP_BITS-1:0]             lower_mask;
  logic [KEEP_BITS-1:0]             wrap_mask;
  logic [LINE_BITS-1:0]             lower_bits;
  logic [LINE_BITS-1:0]             residue_bits;
  logic [LINE_BITS-1:0]             residue_masked;
  logic [LINE_BITS-1:0]             merged;
  logic                             line_full;
  logic                             line_spill;
  logic [LINE_BITS-1:0]             residue_data;
  logic [KEEP_BITS-1:0]             residue_keep;
  logic                             flush;
  logic                             packet_first;
  logic [DEST_BITS-1:0]             packet_dest;
  logic                             pack_enable;
  logic                             take_line;
  logic                             flush_beat;
  logic                             emit;
  logic [LINE_BITS-1:0]             emit_data;
  logic [KEEP_BITS-1:0]             emit_keep;
  logic                             emit_last;
  logic [DEST_BITS-1:0]             emit_dest;

  // output register
  logic                             beat_valid;
  logic [LINE_BITS-1:0]             beat_data;
  logic [KEEP_BITS-1:0]             beat_keep;
  logic                             beat_last;
  logic [DEST_BITS-1:0]             beat_dest;

  // skid
  logic                             skid_ready;
  logic                             skid_take;
  logic                             spare_valid;
  logic [LINE_BITS-1:0]             spare_data;
  logic [KEEP_BITS-1:0]             spare_keep;
  logic                             spare_last;
  logic [DEST_BITS-1:0]             spare_dest;
  logic                             last_taken;
  logic [AHEAD_BITS-1:0]            packets_ahead;
  logic [AHEAD_BITS-1:0]            ahead_less;
  logic [AHEAD_BITS-1:0]            ahead_more;
  logic [AHEAD_BITS-1:0]            ahead_kept;
  logic [AHEAD_BITS-1:0]            ahead_grown;
  logic                             ahead_some;

  // place lines in the packet
  assign line_total = {1'b0, stream_fill} + line_bytes;
  assign line_shift = line_offset - stream_fill;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stream_fill <= '0;
    end else if (line_valid) begin
      stream_fill <= line_eop ? '0 : line_total[5:0];
    end
  end

  // read register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= line_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (line_valid) begin
      read_data  <= rotated_low;
      read_shift <= line_shift[5:3];
      read_fill  <= stream_fill;
      read_total <= line_total;
      read_eop   <= line_eop;
      read_dest  <= line_dest;
      read_queue <= line_queue;
    end
  end

  // release the slot
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      free_valid <= 1'b0;
      free_queue <= '0;
    end else begin
      free_valid <= read_valid;
      if (read_valid) begin
        free_queue <= read_queue;
      end
    end
  end

  // Rotate to the beat position. The SRAM data arrives early in its
  // cycle, so the steps of one to four bytes are taken before the read
  // register and the rest after it.
  assign rotate_low[0] = line_data;

  for (genvar level = 0; level < 3; level++) begin : g_rotate_low
    localparam int SPAN = 8 << level;
    assign rotate_low[level+1] = line_shift[level]
                                 ? {rotate_low[level][SPAN-1:0], rotate_low[level][LINE_BITS-1:SPAN]}
                                 : rotate_low[level];
  end

  assign rotated_low    = rotate_low[3];
  assign rotate_high[0] = read_data;

  for (genvar level = 0; level < 3; level++) begin : g_rotate_high
    localparam int SPAN = 64 << level;
    assign rotate_high[level+1] = read_shift[level+3]
                                  ? {rotate_high[level][SPAN-1:0], rotate_high[level][LINE_BITS-1:SPAN]}
                                  : rotate_high[level];
  end

  assign rotated = rotate_high[3];

  // line FIFO
  always_ff @(posedge core_clk) begin
    if (read_valid) begin
      fifo_data[write_pointer]  <= rotated;
      fifo_fill[write_pointer]  <= read_fill;
      fifo_total[write_pointer] <= read_total;
      fifo_eop[write_pointer]   <= read_eop;
      fifo_dest[write_pointer]  <= read_dest;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo_count    <= '0;
    end else begin
      if (read_valid) begin
        write_pointer <= write_pointer + POINTER'(1);
      end
      if (take_line) begin
        read_pointer <= read_pointer + POINTER'(1);
      end
      fifo_count <= fifo_count + (POINTER+1)'(read_valid) - (POINTER+1)'(take_line);
    end
  end

  // Stall the head loop before the FIFO can overflow. The count assumes
  // that nothing leaves from now on and takes in the line in the read
  // register, the line in the SRAM and the line read in this cycle, so a
  // read in the next cycle still finds a place.
  assign fifo_load       = (POINTER+2)'(fifo_count) - (POINTER+2)'(take_line)
                           + (POINTER+2)'(read_valid) + (POINTER+2)'(line_valid)
                           + (POINTER+2)'(advance);
  assign fifo_stall_next = fifo_load >= (POINTER+2)'(DEPTH);

  // head of the FIFO
  assign head_data  = fifo_data[read_pointer];
  assign head_fill  = fifo_fill[read_pointer];
  assign head_total = fifo_total[read_pointer];
  assign head_eop   = fifo_eop[read_pointer];
  assign head_dest  = fifo_dest[read_pointer];

  // mask the line bytes
  always_comb begin
    for (int position = 0; position < KEEP_BITS; position++) begin
      lower_mask[position] = 7'(position) >= {1'b0, head_fill} && 7'(position) < head_total;
      wrap_mask[position]  = 7'(position + KEEP_BITS) < head_total;
    end
  end

  always_comb begin
    for (int position = 0; position < KEEP_BITS; position++) begin
      lower_bits[position*8 +: 8]   = {8{lower_mask[position]}};
      residue_bits[position*8 +: 8] = {8{residue_keep[position]}};
    end
  end

  assign residue_masked = residue_data & residue_bits;
  assign merged         = residue_masked | (head_data & lower_bits);
  assign line_full      = head_total[6];
  assign line_spill     = head_total[6] && head_total[5:0] != '0;

  // pack lines into beats
  assign pack_enable = !beat_valid || skid_ready;
  assign take_line   = pack_enable && !flush && fifo_count != '0;
  assign flush_beat  = pack_enable && flush;
  assign emit        = flush_beat || (take_line && (line_full || head_eop));

  always_comb begin
    if (flush) begin
      emit_data = residue_masked;
      emit_keep = residue_keep;
      emit_last = 1'b1;
    end else if (line_full) begin
      emit_data = merged;
      emit_keep = '1;
      emit_last = head_eop && !line_spill;
    end else begin
      emit_data = merged;
      emit_keep = residue_keep | lower_mask;
      emit_last = 1'b1;
    end
    emit_dest = packet_first && !flush ? head_dest : packet_dest;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      residue_keep <= '0;
      flush        <= 1'b0;
      packet_first <= 1'b1;
    end else if (flush_beat) begin
      residue_keep <= '0;
      flush        <= 1'b0;
    end else if (take_line) begin
      packet_first <= head_eop;
      if (line_full) begin
        residue_keep <= wrap_mask;
        flush        <= head_eop && line_spill;
      end else if (head_eop) begin
        residue_keep <= '0;
      end else begin
        residue_keep <= residue_keep | lower_mask;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (take_line) begin
      residue_data <= line_full ? head_data : merged;
      if (packet_first) begin
        packet_dest <= head_dest;
      end
    end
  end

  // output register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      beat_valid <= 1'b0;
    end else if (pack_enable) begin
      beat_valid <= emit;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pack_enable && emit) begin
      beat_data <= emit_data;
      beat_keep <= emit_keep;
      beat_last <= emit_last;
      beat_dest <= emit_dest;
    end
  end

  // The skid's ready is its empty spare entry, a register, so tx_tready
  // goes no further than these two entries.
  assign skid_ready = !spare_valid;
  assign skid_take  = beat_valid && skid_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tx_tvalid   <= 1'b0;
      tx_tlast    <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!tx_tvalid || tx_tready) begin
      if (spare_valid) begin
        tx_tvalid   <= 1'b1;
        tx_tlast    <= spare_last;
        spare_valid <= 1'b0;
      end else begin
        tx_tvalid <= skid_take;
        tx_tlast  <= skid_take && beat_last;
      end
    end else if (skid_take) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!tx_tvalid || tx_tready) begin
      if (spare_valid) begin
        tx_tdata <= spare_data;
        tx_tkeep <= spare_keep;
        tx_tdest <= spare_dest;
      end else if (skid_take) begin
        tx_tdata <= beat_data;
        tx_tkeep <= beat_keep;
        tx_tdest <= beat_dest;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (skid_take && tx_tvalid && !tx_tready) begin
      spare_data <= beat_data;
      spare_keep <= beat_keep;
      spare_last <= beat_last;
      spare_dest <= beat_dest;
    end
  end

  // Count the packets whose last line is read but whose last beat has not
  // left. While one is counted the packet at the pins is fully read;
  // otherwise it is the packet being framed. The late packet end and
  // tx_tready only select among counts prepared ahead.
  assign last_taken  = tx_tvalid && tx_tready && tx_tlast;
  assign ahead_less  = packets_ahead - AHEAD_BITS'(1);
  assign ahead_more  = packets_ahead + AHEAD_BITS'(1);
  assign ahead_kept  = last_taken ? ahead_less : packets_ahead;
  assign ahead_grown = last_taken ? packets_ahead : ahead_more;
  assign ahead_some  = last_taken ? packets_ahead != AHEAD_BITS'(1) : packets_ahead != '0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      packets_ahead <= '0;
      tx_complete   <= 1'b0;
    end else begin
      packets_ahead <= packet_end ? ahead_grown : ahead_kept;
      tx_complete   <= packet_end || ahead_some || (cur_valid && cur_complete);
    end
  end

endmodule
