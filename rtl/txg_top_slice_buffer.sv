// Two-entry stream buffer for one slice
module txg_top_slice_buffer
  import txg_pkg::*;
#(
  localparam int BEAT_BITS = LINE_BITS + KEEP_BITS + 1 + DEST_BITS,
  localparam int LAST_BIT  = LINE_BITS + KEEP_BITS
) (
  input  logic                 core_clk,
  input  logic                 rst_n,

  // slice stream, feedthrough bit order
  input  logic [THRU_BITS-1:0] stream,
  output logic                 ready,

  // head entry
  output logic                 head_valid,
  output logic                 head_complete,
  output logic [BEAT_BITS-1:0] head_beat,
  input  logic                 pop,

  // head after this cycle, for the arbiter
  output logic                 head_valid_next,
  output logic                 head_complete_next
);

  logic                 stream_valid;
  logic [BEAT_BITS-1:0] stream_beat;
  logic                 stream_complete;
  logic                 push;
  logic                 head_free;
  logic                 tail_valid;
  logic [BEAT_BITS-1:0] tail_beat;
  logic                 tail_complete;
  logic                 tail_valid_next;
  logic                 tail_complete_next;
  logic                 tail_to_head;
  logic                 head_open;
  logic                 tail_open;

  // unpack the bundle
  assign stream_valid    = stream[0];
  assign stream_beat     = stream[BEAT_BITS:1];
  assign stream_complete = stream[THRU_BITS-1];

  assign push      = stream_valid && ready;
  assign head_free = !head_valid || pop;

  // The beat at the pins belongs to a buffered packet while no tlast lies between them,
  // and its complete flag then covers that packet too.
  assign head_open = !head_beat[LAST_BIT] && !(tail_valid && tail_beat[LAST_BIT]);
  assign tail_open = !tail_beat[LAST_BIT];

  // next occupancy and complete flags
  always_comb begin
    if (head_free && tail_valid) begin
      head_valid_next    = 1'b1;
      head_complete_next = tail_complete || (stream_valid && stream_complete && tail_open);
      tail_valid_next    = push;
      tail_complete_next = stream_complete;
    end else if (head_free) begin
      head_valid_next    = push;
      head_complete_next = stream_complete;
      tail_valid_next    = 1'b0;
      tail_complete_next = stream_complete;
    end else if (tail_valid) begin
      head_valid_next    = 1'b1;
      head_complete_next = head_complete || (stream_valid && stream_complete && head_open);
      tail_valid_next    = 1'b1;
      tail_complete_next = tail_complete || (stream_valid && stream_complete && tail_open);
    end else begin
      head_valid_next    = 1'b1;
      head_complete_next = head_complete || (stream_valid && stream_complete && head_open);
      tail_valid_next    = push;
      tail_complete_next = stream_complete;
    end
  end

  // Ready is high while one more beat fits after this cycle, so the slice sees it from a flop.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      ready      <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      ready      <= !(head_valid_next && tail_valid_next);
    end
  end

  // A copy of tail_valid drives the 581 select inputs of the head mux, so that the arbiter's
  // path from tail_valid does not wait for that buffer tree.
  always_ff @(posedge core_clk) begin
    tail_to_head <= tail_valid_next;
  end

  // Load the entries whenever they are free, so that no enable waits for the slice's tvalid.
  always_ff @(posedge core_clk) begin
    head_complete <= head_complete_next;
    tail_complete <= tail_complete_next;
    if (head_free) begin
      head_beat <= tail_to_head ? tail_beat : stream_beat;
    end
    if (head_free || !tail_valid) begin
      tail_beat <= stream_beat;
    end
  end

endmodule
