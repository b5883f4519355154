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
  output logic [QUEUE_COUNT-1:0] fifo_full,
  output logic [QUEUE_COUNT-1:0] fifo_nearly_full,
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

  localparam int FIFO_WORDS = 256 / QUEUE_COUNT;
  localparam logic [4:0] FILL_LIMIT = 5'(FIFO_WORDS);
  localparam logic [4:0] FILL_NEARLY = 5'(FIFO_WORDS - 1);
  localparam logic [7:0] WORDS = 8'(FIFO_WORDS);

  // stored word layout
  localparam int LINE_LSB = 0;
  localparam int OFFSET_LSB = 40;
  localparam int LINES_LSB = 46;
  localparam int FIRST_LSB = 53;
  localparam int LAST_LSB = 60;
  localparam int EOP_BIT = 67;
  localparam int MARK_BIT = 68;
  localparam int DEST_LSB = 69;

  function automatic logic [7:0] fifo_base(int q);
    return 8'(q * FIFO_WORDS);
  endfunction

  function automatic logic [7:0] fifo_top(int q);
    return 8'(q * FIFO_WORDS + FIFO_WORDS - 1);
  endfunction

  // per-queue pointers and counts
  logic [7:0]             write_address [QUEUE_COUNT];
  logic [7:0]             read_address [QUEUE_COUNT];
  logic [7:0]             read_next [QUEUE_COUNT];
  logic [4:0]             fill [QUEUE_COUNT];
  logic [4:0]             complete [QUEUE_COUNT];
  logic [QUEUE_COUNT-1:0] loading;
  logic [QUEUE_COUNT-1:0] need_load;

  // lookups at arrival
  logic [QUEUE_COUNT-1:0] a1_select;
  logic [7:0]             a1_write_address;
  logic [7:0]             a1_base;
  logic [7:0]             a1_top;
  logic                   a1_no_complete;

  // decision stage
  logic                   a2_valid;
  logic [QUEUE_COUNT-1:0] a2_select;
  logic [7:0]             a2_write_address;
  logic [7:0]             a2_base;
  logic [7:0]             a2_top;
  logic                   a2_no_complete;
  logic [4:0]             a2_fill;
  logic                   flush;
  logic                   rewind;
  logic [7:0]             write_next;
  logic [7:0]             ring_index;
  logic [7:0]             rewind_back;
  logic [7:0]             rewind_address;
  logic [127:0]           store_word;

  // head loads
  logic                   load_go;
  logic [QUEUE_COUNT-1:0] load_grant;
  logic [7:0]             load_address;
  logic                   stage1_valid;
  logic [QUEUE_COUNT-1:0] stage1_queue;
  logic                   stage2_valid;
  logic [QUEUE_COUNT-1:0] stage2_queue;
  logic                   cancel1;
  logic                   cancel2;

  // SRAM port
  logic                   sram_enable;
  logic                   sram_write;
  logic [7:0]             sram_address;
  logic [127:0]           sram_data;
  logic [127:0]           sram_read;

  // look up the arriving queue
  always_comb begin
    a1_write_address = '0;
    a1_base = '0;
    a1_top = '0;
    a1_no_complete = 1'b0;
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      a1_select[q] = arrive_queue == 6'(q);
      if (a1_select[q]) begin
        a1_write_address |= write_address[q];
        a1_base |= fifo_base(q);
        a1_top |= fifo_top(q);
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

  always_ff @(posedge clk) begin
    if (arrive_valid) begin
      a2_select <= a1_select;
      a2_write_address <= a1_write_address;
      a2_base <= a1_base;
      a2_top <= a1_top;
      a2_no_complete <= a1_no_complete;
    end
  end

  // A packet with no complete packet ahead of it may hold the head or an
  // in-flight load, so a drop clears the whole queue. Otherwise all of its
  // descriptors are still in the SRAM and the write pointer steps back.
  assign flush = discard_valid & a2_no_complete;
  assign rewind = discard_valid & ~a2_no_complete;

  always_comb begin
    a2_fill = '0;
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      if (a2_select[q]) begin
        a2_fill |= fill[q];
      end
    end
  end

  // step the write pointer
  assign write_next = (a2_write_address == a2_top) ? a2_base : a2_write_address + 8'd1;
  assign ring_index = a2_write_address - a2_base;
  assign rewind_back = a2_write_address - {3'd0, discard_count};
  assign rewind_address = (ring_index < {3'd0, discard_count}) ? rewind_back + WORDS : rewind_back;

  // pack the stored word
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
  end

  // pick a queue whose head is empty, when no store needs the port
  always_comb begin
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      need_load[q] = ~head_valid[q] & ~loading[q] & (fill[q] != '0);
      read_next[q] = (read_address[q] == fifo_top(q)) ? fifo_base(q) : read_address[q] + 8'd1;
    end
  end

  assign load_go = ~a2_valid & (need_load != '0);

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
        load_address |= read_address[q];
      end
    end
  end

  // drive the SRAM from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      sram_enable <= store_valid | load_go;
      sram_write <= store_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (store_valid) begin
      sram_address <= a2_write_address;
      sram_data <= store_word;
    end else if (load_go) begin
      sram_address <= load_address;
    end
  end

  txg_sram_256x128 u_sram (
    .clk     (clk),
    .ce_in   (sram_enable),
    .we_in   (sram_write),
    .addr_in (sram_address),
    .wd_in   (sram_data),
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
      stage1_valid <= load_go;
      stage2_valid <= stage1_valid & ~cancel1;
    end
  end

  always_ff @(posedge clk) begin
    stage1_queue <= load_grant;
    stage2_queue <= stage1_queue;
  end

  assign load_valid = stage2_valid & ~cancel2;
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

  // update the pointers and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        write_address[q] <= fifo_base(q);
        read_address[q] <= fifo_base(q);
        fill[q] <= '0;
      end
    end else begin
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        if (flush && a2_select[q]) begin
          write_address[q] <= read_address[q];
          fill[q] <= '0;
        end else if (rewind && a2_select[q]) begin
          write_address[q] <= rewind_address;
          fill[q] <= a2_fill - discard_count;
        end else if (store_valid && a2_select[q]) begin
          write_address[q] <= write_next;
          fill[q] <= fill[q] + 5'd1;
        end else if (load_go && load_grant[q]) begin
          read_address[q] <= read_next[q];
          fill[q] <= fill[q] - 5'd1;
        end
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
        end else if (load_valid && stage2_queue[q]) begin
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
          complete[q] <= complete[q] + 5'd1;
        end else if (finish_valid && finish_queue[q] && !(store_valid && store_eop && a2_select[q])) begin
          complete[q] <= complete[q] - 5'd1;
        end
      end
    end
  end

  // report the FIFO state
  always_comb begin
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      fifo_full[q] = fill[q] >= FILL_LIMIT;
      fifo_nearly_full[q] = fill[q] >= FILL_NEARLY;
      has_complete[q] = complete[q] != '0;
    end
  end

endmodule
