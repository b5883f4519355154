// Line-request generator
module txg_req_gen
  import txg_pkg::SLICES, txg_pkg::DEST_BITS, txg_pkg::SLOT_BITS;
#(
  parameter int QUEUES_PER_SLICE = txg_pkg::QUEUES_PER_SLICE,
  localparam int QUEUE_COUNT = SLICES * QUEUES_PER_SLICE
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   enable,

  // head loads and clears from the descriptor store
  input  logic                   load_valid,
  input  logic [QUEUE_COUNT-1:0] load_queue,
  input  logic [39:0]            load_line,
  input  logic [5:0]             load_offset,
  input  logic [6:0]             load_lines,
  input  logic [6:0]             load_first_bytes,
  input  logic [6:0]             load_last_bytes,
  input  logic                   load_eop,
  input  logic                   load_mark,
  input  logic [DEST_BITS-1:0]   load_dest,
  input  logic                   flush_valid,
  input  logic [QUEUE_COUNT-1:0] flush_queue,
  input  logic [QUEUE_COUNT-1:0] has_complete,
  output logic [QUEUE_COUNT-1:0] head_valid,
  output logic                   finish_valid,
  output logic [QUEUE_COUNT-1:0] finish_queue,

  // ring credits returned by the slices
  input  logic [QUEUE_COUNT-1:0] free_queue,

  // D2H credits
  input  logic                   credit_available,
  output logic                   credit_reserve,
  output logic                   credit_refund,

  // reissues
  input  logic                   reissue_ready,
  input  logic [9:0]             reissue_tag,
  output logic                   reissue_take,
  input  logic                   retry_waiting,

  // allocation records
  output logic [SLICES-1:0]      alloc_valid,
  output logic [SLOT_BITS-1:0]   alloc_slot,
  output logic [5:0]             alloc_offset,
  output logic [6:0]             alloc_bytes,
  output logic                   alloc_eop,
  output logic [DEST_BITS-1:0]   alloc_dest,
  output logic                   alloc_mark,

  // requests to the address table and the D2H channel
  output logic                   issue_valid,
  output logic                   issue_write,
  output logic [9:0]             issue_tag,
  output logic [39:0]            issue_line,
  output logic [5:0]             issue_queue,

  output logic                   quiet
);

  localparam int RING_SLOTS = 256 / QUEUES_PER_SLICE;
  localparam logic [6:0] CREDIT_FULL = 7'(RING_SLOTS);

  function automatic logic [7:0] ring_base(int q);
    return 8'((q / SLICES) * RING_SLOTS);
  endfunction

  function automatic logic [7:0] ring_top(int q);
    return 8'((q / SLICES) * RING_SLOTS + RING_SLOTS - 1);
  endfunction

  // head descriptor of every queue
  logic [39:0]            head_line [QUEUE_COUNT];
  logic [5:0]             head_offset [QUEUE_COUNT];
  logic [6:0]             head_lines [QUEUE_COUNT];
  logic [6:0]             head_first_bytes [QUEUE_COUNT];
  logic [6:0]             head_last_bytes [QUEUE_COUNT];
  logic [DEST_BITS-1:0]   head_dest [QUEUE_COUNT];
  logic [QUEUE_COUNT-1:0] head_first;
  logic [QUEUE_COUNT-1:0] head_eop;
  logic [QUEUE_COUNT-1:0] head_mark;

  // packet and ring of every queue
  logic [QUEUE_COUNT-1:0] active;
  logic [DEST_BITS-1:0]   packet_dest [QUEUE_COUNT];
  logic [6:0]             ring_credit [QUEUE_COUNT];
  logic [7:0]             tail [QUEUE_COUNT];

  // pick stage
  logic [QUEUE_COUNT-1:0] eligible;
  logic [QUEUE_COUNT-1:0] open;
  logic [QUEUE_COUNT-1:0] turn;
  logic [QUEUE_COUNT-1:0] turn_next;
  logic [QUEUE_COUNT-1:0] request;
  logic                   issue_start;
  logic [QUEUE_COUNT-1:0] grant;
  logic [5:0]             grant_index;
  logic                   issue_new;

  // generate stage
  logic                   line_valid;
  logic [QUEUE_COUNT-1:0] select;
  logic [5:0]             select_index;
  logic                   retry_valid;
  logic [9:0]             retry_tag;
  logic [39:0]            pick_line;
  logic [5:0]             pick_offset;
  logic [6:0]             pick_lines;
  logic [6:0]             pick_first_bytes;
  logic [6:0]             pick_last_bytes;
  logic [DEST_BITS-1:0]   pick_dest;
  logic                   pick_first;
  logic                   pick_eop;
  logic                   pick_mark;
  logic                   pick_active;
  logic [DEST_BITS-1:0]   pick_packet_dest;
  logic [7:0]             pick_tail;
  logic [7:0]             pick_base;
  logic [7:0]             pick_top;
  logic                   last_line;
  logic                   packet_end;
  logic [6:0]             line_bytes;
  logic [5:0]             line_offset;
  logic [7:0]             previous_slot;
  logic [7:0]             next_tail;
  logic [7:0]             line_slot;
  logic [DEST_BITS-1:0]   line_dest;
  logic [1:0]             line_slice;
  logic                   ring_quiet;

  // find the queues that can send a line next cycle
  always_comb begin
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      if (select[q]) begin
        eligible[q] = head_valid[q] & has_complete[q] & (active[q] | enable) & ~head_mark[q] & (head_lines[q] >= 7'd2) & (ring_credit[q] >= 7'd2);
      end else begin
        eligible[q] = head_valid[q] & has_complete[q] & (active[q] | enable) & (head_mark[q] | (ring_credit[q] != '0));
      end
    end
  end

  // find the packets still open after the line in the generate stage
  always_comb begin
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      open[q] = select[q] ? ~(head_mark[q] | (head_eop[q] & (head_lines[q] == 7'd1))) : active[q];
    end
  end

  // The turn stays with one open packet until it ends, so that its reads
  // leave close together and the packet completes soon after its head line.
  // Other queues take only the cycles in which it waits for its next buffer.
  always_comb begin
    turn_next = turn & open;
    if (turn_next == '0) begin
      for (int q = QUEUE_COUNT - 1; q >= 0; q--) begin
        if (open[q]) begin
          turn_next = '0;
          turn_next[q] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else begin
      turn <= turn_next;
    end
  end

  // serve the turn, then other open packets, then new packets
  assign request = (turn_next & eligible) != '0 ? turn_next & eligible
                 : (open & eligible) != '0 ? open & eligible : eligible;

  // The pointer moves only when a packet starts, so that packets start in
  // queue order however their lines interleave.
  assign issue_start = issue_new & ((open & eligible) == '0);

  // The line in the generate stage is not yet in the queue's state, so that
  // queue is offered again only if its head and ring outlast one more line.
  txg_req_arbiter #(
    .WIDTH (QUEUE_COUNT)
  ) u_queue_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .advance (issue_start),
    .grant   (grant)
  );

  always_comb begin
    grant_index = '0;
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      if (grant[q]) begin
        grant_index |= 6'(q);
      end
    end
  end

  // reissues go first and take the last credit
  assign reissue_take = reissue_ready & credit_available;
  assign issue_new = (eligible != '0) & credit_available & ~reissue_ready & ~retry_waiting;
  assign credit_reserve = reissue_take | issue_new;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      select <= '0;
      retry_valid <= 1'b0;
    end else begin
      line_valid <= issue_new;
      select <= issue_new ? grant : '0;
      retry_valid <= reissue_take;
    end
  end

  always_ff @(posedge clk) begin
    select_index <= grant_index;
    retry_tag <= reissue_tag;
  end

  // read the picked queue's head
  always_comb begin
    pick_line = '0;
    pick_offset = '0;
    pick_lines = '0;
    pick_first_bytes = '0;
    pick_last_bytes = '0;
    pick_dest = '0;
    pick_first = 1'b0;
    pick_eop = 1'b0;
    pick_mark = 1'b0;
    pick_active = 1'b0;
    pick_packet_dest = '0;
    pick_tail = '0;
    pick_base = '0;
    pick_top = '0;
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      if (select[q]) begin
        pick_line |= head_line[q];
        pick_offset |= head_offset[q];
        pick_lines |= head_lines[q];
        pick_first_bytes |= head_first_bytes[q];
        pick_last_bytes |= head_last_bytes[q];
        pick_dest |= head_dest[q];
        pick_first |= head_first[q];
        pick_eop |= head_eop[q];
        pick_mark |= head_mark[q];
        pick_active |= active[q];
        pick_packet_dest |= packet_dest[q];
        pick_tail |= tail[q];
        pick_base |= ring_base(q);
        pick_top |= ring_top(q);
      end
    end
  end

  // cut the line out of the buffer
  assign last_line = pick_lines == 7'd1;
  assign packet_end = pick_mark | (last_line & pick_eop);
  assign line_offset = pick_first ? pick_offset : '0;
  assign line_dest = pick_active ? pick_packet_dest : pick_dest;
  assign line_slice = select_index[1:0];

  always_comb begin
    if (pick_first) begin
      line_bytes = pick_first_bytes;
    end else if (last_line) begin
      line_bytes = pick_last_bytes;
    end else begin
      line_bytes = 7'd64;
    end
  end

  // take the tail slot, or name the last one for a mark
  assign previous_slot = (pick_tail == pick_base) ? pick_top : pick_tail - 8'd1;
  assign next_tail = (pick_tail == pick_top) ? pick_base : pick_tail + 8'd1;
  assign line_slot = pick_mark ? previous_slot : pick_tail;

  assign finish_valid = line_valid & packet_end;
  assign finish_queue = select;

  // send the allocation record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        alloc_valid[s] <= line_valid & (line_slice == 2'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_valid) begin
      alloc_slot <= line_slot;
      alloc_offset <= pick_mark ? '0 : line_offset;
      alloc_bytes <= pick_mark ? '0 : line_bytes;
      alloc_eop <= packet_end;
      alloc_dest <= line_dest;
      alloc_mark <= pick_mark;
    end
  end

  // pass the request on, except for a mark
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      credit_refund <= 1'b0;
    end else begin
      issue_valid <= (line_valid & ~pick_mark) | retry_valid;
      credit_refund <= line_valid & pick_mark;
    end
  end

  always_ff @(posedge clk) begin
    issue_write <= ~retry_valid;
    issue_tag <= retry_valid ? retry_tag : {line_slice, line_slot};
    issue_line <= pick_line;
    issue_queue <= select_index;
  end

  // advance the head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= '0;
    end else begin
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        if (flush_valid && flush_queue[q]) begin
          head_valid[q] <= 1'b0;
        end else if (load_valid && load_queue[q]) begin
          head_valid[q] <= 1'b1;
        end else if (line_valid && select[q] && (last_line || pick_mark)) begin
          head_valid[q] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      if (load_valid && load_queue[q]) begin
        head_line[q] <= load_line;
        head_offset[q] <= load_offset;
        head_lines[q] <= load_lines;
        head_first_bytes[q] <= load_first_bytes;
        head_last_bytes[q] <= load_last_bytes;
        head_dest[q] <= load_dest;
        head_first[q] <= 1'b1;
        head_eop[q] <= load_eop;
        head_mark[q] <= load_mark;
      end else if (line_valid && select[q]) begin
        head_line[q] <= pick_line + 40'd1;
        head_lines[q] <= pick_lines - 7'd1;
        head_first[q] <= 1'b0;
      end
    end
  end

  // track the packet and its ring
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        ring_credit[q] <= CREDIT_FULL;
        tail[q] <= ring_base(q);
      end
      active <= '0;
    end else begin
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        if (line_valid && select[q] && !pick_mark) begin
          ring_credit[q] <= ring_credit[q] - {6'd0, ~free_queue[q]};
          tail[q] <= next_tail;
        end else begin
          ring_credit[q] <= ring_credit[q] + {6'd0, free_queue[q]};
        end
        if (line_valid && select[q]) begin
          active[q] <= ~packet_end;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      if (line_valid && select[q] && !pick_active) begin
        packet_dest[q] <= pick_dest;
      end
    end
  end

  // report when every slot is back and no packet is open
  always_comb begin
    ring_quiet = 1'b1;
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      ring_quiet &= (ring_credit[q] == CREDIT_FULL) & ~active[q];
    end
  end

  assign quiet = ring_quiet & ~line_valid & ~retry_valid;

endmodule
