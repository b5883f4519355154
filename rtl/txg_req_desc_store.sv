// Descriptor FIFOs
module txg_req_desc_store
  import txg_pkg::SLICES, txg_pkg::DEST_BITS;
#(
  parameter int QUEUES_PER_SLICE = txg_pkg::QUEUES_PER_SLICE,
  localparam int QUEUE_COUNT = SLICES * QUEUES_PER_SLICE
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // arrival stage of the checks
  input  logic                   arrive_valid,
  input  logic [5:0]             arrive_queue,

  // decision stage of the checks
  input  logic                   store_valid,
  input  logic                   store_eop,
  input  logic                   store_mark,
  input  logic [39:0]            store_line,
  input  logic [5:0]             store_offset,
  input  logic [6:0]             store_lines,
  input  logic [6:0]             store_first_bytes,
  input  logic [6:0]             store_last_bytes,
  input  logic [DEST_BITS-1:0]   store_dest,
  input  logic                   discard_valid,
  input  logic [4:0]             discard_count,

  // FIFO state
  output logic [QUEUE_COUNT-1:0] queue_closed,
  output logic                   store_full,
  output logic                   store_nearly_full,
  output logic                   store_busy,
  output logic                   close_ok,
  output logic [QUEUE_COUNT-1:0] has_complete,

  // head descriptors held by the generator
  input  logic [QUEUE_COUNT-1:0] head_valid,
  input  logic                   finish_valid,
  input  logic [QUEUE_COUNT-1:0] finish_queue,
  output logic                   load_valid,
  output logic [QUEUE_COUNT-1:0] load_queue,
  output logic [39:0]            load_line,
  output logic [5:0]             load_offset,
  output logic [6:0]             load_lines,
  output logic [6:0]             load_first_bytes,
  output logic [6:0]             load_last_bytes,
  output logic                   load_eop,
  output logic                   load_mark,
  output logic [DEST_BITS-1:0]   load_dest,
  output logic                   flush_valid,
  output logic [QUEUE_COUNT-1:0] flush_queue
);

  // The queues share the 256 words. Each queue is a list through the words,
  // and its tail is an empty word taken ahead, so that a descriptor and the
  // address of the word after it go in with one write. No queue has a limit
  // of its own: a descriptor waits only while no word is free.
  //
  // While no word is free and no packet is complete in any queue, no word
  // would ever free again. An end of packet then goes into its queue's tail
  // word itself, linked to itself, and closes the queue: the queue takes
  // nothing more until the head reaches that word, which is then kept as the
  // queue's tail again rather than freed. So every queue can hold an open
  // packet of D descriptors and still take its end of packet.
  localparam int WORDS = 256;
  localparam logic [8:0] FREE_AT_RESET = 9'(WORDS - QUEUE_COUNT);

  // stored word layout
  localparam int LINE_LSB = 0;
  localparam int OFFSET_LSB = 40;
  localparam int LINES_LSB = 46;
  localparam int FIRST_LSB = 53;
  localparam int LAST_LSB = 60;
  localparam int EOP_BIT = 67;
  localparam int MARK_BIT = 68;
  localparam int DEST_LSB = 69;
  localparam int SKIP_BIT = 76;
  localparam int NEXT_LSB = 80;
  localparam int WORD_BITS = NEXT_LSB + 8;

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_DRAIN,
    WALK_READ,
    WALK_WAIT,
    WALK_WRITE
  } walk_state_t;

  // per-queue lists and counts
  logic [7:0]             head_address [QUEUE_COUNT];
  logic [7:0]             tail_address [QUEUE_COUNT];
  logic [7:0]             fill [QUEUE_COUNT];
  logic [7:0]             complete [QUEUE_COUNT];
  logic [QUEUE_COUNT-1:0] closed;
  logic [QUEUE_COUNT-1:0] reopen;
  logic                   none_complete;
  logic                   last_word;
  logic [QUEUE_COUNT-1:0] loading;
  logic [QUEUE_COUNT-1:0] need_load;

  // free words
  logic [WORDS-1:0]       used;
  logic [WORDS-1:0]       unused;
  logic [WORDS-1:0]       lowest_unused;
  logic [7:0]             lowest_address;
  logic [7:0]             free_word;
  logic [8:0]             free_count;
  logic                   give_word;

  // lookups at arrival
  logic [QUEUE_COUNT-1:0] a1_select;
  logic [7:0]             a1_tail;
  logic                   a1_no_complete;

  // decision stage
  logic                   a2_valid;
  logic [QUEUE_COUNT-1:0] a2_select;
  logic [7:0]             a2_tail;
  logic                   a2_no_complete;
  logic                   a2_close;
  logic [7:0]             a2_fill;
  logic                   flush;
  logic                   close;
  logic [7:0]             drop_keep;
  logic [7:0]             drop_count;
  logic [127:0]           store_word;
  logic [127:0]           skip_word;

  // marking a dropped packet's words
  walk_state_t            walk_state;
  logic [QUEUE_COUNT-1:0] walk_queue;
  logic [7:0]             walk_keep;
  logic [7:0]             walk_count;
  logic [7:0]             walk_index;
  logic [7:0]             walk_address;
  logic [7:0]             walk_next;
  logic [7:0]             walk_head;
  logic                   walk_read;
  logic                   walk_write;
  logic                   walk_back;
  logic                   walk_queue_load;
  logic                   pending_valid;
  logic [QUEUE_COUNT-1:0] pending_queue;
  logic [7:0]             pending_keep;
  logic [7:0]             pending_count;

  // head loads
  logic                   load_go;
  logic [QUEUE_COUNT-1:0] load_grant;
  logic [7:0]             load_address;
  logic                   stage1_valid;
  logic [QUEUE_COUNT-1:0] stage1_queue;
  logic [7:0]             stage1_address;
  logic                   stage1_walk;
  logic                   stage2_valid;
  logic [QUEUE_COUNT-1:0] stage2_queue;
  logic [7:0]             stage2_address;
  logic                   stage2_walk;
  logic                   cancel1;
  logic                   cancel2;
  logic                   load_done;
  logic                   read_skip;

  // SRAM port
  logic                   sram_enable;
  logic                   sram_write;
  logic [7:0]             sram_address;
  logic [WORD_BITS-1:0]   sram_data;
  logic [127:0]           sram_read;

  // look up the arriving queue
  always_comb begin
    a1_tail = '0;
    a1_no_complete = 1'b0;
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      a1_select[q] = arrive_queue == 6'(q);
      if (a1_select[q]) begin
        a1_tail |= tail_address[q];
        a1_no_complete |= complete[q] == '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a2_valid <= 1'b0;
    end else begin
      a2_valid <= arrive_valid;
    end
  end

  // The checks let a descriptor through while no word is free only to close
  // its queue. A word that frees later than the arrival stage is not yet in
  // free_word, so the choice is made here.
  always_ff @(posedge clk) begin
    if (arrive_valid) begin
      a2_select <= a1_select;
      a2_tail <= a1_tail;
      a2_no_complete <= a1_no_complete;
      a2_close <= free_count == '0;
    end
  end

  assign close = store_valid & a2_close;

  // A packet with no complete packet ahead of it may hold the head or an
  // in-flight load, so a drop clears the whole queue. Otherwise its
  // descriptors are the last ones stored. Either way the dropped words are
  // marked in place and freed when the head passes them.
  assign flush = discard_valid & a2_no_complete;

  always_comb begin
    a2_fill = '0;
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      if (a2_select[q]) begin
        a2_fill |= fill[q];
      end
    end
  end

  assign walk_queue_load = load_done & ((stage2_queue & a2_select) != '0);
  assign drop_keep = flush ? '0 : a2_fill - 8'(discard_count) - 8'(walk_queue_load);
  assign drop_count = flush ? a2_fill : 8'(discard_count);

  // find the lowest free word, one cycle ahead
  // A store comes at most every other cycle, so the word that one store
  // takes is marked before the next store reads the flop.
  assign unused = ~used;
  assign lowest_unused = unused & (~unused + WORDS'(1));

  always_comb begin
    lowest_address = '0;
    for (int w = 0; w < WORDS; w++) begin
      if (lowest_unused[w]) begin
        lowest_address |= 8'(w);
      end
    end
  end

  always_ff @(posedge clk) begin
    free_word <= lowest_address;
  end

  // pack the stored words
  always_comb begin
    store_word = '0;
    store_word[LINE_LSB +: 40] = store_line;
    store_word[OFFSET_LSB +: 6] = store_offset;
    store_word[LINES_LSB +: 7] = store_lines;
    store_word[FIRST_LSB +: 7] = store_first_bytes;
    store_word[LAST_LSB +: 7] = store_last_bytes;
    store_word[EOP_BIT] = store_eop;
    store_word[MARK_BIT] = store_mark;
    store_word[DEST_LSB +: DEST_BITS] = store_dest;
    store_word[NEXT_LSB +: 8] = a2_close ? a2_tail : free_word;
  end

  always_comb begin
    skip_word = '0;
    skip_word[SKIP_BIT] = 1'b1;
    skip_word[NEXT_LSB +: 8] = walk_next;
  end

  // pick a queue whose head is empty, when no store or walk needs the port
  always_comb begin
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      need_load[q] = ~head_valid[q] & ~loading[q] & (fill[q] != '0);
    end
  end

  assign load_go = ~a2_valid & (walk_state == WALK_IDLE) & ~pending_valid & (need_load != '0);

  txg_req_arbiter #(
    .WIDTH (QUEUE_COUNT)
  ) u_load_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (need_load),
    .advance (load_go),
    .grant   (load_grant)
  );

  always_comb begin
    load_address = '0;
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      if (load_grant[q]) begin
        load_address |= head_address[q];
      end
    end
  end

  // Mark a dropped packet's words: walk the queue's list from its head past
  // the words kept, and rewrite each dropped word as a skip word that keeps
  // its link. The walk starts once no load is in flight, and loads wait for
  // its end. A second drop, from the descriptor that was already in the
  // checks, waits its turn.
  always_comb begin
    walk_head = '0;
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      if (walk_queue[q]) begin
        walk_head |= head_address[q];
      end
    end
  end

  assign walk_read = (walk_state == WALK_READ) & ~store_valid;
  assign walk_write = (walk_state == WALK_WRITE) & ~store_valid;
  assign walk_back = stage2_valid & stage2_walk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_state <= WALK_IDLE;
      pending_valid <= 1'b0;
    end else begin
      if (discard_valid && (walk_state != WALK_IDLE || pending_valid)) begin
        pending_valid <= 1'b1;
      end
      case (walk_state)
        WALK_IDLE: begin
          if (discard_valid) begin
            walk_state <= WALK_DRAIN;
          end else if (pending_valid) begin
            walk_state <= WALK_DRAIN;
            pending_valid <= 1'b0;
          end
        end
        WALK_DRAIN: begin
          if (!stage1_valid && !stage2_valid) begin
            walk_state <= (walk_count == '0) ? WALK_IDLE : WALK_READ;
          end
        end
        WALK_READ: begin
          if (walk_read) begin
            walk_state <= WALK_WAIT;
          end
        end
        WALK_WAIT: begin
          if (walk_back) begin
            walk_state <= (walk_index >= walk_keep) ? WALK_WRITE : WALK_READ;
          end
        end
        WALK_WRITE: begin
          if (walk_write) begin
            walk_state <= (walk_index == walk_keep + walk_count - 8'd1) ? WALK_IDLE : WALK_READ;
          end
        end
        default: begin
          walk_state <= WALK_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (discard_valid && walk_state == WALK_IDLE && !pending_valid) begin
      walk_queue <= a2_select;
      walk_keep <= drop_keep;
      walk_count <= drop_count;
    end else if (walk_state == WALK_IDLE && pending_valid) begin
      walk_queue <= pending_queue;
      walk_keep <= pending_keep;
      walk_count <= pending_count;
    end else if (walk_state == WALK_DRAIN && load_done && (stage2_queue & walk_queue) != '0) begin
      walk_keep <= walk_keep - 8'd1;
    end
    if (discard_valid && (walk_state != WALK_IDLE || pending_valid)) begin
      pending_queue <= a2_select;
      pending_keep <= drop_keep;
      pending_count <= drop_count;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_state == WALK_DRAIN) begin
      walk_index <= '0;
      walk_address <= walk_head;
    end else if (walk_back) begin
      walk_next <= sram_read[NEXT_LSB +: 8];
      if (walk_index < walk_keep) begin
        walk_index <= walk_index + 8'd1;
        walk_address <= sram_read[NEXT_LSB +: 8];
      end
    end else if (walk_write) begin
      walk_index <= walk_index + 8'd1;
      walk_address <= walk_next;
    end
  end

  // drive the SRAM from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      sram_enable <= store_valid | load_go | walk_read | walk_write;
      sram_write <= store_valid | walk_write;
    end
  end

  always_ff @(posedge clk) begin
    if (store_valid) begin
      sram_address <= a2_tail;
      sram_data <= store_word[WORD_BITS-1:0];
    end else if (load_go) begin
      sram_address <= load_address;
    end else if (walk_read || walk_write) begin
      sram_address <= walk_address;
      sram_data <= skip_word[WORD_BITS-1:0];
    end
  end

  txg_sram_256x128 u_sram (
    .clk     (clk),
    .ce_in   (sram_enable),
    .we_in   (sram_write),
    .addr_in (sram_address),
    .wd_in   ({(128 - WORD_BITS)'(0), sram_data}),
    .rd_out  (sram_read)
  );

  // follow each load to the head, dropping it if its queue is cleared
  assign cancel1 = flush & ((stage1_queue & a2_select) != '0);
  assign cancel2 = flush & ((stage2_queue & a2_select) != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= load_go | walk_read;
      stage2_valid <= stage1_valid & ~cancel1;
    end
  end

  always_ff @(posedge clk) begin
    stage1_queue <= load_go ? load_grant : '0;
    stage1_address <= load_address;
    stage1_walk <= walk_read;
    stage2_queue <= stage1_queue;
    stage2_address <= stage1_address;
    stage2_walk <= stage1_walk;
  end

  // A skip word moves the head on without reaching the generator.
  assign load_done = stage2_valid & ~stage2_walk & ~cancel2;
  assign read_skip = sram_read[SKIP_BIT];
  assign load_valid = load_done & ~read_skip;
  assign load_queue = stage2_queue;
  assign load_line = sram_read[LINE_LSB +: 40];
  assign load_offset = sram_read[OFFSET_LSB +: 6];
  assign load_lines = sram_read[LINES_LSB +: 7];
  assign load_first_bytes = sram_read[FIRST_LSB +: 7];
  assign load_last_bytes = sram_read[LAST_LSB +: 7];
  assign load_eop = sram_read[EOP_BIT];
  assign load_mark = sram_read[MARK_BIT];
  assign load_dest = sram_read[DEST_LSB +: DEST_BITS];

  assign flush_valid = flush;
  assign flush_queue = a2_select;

  // take a word for each store, give back each word the head has left
  // The head reaching a closed queue's last word keeps it as the tail.
  // Only a closed queue's last word links to itself.
  assign last_word = sram_read[NEXT_LSB +: 8] == stage2_address;
  assign reopen = (load_done & last_word) ? stage2_queue & closed : '0;

  assign give_word = load_done & (reopen == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int w = 0; w < WORDS; w++) begin
        used[w] <= w < QUEUE_COUNT;
      end
      free_count <= FREE_AT_RESET;
    end else begin
      for (int w = 0; w < WORDS; w++) begin
        if (store_valid && !a2_close && free_word == 8'(w)) begin
          used[w] <= 1'b1;
        end else if (give_word && stage2_address == 8'(w)) begin
          used[w] <= 1'b0;
        end
      end
      case ({store_valid && !a2_close, give_word})
        2'b10:   free_count <= free_count - 9'd1;
        2'b01:   free_count <= free_count + 9'd1;
        default: free_count <= free_count;
      endcase
    end
  end

  // update the lists and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        head_address[q] <= 8'(q);
        tail_address[q] <= 8'(q);
        fill[q] <= '0;
      end
      closed <= '0;
    end else begin
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        if (store_valid && !a2_close && a2_select[q]) begin
          tail_address[q] <= free_word;
        end
        if (close && a2_select[q]) begin
          closed[q] <= 1'b1;
        end else if (reopen[q]) begin
          closed[q] <= 1'b0;
        end
        if (load_done && stage2_queue[q]) begin
          head_address[q] <= sram_read[NEXT_LSB +: 8];
        end
        case ({store_valid && a2_select[q], load_done && stage2_queue[q]})
          2'b10:   fill[q] <= fill[q] + 8'd1;
          2'b01:   fill[q] <= fill[q] - 8'd1;
          default: fill[q] <= fill[q];
        endcase
      end
    end
  end

  // mark the queues with a load in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= '0;
    end else begin
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        if (flush && a2_select[q]) begin
          loading[q] <= 1'b0;
        end else if (load_go && load_grant[q]) begin
          loading[q] <= 1'b1;
        end else if (load_done && stage2_queue[q]) begin
          loading[q] <= 1'b0;
        end
      end
    end
  end

  // count the complete packets held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        complete[q] <= '0;
      end
    end else begin
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        if (store_valid && store_eop && a2_select[q] && !(finish_valid && finish_queue[q])) begin
          complete[q] <= complete[q] + 8'd1;
        end else if (finish_valid && finish_queue[q] && !(store_valid && store_eop && a2_select[q])) begin
          complete[q] <= complete[q] - 8'd1;
        end
      end
    end
  end

  // report the FIFO state
  always_comb begin
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      has_complete[q] = complete[q] != '0;
    end
  end

  assign queue_closed = closed;
  assign store_full = free_count == '0;
  assign store_nearly_full = free_count <= 9'd1;
  assign store_busy = (walk_state != WALK_IDLE) | pending_valid | discard_valid;
  // The count is a cycle old, so an end of packet that takes the last word
  // does not yet count; the queue that closes behind it then drains anyway.
  assign close_ok = store_full & none_complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      none_complete <= 1'b1;
    end else begin
      none_complete <= has_complete == '0;
    end
  end

endmodule
