// Line stock of the slices
module txg_top_stock
  import txg_pkg::*;
(
  input  logic              core_clk,
  input  logic              rst_n,

  // slot events
  input  logic [SLICES-1:0] alloc_valid,
  input  logic              alloc_mark,
  input  logic [SLICES-1:0] free_valid,

  // state for the arbiter
  output logic              engaged,
  output logic              stocked
);

  localparam int COUNT_BITS = 11;

  // The reserve of slots in use, lines on the link and lines held in the
  // slices, covers the link's round trip and the reads of a packet spread
  // over the queues, so that the packet on turn is complete.
  localparam int RESERVE_SLOTS = 352;

  logic                  alloc_seen;
  logic [2:0]            free_seen;
  logic [COUNT_BITS-1:0] allocated;
  logic [3:0]            gap_cycles;

  // register the events
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      alloc_seen <= 1'b0;
      free_seen  <= '0;
    end else begin
      alloc_seen <= (alloc_valid != '0) && !alloc_mark;
      free_seen  <= 3'($countones(free_valid));
    end
  end

  // count slots allocated until their line is read
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      allocated <= '0;
    end else begin
      allocated <= allocated + COUNT_BITS'(alloc_seen) - COUNT_BITS'(free_seen);
    end
  end

  // count the cycles in a row without a new read, up to 15, whether the load
  // lasts or not; every new read starts the count again
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      gap_cycles <= '0;
    end else if (alloc_seen) begin
      gap_cycles <= '0;
    end else if (gap_cycles != '1) begin
      gap_cycles <= gap_cycles + 4'd1;
    end
  end

  // More than a ring's worth of slots in use means other work than one
  // packet. The reserve is met, or it cannot build: the reads have stopped
  // for 15 cycles in a row, so that they come slower than the stream sends.
  // While the reads go on at up to a line per cycle, only the reserve ends
  // the wait, whatever lines have arrived.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      engaged <= 1'b0;
      stocked <= 1'b0;
    end else begin
      engaged <= allocated > COUNT_BITS'(RING);
      stocked <= allocated >= COUNT_BITS'(RESERVE_SLOTS) || gap_cycles == '1;
    end
  end

endmodule
