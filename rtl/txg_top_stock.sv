// Line stock of the slices
module txg_top_stock
  import txg_pkg::*;
(
  input  logic              core_clk,
  input  logic              rst_n,

  // slot events
  input  logic [SLICES-1:0] alloc_valid,
  input  logic              alloc_mark,
  input  logic [SLICES-1:0] line_valid,
  input  logic [SLICES-1:0] line_stray,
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
  logic [2:0]            line_seen;
  logic [2:0]            stray_seen;
  logic [2:0]            free_seen;
  logic [COUNT_BITS-1:0] allocated;
  logic [COUNT_BITS-1:0] held;
  logic [3:0]            gap_cycles;

  // register the events
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      alloc_seen <= 1'b0;
      line_seen  <= '0;
      stray_seen <= '0;
      free_seen  <= '0;
    end else begin
      alloc_seen <= (alloc_valid != '0) && !alloc_mark;
      line_seen  <= 3'($countones(line_valid));
      stray_seen <= 3'($countones(line_stray));
      free_seen  <= 3'($countones(free_valid));
    end
  end

  // count slots allocated and lines held, both until the line is read
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      allocated <= '0;
      held      <= '0;
    end else begin
      allocated <= allocated + COUNT_BITS'(alloc_seen) - COUNT_BITS'(free_seen);
      held      <= held + COUNT_BITS'(line_seen) - COUNT_BITS'(stray_seen) - COUNT_BITS'(free_seen);
    end
  end

  // count the cycles without a new read since the load began, up to 15
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      gap_cycles <= '0;
    end else if (!engaged) begin
      gap_cycles <= '0;
    end else if (!alloc_seen && gap_cycles != '1) begin
      gap_cycles <= gap_cycles + 4'd1;
    end
  end

  // More than a ring's worth of slots in use means other work than one
  // packet. The reserve is met, or it is not needed: every line read has
  // arrived, or the reads have missed 15 cycles since the load began, so
  // that they come at less than a line per cycle and the stream keeps up
  // without a reserve.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      engaged <= 1'b0;
      stocked <= 1'b0;
    end else begin
      engaged <= allocated > COUNT_BITS'(RING);
      stocked <= allocated >= COUNT_BITS'(RESERVE_SLOTS) || held == allocated || gap_cycles == '1;
    end
  end

endmodule
