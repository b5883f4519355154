// Descriptor arrival checks
module txg_req_desc_check
  import txg_pkg::SLICES, txg_pkg::DEST_BITS, txg_pkg::DESC_ADDR_LSB, txg_pkg::DESC_LENGTH_LSB,
    txg_pkg::DESC_QUEUE_LSB, txg_pkg::DESC_EOP_BIT, txg_pkg::DESC_DEST_LSB;
#(
  parameter int QUEUES_PER_SLICE = txg_pkg::QUEUES_PER_SLICE,
  localparam int QUEUE_COUNT = SLICES * QUEUES_PER_SLICE
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // descriptor port
  input  logic                   desc_valid,
  output logic                   desc_ready,
  input  logic [127:0]           desc_data,

  // FIFO state from the store
  input  logic [QUEUE_COUNT-1:0] queue_closed,
  input  logic                   store_full,
  input  logic                   store_nearly_full,
  input  logic                   store_busy,
  input  logic                   close_ok,

  // arrival stage, for the store's lookups
  output logic                   arrive_valid,
  output logic [5:0]             arrive_queue,

  // decision stage
  output logic                   store_valid,
  output logic                   store_eop,
  output logic                   store_mark,
  output logic [39:0]            store_line,
  output logic [5:0]             store_offset,
  output logic [6:0]             store_lines,
  output logic [6:0]             store_first_bytes,
  output logic [6:0]             store_last_bytes,
  output logic [DEST_BITS-1:0]   store_dest,
  output logic                   discard_valid,
  output logic [4:0]             discard_count,

  // drop events
  output logic                   drop_queue,
  output logic                   drop_long,
  output logic                   drop_empty
);

  localparam int RING_SLOTS = 256 / QUEUES_PER_SLICE;
  localparam int FIFO_WORDS = 256 / QUEUE_COUNT;
  localparam logic [4:0] DESC_LIMIT = 5'(FIFO_WORDS + 1);
  localparam logic [4:0] OPEN_LIMIT = 5'(FIFO_WORDS);
  localparam logic [10:0] LINE_LIMIT = 11'(RING_SLOTS);
  localparam logic [5:0] QUEUE_LIMIT = 6'(QUEUE_COUNT);

  // open packet of every queue
  logic [4:0]       open_descs [QUEUE_COUNT];
  logic [6:0]       open_lines [QUEUE_COUNT];
  logic [QUEUE_COUNT-1:0] discarding;
  logic [QUEUE_COUNT-1:0] open_full;

  // arrival stage
  logic             a1_valid;
  logic [5:0]       a1_queue;
  logic [45:0]      a1_address;
  logic [15:0]      a1_length;
  logic             a1_eop;
  logic [DEST_BITS-1:0] a1_dest;
  logic [QUEUE_COUNT-1:0] a1_select;
  logic             a1_known;
  logic             a1_zero;
  logic [16:0]      a1_span;
  logic [10:0]      a1_lines;
  logic [6:0]       a1_first_bytes;
  logic [6:0]       a1_last_bytes;
  logic [4:0]       a1_open_descs;
  logic [6:0]       a1_open_lines;
  logic             a1_discarding;

  // decision stage
  logic             a2_valid;
  logic [5:0]       a2_queue;
  logic [QUEUE_COUNT-1:0] a2_select;
  logic             a2_known;
  logic             a2_zero;
  logic             a2_eop;
  logic             a2_discarding;
  logic [4:0]       a2_open_descs;
  logic [4:0]       a2_next_descs;
  logic [10:0]      a2_next_lines;
  logic [39:0]      a2_line;
  logic [5:0]       a2_offset;
  logic [6:0]       a2_lines;
  logic [6:0]       a2_first_bytes;
  logic [6:0]       a2_last_bytes;
  logic [DEST_BITS-1:0] a2_dest;
  logic             a2_lone_zero;
  logic             a2_empty_packet;
  logic             a2_too_long;
  logic             a2_long_packet;
  logic             a2_accept;
  logic             a2_checked;

  // port side
  logic             take;
  logic [5:0]       in_queue;
  logic             in_known;
  logic             in_eop;
  logic             in_pending;
  logic [63:0]      closed_wide;
  logic [63:0]      open_full_wide;
  logic [63:0]      discarding_wide;
  logic             drop_next;
  logic             needs_word;
  logic             blocked;
  logic             any_pending;
  logic [2:0]       close_hold;

  logic             unused_desc;

  assign unused_desc = ^{desc_data[127:80], desc_data[75:73], desc_data[71:70], desc_data[47:46]};

  // look up the waiting descriptor's queue
  assign take = desc_valid & desc_ready;
  assign in_queue = desc_data[DESC_QUEUE_LSB +: 6];
  assign in_known = in_queue < QUEUE_LIMIT;
  assign in_eop = desc_data[DESC_EOP_BIT];
  assign in_pending = (a1_valid & (a1_queue == in_queue)) | (a2_valid & (a2_queue == in_queue));
  assign closed_wide = 64'(queue_closed);
  assign open_full_wide = 64'(open_full);
  assign discarding_wide = 64'(discarding);

  // A descriptor still in the checks may take the last word, so the next one
  // waits on one word less. A descriptor for a queue that is discarding a
  // dropped packet, or one without end of packet for a queue whose open
  // packet already holds D descriptors, is only dropped and never waits,
  // unless a descriptor of its queue is still in the checks and may change
  // that. While no word is free
  // and no packet is complete, an end of packet goes in to close its queue,
  // and the port then waits until the store has marked the queue closed. A
  // closed queue's descriptors wait until its head reaches the last word.
  // The port also waits while a dropped packet's words are marked.
  assign any_pending = a1_valid | a2_valid;
  assign drop_next = (discarding_wide[in_queue] | (open_full_wide[in_queue] & ~in_eop)) & ~in_pending;
  assign needs_word = in_known & ~drop_next;

  always_comb begin
    blocked = needs_word & closed_wide[in_queue];
    if (needs_word && (any_pending ? store_nearly_full : store_full) && !(close_ok && in_eop && !any_pending)) begin
      blocked = 1'b1;
    end
    if (store_busy || close_hold != '0) begin
      blocked = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_hold <= '0;
    end else begin
      close_hold <= {close_hold[1:0], take & needs_word & store_full};
    end
  end

  // ready for the waiting descriptor, low for a cycle after each take
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= desc_valid & ~take & ~blocked;
    end
  end

  // capture the taken descriptor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a1_valid <= 1'b0;
    end else begin
      a1_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      a1_queue <= in_queue;
      a1_address <= desc_data[DESC_ADDR_LSB +: 46];
      a1_length <= desc_data[DESC_LENGTH_LSB +: 16];
      a1_eop <= desc_data[DESC_EOP_BIT];
      a1_dest <= desc_data[DESC_DEST_LSB +: DEST_BITS];
    end
  end

  // measure the buffer in lines and bytes
  assign a1_known = a1_queue < QUEUE_LIMIT;
  assign a1_zero = a1_length == '0;
  assign a1_span = {11'd0, a1_address[5:0]} + {1'b0, a1_length};
  assign a1_lines = a1_zero ? '0 : a1_span[16:6] + {10'd0, a1_span[5:0] != '0};
  assign a1_first_bytes = (a1_span <= 17'd64) ? a1_length[6:0] : 7'd64 - {1'b0, a1_address[5:0]};
  assign a1_last_bytes = (a1_span[5:0] == '0) ? 7'd64 : {1'b0, a1_span[5:0]};

  // select the queue's open packet
  always_comb begin
    a1_open_descs = '0;
    a1_open_lines = '0;
    a1_discarding = 1'b0;
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      a1_select[q] = a1_queue == 6'(q);
      if (a1_select[q]) begin
        a1_open_descs |= open_descs[q];
        a1_open_lines |= open_lines[q];
        a1_discarding |= discarding[q];
      end
    end
  end

  assign arrive_valid = a1_valid;
  assign arrive_queue = a1_queue;

  // register the counts for the decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a2_valid <= 1'b0;
    end else begin
      a2_valid <= a1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (a1_valid) begin
      a2_queue <= a1_queue;
      a2_select <= a1_select;
      a2_known <= a1_known;
      a2_zero <= a1_zero;
      a2_eop <= a1_eop;
      a2_discarding <= a1_discarding;
      a2_open_descs <= a1_open_descs;
      a2_next_descs <= a1_open_descs + 5'd1;
      a2_next_lines <= {4'd0, a1_open_lines} + a1_lines;
      a2_line <= a1_address[45:6];
      a2_offset <= a1_address[5:0];
      a2_lines <= a1_lines[6:0];
      a2_first_bytes <= a1_first_bytes;
      a2_last_bytes <= a1_last_bytes;
      a2_dest <= a1_dest;
    end
  end

  // classify the descriptor
  assign a2_checked = a2_valid & a2_known;
  assign a2_lone_zero = a2_zero & ~a2_eop & ~a2_discarding;
  assign a2_empty_packet = a2_zero & a2_eop & ~a2_discarding & (a2_open_descs == '0);
  // A descriptor without end of packet that would be the packet's D + 1th
  // already makes it too long.
  assign a2_too_long = (a2_next_descs > (a2_eop ? DESC_LIMIT : OPEN_LIMIT)) | (a2_next_lines > LINE_LIMIT);
  assign a2_long_packet = ~a2_discarding & ~a2_lone_zero & ~a2_empty_packet & a2_too_long;
  assign a2_accept = ~a2_discarding & ~a2_lone_zero & ~a2_empty_packet & ~a2_too_long;

  // store or discard
  assign store_valid = a2_checked & a2_accept;
  assign store_eop = a2_eop;
  assign store_mark = a2_zero;
  assign store_line = a2_line;
  assign store_offset = a2_offset;
  assign store_lines = a2_lines;
  assign store_first_bytes = a2_first_bytes;
  assign store_last_bytes = a2_last_bytes;
  assign store_dest = a2_dest;
  assign discard_valid = a2_checked & a2_long_packet & (a2_open_descs != '0);
  assign discard_count = a2_open_descs;

  // update the open packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        open_descs[q] <= '0;
        open_lines[q] <= '0;
      end
      discarding <= '0;
    end else begin
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        if (a2_checked && a2_select[q] && !a2_lone_zero) begin
          if (a2_accept && !a2_eop) begin
            open_descs[q] <= a2_next_descs;
            open_lines[q] <= a2_next_lines[6:0];
          end else begin
            open_descs[q] <= '0;
            open_lines[q] <= '0;
          end
          discarding[q] <= (a2_discarding | a2_long_packet) & ~a2_eop;
        end
      end
    end
  end

  always_comb begin
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      open_full[q] = open_descs[q] == OPEN_LIMIT;
    end
  end

  // count the drops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_queue <= 1'b0;
      drop_long <= 1'b0;
      drop_empty <= 1'b0;
    end else begin
      drop_queue <= a2_valid & ~a2_known;
      drop_long <= a2_checked & a2_long_packet;
      drop_empty <= a2_checked & (a2_lone_zero | a2_empty_packet);
    end
  end

endmodule
