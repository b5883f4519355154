// Packet arbiter and mux
module txg_top_arbiter
  import txg_pkg::*;
#(
  localparam int BEAT_BITS = LINE_BITS + KEEP_BITS + 1 + DEST_BITS,
  localparam int LAST_BIT  = LINE_BITS + KEEP_BITS
) (
  input  logic                              core_clk,
  input  logic                              rst_n,

  // slice streams, feedthrough bit order, and their readies
  input  logic [SLICES-1:0][THRU_BITS-1:0]  streams,
  output logic [SLICES-1:0]                 ready,

  // each slice may start a packet before its lines have all arrived
  output logic [SLICES-1:0]                 incomplete_ok,

  // line stock
  input  logic                              engaged,
  input  logic                              stocked,

  // to the output stage
  output logic                              out_valid,
  output logic [BEAT_BITS-1:0]              out_beat,
  input  logic                              out_ready
);

  logic [SLICES-1:0][BEAT_BITS-1:0] head_beat;
  logic [SLICES-1:0]                head_valid;
  logic [SLICES-1:0]                head_complete;
  logic [SLICES-1:0]                head_valid_next;
  logic [SLICES-1:0]                head_complete_next;
  logic [SLICES-1:0]                pop;
  logic [SLICES-1:0]                select;
  logic [SLICES-1:0]                select_next;
  logic [SLICES-1:0]                mux_select;
  logic [SLICES-1:0]                complete_offers;
  logic [SLICES-1:0]                offers;
  logic [SLICES-1:0]                sending;
  logic [1:0]                       previous;
  logic [1:0]                       previous_next;
  logic [1:0]                       select_index;
  logic                             busy;
  logic                             busy_next;
  logic                             taken;
  logic                             out_last;
  logic [SLICES-1:0]                head_last;
  logic                             refill;
  logic                             grant_allowed;
  logic                             loaded;
  logic                             reserve_met;
  logic [8:0]                       refill_cycles;
  logic                             loaded_before;

  // first requester after the previous grant
  function automatic logic [SLICES-1:0] round_robin(
    input logic [SLICES-1:0] request,
    input logic [1:0]        last_grant
  );
    logic [SLICES-1:0] grant;
    logic [1:0]        index;
    grant = '0;
    index = last_grant;
    for (int step = 0; step < SLICES; step++) begin
      index = index + 2'd1;
      if (request[index] && grant == '0) begin
        grant[index] = 1'b1;
      end
    end
    return grant;
  endfunction

  // per-slice buffers
  for (genvar s = 0; s < SLICES; s++) begin : g_buffer
    txg_top_slice_buffer u_buffer (
      .core_clk           (core_clk),
      .rst_n              (rst_n),
      .stream             (streams[s]),
      .ready              (ready[s]),
      .head_valid         (head_valid[s]),
      .head_complete      (head_complete[s]),
      .head_beat          (head_beat[s]),
      .pop                (pop[s]),
      .head_valid_next    (head_valid_next[s]),
      .head_complete_next (head_complete_next[s])
    );
  end

  // mux the selected head
  always_comb begin
    out_beat = '0;
    for (int s = 0; s < SLICES; s++) begin
      out_beat = out_beat | ({BEAT_BITS{mux_select[s]}} & head_beat[s]);
    end
  end

  // state of the selected head
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      head_last[s] = head_beat[s][LAST_BIT];
    end
  end

  assign out_valid = |(select & head_valid);
  assign out_last  = |(select & head_last);
  assign taken     = out_valid && out_ready;
  assign pop       = select & head_valid & {SLICES{out_ready}};

  always_comb begin
    select_index = 2'd0;
    for (int s = 0; s < SLICES; s++) begin
      if (select[s]) begin
        select_index = 2'(s);
      end
    end
  end

  // packet state
  always_comb begin
    busy_next     = busy;
    previous_next = previous;
    if (taken) begin
      busy_next = !out_last;
    end
    if (taken && !busy) begin
      previous_next = select_index;
    end
  end

  // Choose the next packet one cycle ahead from the heads after this cycle, complete offers first,
  // so that the mux select is a flop and a new packet follows a tlast without a gap.
  // The stock flags mask the grant rather than the offers, so that they stay
  // off the late path from the streams into the round-robin.
  assign complete_offers = head_valid_next & head_complete_next;
  assign offers          = |complete_offers ? complete_offers : head_valid_next;
  assign grant_allowed   = !refill && (!loaded || complete_offers != '0);

  always_comb begin
    if (busy_next) begin
      select_next = select;
    end else begin
      select_next = round_robin(offers, previous_next) & {SLICES{grant_allowed}};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      busy     <= 1'b0;
      select   <= '0;
      previous <= 2'(SLICES - 1);
    end else begin
      busy     <= busy_next;
      select   <= select_next;
      previous <= previous_next;
    end
  end

  // A slice may start a packet before its lines have all arrived only while
  // no other slice offers a complete packet and no packet of another slice
  // goes on, so that the arbiter takes it soon. Otherwise the slice waits,
  // so that a packet of its own that completes meanwhile is not hidden
  // behind an incomplete one. The flag is taken from this cycle's registers,
  // off the arbiter's own paths from the streams.
  assign sending = busy ? select : '0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      incomplete_ok <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        incomplete_ok[s] <= !loaded && (((head_valid & head_complete) | sending) & ~(SLICES'(1) << s)) == '0;
      end
    end
  end

  // The stock flags come from across the die and are registered again here.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      loaded      <= 1'b0;
      reserve_met <= 1'b0;
    end else begin
      loaded      <= engaged;
      reserve_met <= stocked;
    end
  end

  // Under load the stream starts only complete packets. When the load
  // begins, it waits once until the reserve of slots is in use, so that the
  // stream is as far behind the reads as the link's answers may be spread,
  // and the packet on turn is complete from then on. The stock also reports
  // the reserve met once the reads have stopped for 15 cycles in a row,
  // whether the load lasts or not, since no reserve can build then. The wait
  // ends after 511 cycles at most, so that a link that holds its answers
  // cannot stop complete packets. While the load lasts, a complete packet
  // starts as soon as the stream is free.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      refill        <= 1'b0;
      refill_cycles <= '0;
      loaded_before <= 1'b0;
    end else begin
      loaded_before <= loaded;
      if (refill) begin
        refill        <= !reserve_met && refill_cycles != '1;
        refill_cycles <= refill_cycles + 9'd1;
      end else begin
        refill        <= loaded && !loaded_before;
        refill_cycles <= '0;
      end
    end
  end

  // A copy of the select drives the mux, so that the arbiter's own paths from it stay short.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      mux_select <= '0;
    end else begin
      mux_select <= select_next;
    end
  end

endmodule
