// Framer packet count bound
module framer_ahead
  import txg_pkg::LINE_BITS, txg_pkg::KEEP_BITS, txg_pkg::DEST_BITS, txg_pkg::LQ_BITS;
#(
  parameter int LIMIT = 7
) (
  input logic                 core_clk,
  input logic                 core_rst_n,
  input logic                 line_valid,
  input logic [5:0]           line_offset,
  input logic [6:0]           line_bytes,
  input logic                 line_eop,
  input logic [DEST_BITS-1:0] line_dest,
  input logic [LQ_BITS-1:0]   line_queue,
  input logic [LINE_BITS-1:0] line_data,
  input logic                 advance,
  input logic                 packet_end,
  input logic                 cur_valid,
  input logic                 cur_complete,
  input logic                 tx_tready
);

  logic                 started = 1'b0;
  logic                 fifo_stall_next;
  logic                 free_valid;
  logic [LQ_BITS-1:0]   free_queue;
  logic                 tx_tvalid;
  logic [LINE_BITS-1:0] tx_tdata;
  logic [KEEP_BITS-1:0] tx_tkeep;
  logic                 tx_tlast;
  logic [DEST_BITS-1:0] tx_tdest;
  logic                 tx_complete;
  logic                 past_stall_next;
  logic                 past_advance;
  logic                 past_packet_end;

  txg_slice_framer u_framer (.*);

  // The head loop's side of the framer, as slots_framing proves it of
  // txg_slice_slots: a read follows an advance by one cycle and carries its
  // packet end, and an advance needs the stall of the cycle before clear.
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
    assume (!packet_end || advance);
    assume (!advance || !past_stall_next);
    if (started) begin
      assume (line_valid == past_advance);
      if (line_valid) assume (line_eop == past_packet_end);
    end
  end

  // count the packets ahead
  always_comb begin
    if (started) assert (u_framer.packets_ahead <= 4'(LIMIT));
  end

  // Strengthen the bound for induction: every packet counted has its last
  // line or beat in exactly one stage, and the stall keeps four lines or
  // fewer between the SRAM and the packer.
  logic [3:0] queued;
  logic [3:0] last_lines;

  always_comb begin
    last_lines = 4'(line_valid && line_eop) + 4'(u_framer.read_valid && u_framer.read_eop);
    for (int entry = 0; entry < 4; entry++) begin
      if (2'(entry - u_framer.read_pointer) < 3'(u_framer.fifo_count) || u_framer.fifo_count == 3'd4) begin
        last_lines += 4'(u_framer.fifo_eop[entry]);
      end
    end
    queued = 4'(u_framer.fifo_count) + 4'(u_framer.read_valid) + 4'(line_valid);
  end

  always_comb begin
    if (started) begin
      assert (past_stall_next == (queued >= 4'd4));
      assert (queued <= 4'd4);
      assert (u_framer.fifo_count <= 3'd4);
      assert (2'(u_framer.read_pointer + 2'(u_framer.fifo_count)) == u_framer.write_pointer);
      assert (!u_framer.flush || (u_framer.beat_valid && !u_framer.beat_last));
      assert (!tx_tlast || tx_tvalid);
      assert (u_framer.packets_ahead == last_lines + 4'(u_framer.flush)
                                        + 4'(u_framer.beat_valid && u_framer.beat_last)
                                        + 4'(u_framer.spare_valid && u_framer.spare_last)
                                        + 4'(tx_tlast));
    end
  end

endmodule
