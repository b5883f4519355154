// TXG top-level testbench
module txg_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import txg_pkg::*;

  // sizes
  localparam int NQ    = QUEUES;
  localparam int QUEUE_IDS = 64;
  localparam int R     = RING;
  localparam int D     = FIFO_DEPTH;
  localparam int FREE_WORDS = 256 - NQ;
  localparam int TAGS  = 1 << TAG_BITS;
  localparam int WHEEL = 1024;
  localparam longint unsigned ADDR_SPAN = 64'd1 << ADDR_BITS;

  // register map
  localparam logic [11:0] A_CTRL   = 12'h000;
  localparam logic [11:0] A_ENGINE = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_ID     = 12'h00C;
  localparam logic [11:0] A_COUNT0 = 12'h010;
  localparam logic [31:0] ID_VALUE = {8'd0, 8'(D), 8'(R), 8'(QUEUES_PER_SLICE)};

  // counters, in address order
  localparam int CNT_QUEUE   = 0;
  localparam int CNT_LONG    = 1;
  localparam int CNT_EMPTY   = 2;
  localparam int CNT_ENGINE  = 3;
  localparam int CNT_STRAY   = 4;
  localparam int CNT_RETRIES = 5;
  localparam int CNT_PACKETS = 6;
  localparam int COUNTERS    = 7;
  string counter_name [COUNTERS] = '{"DROP_QUEUE", "DROP_LONG", "DROP_EMPTY", "DROP_ENGINE",
                                     "DROP_STRAY", "RETRIES", "PACKETS"};

  // tag states in the link
  localparam int TAG_FREE  = 0;
  localparam int TAG_OUT   = 1;
  localparam int TAG_RETRY = 2;

  // random streams
  localparam int RS_MAIN   = 0;
  localparam int RS_LINK   = 1;
  localparam int RS_SOURCE = 2;
  localparam int RS_SINK   = 3;
  localparam int RS_NOISE  = 4;

  // ports

  logic                  core_clk    = 1'b0;
  logic                  core_rst_n  = 1'b1;
  logic                  apb_clk     = 1'b0;
  logic                  apb_rst_n   = 1'b1;
  logic                  scan_en     = 1'b0;
  logic                  test_mode   = 1'b0;
  logic [ALL_CHAINS-1:0] scan_in     = '0;
  logic [ALL_CHAINS-1:0] scan_out;
  logic                  h2d_valid   = 1'b0;
  logic [TAG_BITS-1:0]   h2d_tag     = '0;
  logic                  h2d_retry   = 1'b0;
  logic [LINE_BITS-1:0]  h2d_data    = '0;
  logic                  d2h_valid;
  logic [ADDR_BITS-1:0]  d2h_addr;
  logic [TAG_BITS-1:0]   d2h_tag;
  logic                  d2h_crd_rtn = 1'b0;
  logic                  desc_valid  = 1'b0;
  logic                  desc_ready;
  logic [127:0]          desc_data   = '0;
  logic                  tx_tvalid;
  logic                  tx_tready   = 1'b0;
  logic [LINE_BITS-1:0]  tx_tdata;
  logic [KEEP_BITS-1:0]  tx_tkeep;
  logic                  tx_tlast;
  logic [DEST_BITS-1:0]  tx_tdest;
  logic                  apb_psel    = 1'b0;
  logic                  apb_penable = 1'b0;
  logic                  apb_pwrite  = 1'b0;
  logic [11:0]           apb_paddr   = '0;
  logic [31:0]           apb_pwdata  = '0;
  logic [31:0]           apb_prdata;
  logic                  apb_pready;
  logic                  apb_pslverr;

  txg_top dut (.*);

  // run control and reporting

  string   test_name = "";
  real     period_ns = 1.041667;
  longint  cycle     = 0;
  longint unsigned rng_state [5] = '{64'h1, 64'h2, 64'h3, 64'h4, 64'h5};

  function automatic void fail(string message);
    $display("BENCH FAIL %s (cycle %0d, %0t)", message, cycle, $realtime);
    $fatal(1, "%s", message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  function automatic int unsigned rnd(int stream);
    longint unsigned x;
    x = rng_state[stream];
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    rng_state[stream] = x;
    return x[63:32];
  endfunction

  function automatic int urange(int stream, int low, int high);
    if (high <= low) return low;
    return low + int'(rnd(stream) % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(int stream, int per_mille);
    return (rnd(stream) % 1000) < unsigned'(per_mille);
  endfunction

  function automatic logic [LINE_BITS-1:0] noise_line();
    logic [LINE_BITS-1:0] v;
    for (int i = 0; i < LINE_BITS / 32; i++) v[32*i +: 32] = rnd(RS_NOISE);
    return v;
  endfunction

  // clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.041667;
    #0.25;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // apb_clk runs at 100 MHz with a phase unrelated to core_clk
  initial begin
    #3.37;
    forever #5.0 apb_clk = ~apb_clk;
  end

  // host memory and descriptors

  function automatic logic [7:0] host_byte(longint unsigned address);
    longint unsigned x;
    x = (address ^ (address >> 29)) * 64'hBF58476D1CE4E5B9;
    return x[63:56] ^ x[39:32];
  endfunction

  function automatic logic [LINE_BITS-1:0] host_line(longint unsigned address);
    logic [LINE_BITS-1:0] v;
    for (int k = 0; k < 64; k++) v[8*k +: 8] = host_byte(address + longint'(k));
    return v;
  endfunction

  function automatic int buffer_lines(longint unsigned address, int length);
    if (length == 0) return 0;
    return (int'(address[5:0]) + length + 63) / 64;
  endfunction

  // put noise on the reserved bits, which the engine ignores
  function automatic logic [127:0] make_desc(longint unsigned address, int length, int queue, bit eop,
                                             logic [3:0] dest);
    logic [127:0] d;
    d = {rnd(RS_NOISE), rnd(RS_NOISE), rnd(RS_NOISE), rnd(RS_NOISE)};
    d[45:0]   = address[45:0];
    d[63:48]  = length[15:0];
    d[69:64]  = queue[5:0];
    d[72]     = eop;
    d[79:76]  = dest;
    return d;
  endfunction

  function automatic longint unsigned random_line_address();
    longint unsigned a;
    a = {rnd(RS_MAIN), rnd(RS_MAIN)};
    a = a % (ADDR_SPAN - 64'd65536);
    return a & ~64'h3F;
  endfunction

  class source_packet;
    int             queue;
    logic [3:0]     dest;
    logic [127:0]   desc[$];
    int             cursor;
    int             lines;
    int             bytes;
    bit             probe;
  endclass

  class expected_packet;
    int                 queue;
    logic [3:0]         dest;
    longint unsigned    address[$];
    int                 length[$];
    int                 bytes;
    int                 lines;
    int                 descs;
    int                 arrived;
    longint             complete_cycle;
  endclass

  function automatic source_packet new_packet(int queue);
    source_packet p = new;
    p.queue  = queue;
    p.dest   = 4'(rnd(RS_MAIN));
    p.cursor = 0;
    p.lines  = 0;
    p.bytes  = 0;
    p.probe  = 0;
    return p;
  endfunction

  // give later descriptors another dest, since only the first one counts
  function automatic void add_buffer(source_packet p, longint unsigned address, int length, bit eop);
    logic [3:0] dest;
    dest = (p.desc.size() == 0) ? p.dest : 4'(rnd(RS_MAIN));
    p.desc.push_back(make_desc(address, length, p.queue, eop, dest));
    p.lines += buffer_lines(address, length);
    p.bytes += length;
  endfunction

  function automatic void add_random_buffer(source_packet p, int lines, int offset, int length, bit eop);
    longint unsigned a;
    a = random_line_address() + longint'(offset);
    if (length < 0) length = lines * 64 - offset;
    add_buffer(p, a, length, eop);
  endfunction

  // whole aligned lines, two to eight per buffer
  function automatic source_packet aligned_packet(int queue, int max_lines);
    source_packet p = new_packet(queue);
    int buffers = urange(RS_MAIN, 1, 3);
    for (int b = 0; b < buffers; b++) begin
      int lines = urange(RS_MAIN, 2, 8);
      if (p.lines + lines > max_lines) break;
      add_random_buffer(p, lines, 0, lines * 64, 1'b0);
    end
    if (p.desc.size() == 0) add_random_buffer(p, 2, 0, 128, 1'b0);
    p.desc[p.desc.size() - 1][72] = 1'b1;
    return p;
  endfunction

  // random offsets and lengths within the ring
  function automatic source_packet random_packet(int queue, int max_lines, int max_buffers);
    source_packet p = new_packet(queue);
    int buffers = urange(RS_MAIN, 1, max_buffers);
    for (int b = 0; b < buffers; b++) begin
      int offset = chance(RS_MAIN, 300) ? 0 : urange(RS_MAIN, 0, 63);
      int length = chance(RS_MAIN, 200) ? urange(RS_MAIN, 1, 64) : urange(RS_MAIN, 1, 700);
      longint unsigned a = random_line_address() + longint'(offset);
      if (p.lines + buffer_lines(a, length) > max_lines) break;
      add_buffer(p, a, length, 1'b0);
    end
    if (p.desc.size() == 0) add_random_buffer(p, 1, 5, 40, 1'b0);
    if (chance(RS_MAIN, 100) && p.desc.size() < D + 1) add_buffer(p, random_line_address(), 0, 1'b1);
    else p.desc[p.desc.size() - 1][72] = 1'b1;
    return p;
  endfunction

  // engine model of the descriptors taken

  typedef struct {
    longint unsigned address;
    bit              first;
    expected_packet  packet;
  } line_t;

  expected_packet open_packet   [NQ];
  int             open_descs    [NQ];
  int             open_lines    [NQ];
  bit             discarding    [NQ];
  int             expected_count [COUNTERS];

  // The simulator pops from an unloaded copy of the element when a queue
  // array's size is not a power of two, so these arrays span every queue
  // number of the descriptor field.
  expected_packet expected      [QUEUE_IDS][$];
  line_t          pending_lines [QUEUE_IDS][$];

  bit   enable_allowed = 0;
  int   engine_number  = 0;
  int   desc_taken     = 0;
  int   last_taken_queue = 0;
  int   packets_seen   = 0;

  function automatic void model_reset();
    for (int q = 0; q < NQ; q++) begin
      open_packet[q] = null;
      open_descs[q]  = 0;
      open_lines[q]  = 0;
      discarding[q]  = 0;
      expected[q].delete();
      pending_lines[q].delete();
    end
    for (int i = 0; i < COUNTERS; i++) expected_count[i] = 0;
    enable_allowed = 0;
    engine_number  = 0;
  endfunction

  function automatic void model_descriptor(logic [127:0] d);
    longint unsigned address = 64'(d[45:0]);
    int length = int'(d[63:48]);
    int queue  = int'(d[69:64]);
    bit eop    = d[72];
    int lines;
    expected_packet p;

    if (queue >= NQ) begin
      expected_count[CNT_QUEUE]++;
      return;
    end

    if (discarding[queue]) begin
      if (eop) discarding[queue] = 0;
      return;
    end

    if (length == 0 && !eop) begin
      expected_count[CNT_EMPTY]++;
      return;
    end

    if (open_packet[queue] == null) begin
      p = new;
      p.queue = queue;
      p.dest  = d[79:76];
      p.bytes = 0;
      p.lines = 0;
      p.descs = 0;
      p.arrived = 0;
      p.complete_cycle = -1;
      open_packet[queue] = p;
      open_descs[queue] = 0;
      open_lines[queue] = 0;
    end
    p = open_packet[queue];
    lines = buffer_lines(address, length);
    open_descs[queue]++;
    open_lines[queue] += lines;

    // A D + 1th descriptor without end of packet already makes the packet too long.
    if (open_descs[queue] > (eop ? D + 1 : D) || open_lines[queue] > R) begin
      expected_count[CNT_LONG]++;
      open_packet[queue] = null;
      discarding[queue] = !eop;
      return;
    end

    if (length != 0) begin
      p.address.push_back(address);
      p.length.push_back(length);
      p.bytes += length;
      p.lines += lines;
    end
    p.descs++;

    if (eop) begin
      open_packet[queue] = null;
      if (p.bytes == 0) begin
        expected_count[CNT_EMPTY]++;
        return;
      end
      expected[queue].push_back(p);
      foreach (p.address[b]) begin
        longint unsigned first_line = p.address[b] & ~64'h3F;
        for (int i = 0; i < buffer_lines(p.address[b], p.length[b]); i++) begin
          line_t l;
          l.address = first_line + 64'(64 * i);
          l.first   = (b == 0 && i == 0);
          l.packet  = p;
          pending_lines[queue].push_back(l);
        end
      end
    end
  endfunction

  function automatic void expected_beat(expected_packet p, int beat, output logic [LINE_BITS-1:0] data,
                                        output logic [KEEP_BITS-1:0] keep, output bit last);
    int start = 64 * beat;
    int position = 0;
    data = '0;
    keep = '0;
    foreach (p.length[b]) begin
      int low  = (start > position) ? start : position;
      int high = (start + 64 < position + p.length[b]) ? start + 64 : position + p.length[b];
      for (int j = low; j < high; j++) begin
        data[8 * (j - start) +: 8] = host_byte(p.address[b] + longint'(j - position));
        keep[j - start] = 1'b1;
      end
      position += p.length[b];
    end
    last = (start + 64 >= p.bytes);
  endfunction

  // model configuration, set by the runs

  int cfg_delay_min   = 4;
  int cfg_delay_max   = 40;
  int cfg_credit_pool = 64;
  int cfg_credit_pm   = 1000;
  int cfg_credit_wait = 16;
  int cfg_retry_pm    = 0;
  int cfg_storm_pm    = 0;
  int cfg_storm_max   = 0;
  bit cfg_hold        = 0;
  int cfg_hold_release = 0;
  int cfg_hold_gap    = 1;
  bit cfg_hold_retry  = 0;
  // with cfg_hold clear, the read of this address alone is held
  longint unsigned cfg_hold_address = '1;
  bit cfg_banks       = 0;
  int cfg_bank_slice  = 0;
  int cfg_wrong_pm    = 0;
  bit cfg_wrong_live  = 0;
  int cfg_stray_pm    = 0;
  bit stray_queue [NQ] = '{default: 1'b0};
  int cfg_ready_pm    = 1000;
  int cfg_stall_pm    = 0;
  int cfg_stall_min   = 20;
  int cfg_stall_max   = 200;
  int cfg_gap_pm      = 0;
  int cfg_interleave  = 1;

  // core-domain state shared by the models

  bit     reset_seen    = 0;
  bit     in_reset      = 0;
  longint release_cycle = -1000;
  bit     judge         = 0;
  int     core_resets   = 0;

  // link
  int              tag_state [TAGS];
  longint unsigned tag_address [TAGS];
  int              tag_force [TAGS];
  expected_packet  tag_packet [TAGS];
  longint          tag_since [TAGS];
  int              wheel [WHEEL][$];
  int              ready_list [$];
  int              hold_list [$];
  longint          hold_last = -1000;
  int              ring_next [NQ];
  int              credit_mirror = 0;
  int              credits_owed  = 0;
  int              credit_pool   = 0;
  int              outstanding   = 0;
  int              retries_sent  = 0;
  int              injected      = 0;
  longint          requests_seen = 0;
  longint          first_response_cycle = -1;
  int              bank_target   = 0;
  int              d2h_tag_last  = 0;
  longint          reissues_seen = 0;
  longint          longest_retry_wait = 0;

  typedef struct {
    int     tag;
    longint since;
    longint reissues;
  } retry_t;
  retry_t retry_fifo [$];

  // source
  source_packet src_fifo [$];
  source_packet src_active [$];
  source_packet src_current = null;
  event         probe_event;

  // sink
  int     sink_candidates [$];
  int     sink_beat      = 0;
  bit     sink_open      = 0;
  bit     prev_stalled   = 0;
  logic [LINE_BITS-1:0] prev_data;
  logic [KEEP_BITS-1:0] prev_keep;
  logic                 prev_last;
  logic [DEST_BITS-1:0] prev_dest;
  int     stall_left     = 0;
  longint first_valid_cycle = -1;
  bit     latency_armed  = 0;
  longint window_start   = -1;
  longint window_end     = -1;
  longint window_bytes   = 0;
  longint window_beats   = 0;
  longint window_idle    = 0;
  longint window_no_request = 0;
  realtime window_t0     = 0;
  realtime window_t1     = 0;
  longint beats_seen     = 0;
  longint sink_start_cycle = 0;
  bit     check_rotation   = 0;
  int     last_slice       = -1;
  int     rotations        = 0;
  longint slice_last_end [4] = '{default: -1000};
  int     incomplete_starts = 0;
  bit      trace_idle    = 0;

  // busy queues
  int     busy_queue [$];
  bit     busy_feed      = 0;
  bit     busy_watch     = 0;
  longint busy_late      = 0;
  longint busy_longest   = 0;

  // link model

  function automatic void link_reset();
    for (int t = 0; t < TAGS; t++) begin
      tag_state[t] = TAG_FREE;
      tag_force[t] = 0;
    end
    for (int w = 0; w < WHEEL; w++) wheel[w].delete();
    for (int q = 0; q < NQ; q++) ring_next[q] = -1;
    ready_list.delete();
    hold_list.delete();
    retry_fifo.delete();
    cfg_hold_release = 0;
    credit_mirror = 0;
    credits_owed  = cfg_credit_pool;
    credit_pool   = cfg_credit_pool;
    outstanding   = 0;
  endfunction

  // Each response gets its own cycle inside the delay window. With at most one
  // request a cycle a free cycle always exists, so the round trip never grows
  // past the window the way a queue of due responses would.
  function automatic void link_schedule(int tag);
    int span, first, slot;
    if (cfg_hold || tag_address[tag] == cfg_hold_address) begin
      hold_list.push_back(tag);
      return;
    end
    span  = cfg_delay_max - cfg_delay_min + 1;
    first = urange(RS_LINK, 0, span - 1);
    for (int i = 0; i < span; i++) begin
      slot = int'((cycle + longint'(cfg_delay_min + (first + i) % span)) % WHEEL);
      if (cfg_banks || wheel[slot].size() == 0) begin
        wheel[slot].push_back(tag);
        return;
      end
    end
    wheel[int'((cycle + longint'(cfg_delay_max)) % WHEEL)].push_back(tag);
  endfunction

  // the oldest retry that still waits for its reissue
  function automatic bit oldest_retry(output retry_t r);
    while (retry_fifo.size() > 0 && (tag_state[retry_fifo[0].tag] != TAG_RETRY ||
                                     tag_since[retry_fifo[0].tag] != retry_fifo[0].since))
      void'(retry_fifo.pop_front());
    if (retry_fifo.size() == 0) return 0;
    r = retry_fifo[0];
    return 1;
  endfunction

  function automatic void link_request();
    retry_t oldest;
    int tag, slice, slot, local_queue, queue, index;
    longint unsigned address;
    line_t expected_line;

    if (d2h_crd_rtn === 1'b1) credit_mirror++;
    if (d2h_valid === 1'b0) return;
    if (d2h_valid !== 1'b1 || $isunknown(d2h_addr) || $isunknown(d2h_tag))
      fail("d2h request with unknown value");

    requests_seen++;
    d2h_tag_last = int'(d2h_tag);
    if (credit_mirror < 1) fail("d2h request without a credit");
    credit_mirror--;
    credits_owed++;

    tag     = int'(d2h_tag);
    address = 64'(d2h_addr);
    if (d2h_addr[5:0] != 6'd0) fail($sformatf("d2h address %h not line aligned", d2h_addr));
    if (int'(d2h_tag[11:10]) != engine_number)
      fail($sformatf("d2h tag %h carries engine %0d, register holds %0d", d2h_tag, d2h_tag[11:10], engine_number));

    case (tag_state[tag])
      TAG_OUT:
        fail($sformatf("d2h tag %h reused while its read is outstanding", d2h_tag));
      TAG_RETRY: begin
        if (address != tag_address[tag])
          fail($sformatf("reissue of tag %h to %h, first read was %h", d2h_tag, address, tag_address[tag]));
        tag_state[tag] = TAG_OUT;
        reissues_seen++;
        link_schedule(tag);

        // fairness bound over the reissues of other tags
        if (oldest_retry(oldest)) begin
          if (reissues_seen - oldest.reissues > longest_retry_wait)
            longest_retry_wait = reissues_seen - oldest.reissues;
          if (reissues_seen - oldest.reissues > 1024)
            fail($sformatf("retry of tag %h waits since cycle %0d, after %0d reissues of other tags", oldest.tag,
                           oldest.since, reissues_seen - oldest.reissues));
        end
      end
      default: begin
        slice       = int'(d2h_tag[9:8]);
        slot        = int'(d2h_tag[7:0]);
        local_queue = slot / R;
        index       = slot % R;
        queue       = 4 * local_queue + slice;
        if (local_queue >= QUEUES_PER_SLICE) fail($sformatf("d2h tag %h names no slot", d2h_tag));
        if (pending_lines[queue].size() == 0)
          fail($sformatf("d2h read of %h for queue %0d, which has no line to read", address, queue));
        expected_line = pending_lines[queue].pop_front();
        if (address != expected_line.address)
          fail($sformatf("d2h read of %h for queue %0d, next line is %h", address, queue, expected_line.address));
        if (expected_line.first && !enable_allowed)
          fail($sformatf("queue %0d started a packet while CTRL.ENABLE is clear", queue));
        if (ring_next[queue] >= 0 && index != ring_next[queue])
          fail($sformatf("queue %0d used ring index %0d, expected %0d", queue, index, ring_next[queue]));
        ring_next[queue] = (index + 1) % R;

        // a reissue goes ahead of new lines
        if (oldest_retry(oldest) && cycle - oldest.since > 32)
          fail($sformatf("new line %h sent while the retry of tag %h waits since cycle %0d",
                         address, oldest.tag, oldest.since));

        tag_state[tag]   = TAG_OUT;
        tag_address[tag] = address;
        tag_packet[tag]  = expected_line.packet;
        if (cfg_storm_pm > 0 && chance(RS_LINK, cfg_storm_pm)) tag_force[tag] = urange(RS_LINK, 2, cfg_storm_max);
        outstanding++;
        link_schedule(tag);
      end
    endcase
  endfunction

  task automatic link_send_data(int tag);
    h2d_valid <= 1'b1;
    h2d_tag   <= 12'(tag);
    h2d_retry <= 1'b0;
    h2d_data  <= host_line(tag_address[tag]);
    tag_state[tag] = TAG_FREE;
    outstanding--;
    if (tag_packet[tag] != null) begin
      tag_packet[tag].arrived++;
      if (tag_packet[tag].arrived == tag_packet[tag].lines) tag_packet[tag].complete_cycle = cycle + 1;
    end
    if (first_response_cycle < 0) first_response_cycle = cycle + 1;
  endtask

  task automatic link_send_retry(int tag);
    retry_t r;
    h2d_valid <= 1'b1;
    h2d_tag   <= 12'(tag);
    h2d_retry <= 1'b1;
    h2d_data  <= noise_line();
    tag_state[tag] = TAG_RETRY;
    tag_since[tag] = cycle + 1;
    if (tag_force[tag] > 0) tag_force[tag]--;
    r.tag      = tag;
    r.since    = cycle + 1;
    r.reissues = reissues_seen;
    retry_fifo.push_back(r);
    retries_sent++;
    expected_count[CNT_RETRIES]++;
  endtask

  // a response for another engine, sometimes on the slot of a live read
  task automatic link_send_wrong();
    int other = (engine_number + urange(RS_LINK, 1, 3)) % 4;
    int low   = int'(rnd(RS_LINK) % 1024);
    if (cfg_wrong_live && requests_seen > 0) low = int'(d2h_tag_last % 1024);
    h2d_valid <= 1'b1;
    h2d_tag   <= 12'(other * 1024 + low);
    h2d_retry <= chance(RS_LINK, 300);
    h2d_data  <= noise_line();
    injected++;
    expected_count[CNT_ENGINE]++;
  endtask

  // data for a slot of an idle queue, which has no read outstanding
  task automatic link_send_stray();
    int queue, tag;
    int tries = 0;
    do begin
      queue = urange(RS_LINK, 0, NQ - 1);
      tries++;
    end while (!stray_queue[queue] && tries < 64);
    if (!stray_queue[queue]) return;
    tag = engine_number * 1024 + (queue % 4) * 256 + (queue / 4) * R + urange(RS_LINK, 0, R - 1);
    if (tag_state[tag] != TAG_FREE) return;
    h2d_valid <= 1'b1;
    h2d_tag   <= 12'(tag);
    h2d_retry <= 1'b0;
    h2d_data  <= noise_line();
    injected++;
    expected_count[CNT_STRAY]++;
  endtask

  function automatic int link_pick();
    if (cfg_banks) begin
      foreach (ready_list[i])
        if (ready_list[i] % 4 == bank_target && (ready_list[i] / 256) % 4 == cfg_bank_slice) return i;
      foreach (ready_list[i])
        if ((ready_list[i] / 256) % 4 == cfg_bank_slice) return i;
    end
    return 0;
  endfunction

  task automatic link_drive(bit active, bit credits);
    int slot, tag, pick;

    h2d_valid   <= 1'b0;
    h2d_tag     <= 12'(rnd(RS_NOISE));
    h2d_retry   <= rnd(RS_NOISE) % 2 == 1;
    h2d_data    <= noise_line();
    d2h_crd_rtn <= 1'b0;
    if (!active) return;

    if (credits && credits_owed > 0 && chance(RS_LINK, cfg_credit_pm)) begin
      d2h_crd_rtn <= 1'b1;
      credits_owed--;
    end

    slot = int'((cycle + 1) % WHEEL);
    for (int i = 0; i < wheel[slot].size(); i++) ready_list.push_back(wheel[slot][i]);
    wheel[slot].delete();
    if (cfg_banks && cycle % 48 == 0) bank_target = (bank_target + 1) % 4;

    if (cfg_hold || (cfg_hold_release > 0 && hold_list.size() > 0)) begin
      if (cfg_hold_release > 0 && hold_list.size() > 0 && cycle - hold_last >= cfg_hold_gap) begin
        cfg_hold_release--;
        hold_last = cycle;
        if (cfg_hold_retry) link_send_retry(hold_list.pop_front());
        else link_send_data(hold_list.pop_front());
      end
    end else if (ready_list.size() > 0) begin
      pick = link_pick();
      tag = ready_list[pick];
      ready_list.delete(pick);
      if (tag_force[tag] > 0 || (cfg_retry_pm > 0 && chance(RS_LINK, cfg_retry_pm))) link_send_retry(tag);
      else link_send_data(tag);
    end else if (cfg_wrong_pm > 0 && chance(RS_LINK, cfg_wrong_pm)) begin
      link_send_wrong();
    end else if (cfg_stray_pm > 0 && chance(RS_LINK, cfg_stray_pm)) begin
      link_send_stray();
    end
  endtask

  // descriptor source

  // more credits from the link, up to the given pool
  function automatic void grow_credit_pool(int pool);
    if (pool > credit_pool) begin
      credits_owed += pool - credit_pool;
      credit_pool = pool;
    end
  endfunction

  function automatic bit queue_active(int queue);
    foreach (src_active[i]) if (src_active[i].queue == queue) return 1;
    return 0;
  endfunction

  function automatic void source_refill();
    int i = 0;
    while (src_active.size() < cfg_interleave && i < src_fifo.size()) begin
      if (!queue_active(src_fifo[i].queue) || src_fifo[i].queue >= NQ) begin
        src_active.push_back(src_fifo[i]);
        src_fifo.delete(i);
      end else begin
        i++;
      end
    end
  endfunction

  task automatic source_step(bit active);
    if (active && src_current != null && desc_valid === 1'b1 && desc_ready === 1'b1) begin
      model_descriptor(desc_data);
      desc_taken++;
      last_taken_queue = int'(desc_data[69:64]);
      src_current.cursor++;
      if (src_current.probe && src_current.cursor == 1) -> probe_event;
      if (src_current.cursor == src_current.desc.size()) begin
        foreach (src_active[i])
          if (src_active[i] == src_current) begin
            src_active.delete(i);
            break;
          end
      end
      src_current = null;
    end
    if (active && desc_valid === 1'b1 && desc_ready !== 1'b1 && desc_ready !== 1'b0)
      fail("desc_ready unknown");

    if (src_current == null) begin
      source_refill();
      if (active && src_active.size() > 0 && !(cfg_gap_pm > 0 && chance(RS_SOURCE, cfg_gap_pm))) begin
        src_current = src_active[urange(RS_SOURCE, 0, src_active.size() - 1)];
        desc_valid <= 1'b1;
        desc_data  <= src_current.desc[src_current.cursor];
      end else begin
        desc_valid <= 1'b0;
        desc_data  <= {rnd(RS_NOISE), rnd(RS_NOISE), rnd(RS_NOISE), rnd(RS_NOISE)};
      end
    end
  endtask

  // the source starts every queue again at the first descriptor of a packet
  function automatic void source_reset();
    src_current = null;
    foreach (src_active[i]) src_active[i].cursor = 0;
  endfunction

  // stream sink

  function automatic bit beat_matches(int queue, int beat);
    logic [LINE_BITS-1:0] data;
    logic [KEEP_BITS-1:0] keep;
    bit last;
    expected_packet p;
    if (expected[queue].size() == 0) return 0;
    p = expected[queue][0];
    if (64 * beat >= p.bytes) return 0;
    expected_beat(p, beat, data, keep, last);
    return tx_tdata === data && tx_tkeep === keep && tx_tlast === last && tx_tdest === p.dest;
  endfunction

  function automatic void sink_mismatch();
    string s;
    s = $sformatf("beat %0d on tx matches no queue's next packet: tdest %h tlast %b tkeep %h tdata[127:0] %h",
                  sink_beat, tx_tdest, tx_tlast, tx_tkeep, tx_tdata[127:0]);
    $display("%s", s);
    for (int q = 0; q < NQ; q++) begin
      if (expected[q].size() > 0) begin
        logic [LINE_BITS-1:0] data;
        logic [KEEP_BITS-1:0] keep;
        bit last;
        expected_packet p = expected[q][0];
        if (64 * sink_beat < p.bytes) begin
          expected_beat(p, sink_beat, data, keep, last);
          $display("  queue %0d: %0d bytes, tdest %h tlast %b tkeep %h tdata[127:0] %h", q, p.bytes, p.dest,
                   last, keep, data[127:0]);
        end
      end
    end
    fail(s);
  endfunction

  // With a complete packet waiting in every slice, grants rotate over the slices
  function automatic bit slice_has_complete(int slice);
    for (int q = slice; q < NQ; q += 4)
      if (expected[q].size() > 0 && expected[q][0].complete_cycle >= 0 && expected[q][0].complete_cycle < cycle - 30)
        return 1;
    return 0;
  endfunction

  function automatic void check_slice_rotation();
    int slice = sink_candidates[0] % 4;
    bit all_complete = 1;
    for (int sl = 0; sl < 4; sl++) all_complete &= slice_has_complete(sl);
    if (all_complete && last_slice >= 0) begin
      if (slice != (last_slice + 1) % 4)
        fail($sformatf("packet of queue %0d (slice %0d) granted after slice %0d with every slice holding a complete packet",
                       sink_candidates[0], slice, last_slice));
      rotations++;
    end
    last_slice = slice;
  endfunction

  // An incomplete packet starts only while no slice offers a complete one.
  // A slice is taken to offer a complete packet when that packet is the only
  // one waiting in the slice, has two lines or more, got its last line 30
  // cycles ago, and the slice has ended no packet for 30 cycles.
  function automatic void check_complete_first();
    int starting [$];
    bit skip [4] = '{default: 1'b0};
    for (int q = 0; q < NQ; q++) if (beat_matches(q, 0)) starting.push_back(q);
    foreach (starting[i]) begin
      expected_packet p = expected[starting[i]][0];
      if (p.complete_cycle >= 0 && p.complete_cycle <= cycle) return;
      skip[starting[i] % 4] = 1;
    end
    if (starting.size() == 0) return;
    incomplete_starts++;
    for (int slice = 0; slice < 4; slice++) begin
      int waiting = -1;
      int queues = 0;
      expected_packet p;
      if (skip[slice] || slice_last_end[slice] >= cycle - 30) continue;
      for (int q = slice; q < NQ; q += 4)
        if (expected[q].size() > 0) begin
          waiting = q;
          queues++;
        end
      if (queues != 1) continue;
      p = expected[waiting][0];
      if (p.lines >= 2 && p.complete_cycle >= 0 && p.complete_cycle < cycle - 30)
        fail($sformatf("incomplete packet of queue %0d started while queue %0d (slice %0d) has held a complete packet since cycle %0d",
                       starting[0], waiting, slice, p.complete_cycle));
    end
  endfunction

  function automatic void sink_reset();
    sink_candidates.delete();
    sink_beat    = 0;
    sink_open    = 0;
    prev_stalled = 0;
  endfunction

  function automatic void sink_beat_taken();
    int kept [$];
    if (!sink_open) begin
      sink_candidates.delete();
      for (int q = 0; q < NQ; q++) if (beat_matches(q, 0)) sink_candidates.push_back(q);
      if (sink_candidates.size() == 0) sink_mismatch();
      if (check_rotation) check_slice_rotation();
      sink_start_cycle = cycle;
      sink_open = 1;
      sink_beat = 0;
    end else begin
      foreach (sink_candidates[i]) if (beat_matches(sink_candidates[i], sink_beat)) kept.push_back(sink_candidates[i]);
      if (kept.size() == 0) sink_mismatch();
      sink_candidates = kept;
    end
    beats_seen++;
    if (tx_tlast === 1'b1) begin
      slice_last_end[sink_candidates[0] % 4] = cycle;
      void'(expected[sink_candidates[0]].pop_front());
      expected_count[CNT_PACKETS]++;
      packets_seen++;
      sink_open = 0;
      sink_beat = 0;
    end else begin
      sink_beat++;
    end
  endfunction

  // Print why the stream idles: the open packet and the complete packets waiting
  function automatic void trace_idle_cycle();
    int unread = 0;
    string waiting = "";
    expected_packet p = null;
    for (int q = 0; q < NQ; q++) unread += pending_lines[q].size();
    for (int slice = 0; slice < 4; slice++) begin
      int complete = 0;
      for (int q = slice; q < NQ; q += 4)
        if (expected[q].size() > 0 && expected[q][0].complete_cycle >= 0 && expected[q][0].complete_cycle < cycle - 30)
          complete++;
      waiting = {waiting, $sformatf(" %0d", complete)};
    end
    if (sink_open) p = expected[sink_candidates[0]][0];
    if (p != null)
      $display("idle cycle %0d: queue %0d packet started at %0d with %0d of %0d lines in (last at %0d), %0d reads outstanding, %0d lines unread, complete packets waiting by slice%s",
               cycle, p.queue, sink_start_cycle, p.arrived, p.lines, p.complete_cycle, outstanding, unread, waiting);
    else
      $display("idle cycle %0d: no packet open, %0d reads outstanding, %0d lines unread, complete packets waiting by slice%s",
               cycle, outstanding, unread, waiting);
  endfunction

  // A complete packet must not wait behind an idle stream for longer than
  // the 12 cycles of the latency bound, however few queues are busy.
  function automatic void check_busy_idle();
    int late = -1;
    longint since = 0;
    for (int q = 0; q < NQ; q++)
      if (expected[q].size() > 0 && expected[q][0].complete_cycle >= 0 && expected[q][0].complete_cycle < cycle - 12 &&
          (late < 0 || expected[q][0].complete_cycle < since)) begin
        late = q;
        since = expected[q][0].complete_cycle;
      end
    if (late < 0) return;
    busy_late++;
    if (cycle - since > busy_longest) busy_longest = cycle - since;
    if (busy_late <= 8)
      $display("idle cycle %0d: no packet open, queue %0d has held a complete packet of %0d lines since cycle %0d",
               cycle, late, expected[late][0].lines, since);
  endfunction

  task automatic sink_step(bit active);
    bit taken;
    if (active) begin
      if (tx_tvalid !== 1'b0 && tx_tvalid !== 1'b1) fail("tx_tvalid unknown");
      if (prev_stalled) begin
        if (tx_tvalid !== 1'b1) fail("tx_tvalid dropped before tx_tready took the beat");
        if (tx_tdata !== prev_data || tx_tkeep !== prev_keep || tx_tlast !== prev_last || tx_tdest !== prev_dest)
          fail("tx beat changed while waiting for tx_tready");
      end
      if (tx_tvalid === 1'b1 && latency_armed && first_valid_cycle < 0) first_valid_cycle = cycle;
      if (tx_tvalid === 1'b1 && !prev_stalled && !sink_open) check_complete_first();
      taken = tx_tvalid === 1'b1 && tx_tready === 1'b1;
      if (taken) sink_beat_taken();
      prev_stalled = tx_tvalid === 1'b1 && tx_tready !== 1'b1;
      prev_data = tx_tdata;
      prev_keep = tx_tkeep;
      prev_last = tx_tlast;
      prev_dest = tx_tdest;

      if (window_start >= 0 && cycle == window_start) window_t0 = $realtime;
      if (window_end >= 0 && cycle == window_end) window_t1 = $realtime;
      if (window_start >= 0 && cycle >= window_start && cycle < window_end) begin
        if (d2h_valid !== 1'b1) window_no_request++;
        if (taken) begin
          window_bytes += $countones(tx_tkeep);
          window_beats++;
        end else begin
          window_idle++;
          if (trace_idle) trace_idle_cycle();
          if (busy_watch && !sink_open) check_busy_idle();
        end
      end
    end

    if (stall_left == 0 && cfg_stall_pm > 0 && chance(RS_SINK, cfg_stall_pm))
      stall_left = urange(RS_SINK, cfg_stall_min, cfg_stall_max);
    if (stall_left > 0) begin
      stall_left--;
      tx_tready <= 1'b0;
    end else begin
      tx_tready <= chance(RS_SINK, cfg_ready_pm);
    end
  endtask

  // core-clock models, in a fixed order each edge

  always @(posedge core_clk) begin
    bit must_be_low;
    cycle++;

    // outputs held low from the first edge in reset to 4 cycles after it
    must_be_low = reset_seen && (in_reset || cycle <= release_cycle + 4);
    if (must_be_low && (desc_ready !== 1'b0 || d2h_valid !== 1'b0 || tx_tvalid !== 1'b0))
      fail($sformatf("desc_ready %b d2h_valid %b tx_tvalid %b must be low around a core reset",
                     desc_ready, d2h_valid, tx_tvalid));

    if (core_rst_n !== 1'b1) begin
      if (!in_reset) begin
        in_reset   = 1;
        reset_seen = 1;
        core_resets++;
        link_reset();
        source_reset();
        sink_reset();
        model_reset();
      end
    end else if (in_reset) begin
      in_reset      = 0;
      release_cycle = cycle;
    end
    judge = reset_seen && !in_reset;

    if (judge) link_request();
    link_drive(judge && cycle >= release_cycle + 16, cycle >= release_cycle + cfg_credit_wait);
    source_step(judge);
    sink_step(judge);
  end

  // APB master and checks

  int     apb_reset_edges = 0;
  bit      apb_back_to_back = 0;
  realtime apb_last_end     = -1.0;

  // The master samples the slave's outputs at the apb_clk edge and drives
  // its own half a nanosecond after it, so the engine takes them at the
  // next edge. A drive at the edge itself, from a task, races the engine's
  // registers in a zero-delay simulation: the simulator runs it as a
  // blocking write, which a plain register may take at that edge while a
  // register behind a clock gate, whose enable settled in the low phase,
  // takes it an edge later.
  localparam realtime APB_DRIVE_NS = 0.5;

  // apb_pready must be low by the end of the minimum reset of 4 apb_clk cycles
  always @(posedge apb_clk) begin
    if (apb_rst_n !== 1'b1) begin
      apb_reset_edges++;
      if (apb_reset_edges >= 4 && apb_pready !== 1'b0) fail("apb_pready high in the fourth cycle of the APB reset");
    end else begin
      apb_reset_edges = 0;
    end
  end

  always @(negedge apb_rst_n) begin
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit completed,
                              output int cycles);
    int n = 0;
    rdata = '0;
    error = 0;
    completed = 0;
    cycles = 0;

    // start in the cycle right after the last access when asked, else leave an idle cycle
    if (!(apb_back_to_back && $realtime == apb_last_end)) begin
      @(posedge apb_clk);
      #(APB_DRIVE_NS);
    end
    if (apb_rst_n !== 1'b1) return;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(posedge apb_clk);
    n = 1;
    #(APB_DRIVE_NS);
    if (apb_rst_n === 1'b1) apb_penable = 1'b1;
    forever begin
      if (apb_rst_n !== 1'b1) break;
      @(posedge apb_clk);
      n++;
      if (apb_rst_n !== 1'b1) break;
      if (apb_pready === 1'b1) begin
        if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1) fail("apb_pslverr unknown");
        rdata = apb_prdata;
        error = apb_pslverr;
        completed = 1;
        break;
      end
      if (apb_pready !== 1'b0) fail("apb_pready unknown");
      if (n >= 10) fail($sformatf("APB access to %h did not end within 10 cycles", address));
    end
    cycles = n;
    #(APB_DRIVE_NS);
    apb_last_end = $realtime;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = rnd(RS_NOISE) % 2 == 1;
    apb_paddr   = 12'(rnd(RS_NOISE));
    apb_pwdata  = rnd(RS_NOISE);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, bit expect_error = 0);
    logic [31:0] rdata;
    bit error, completed;
    int n;
    apb_transfer(1'b1, address, data, rdata, error, completed, n);
    if (!completed) fail($sformatf("APB write to %h cut short", address));
    if (error != expect_error)
      fail($sformatf("APB write of %h to %h ended with pslverr %b, expected %b", data, address, error, expect_error));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    bit error, completed;
    int n;
    apb_transfer(1'b0, address, '0, data, error, completed, n);
    if (!completed) fail($sformatf("APB read of %h cut short", address));
    if (error != expect_error)
      fail($sformatf("APB read of %h ended with pslverr %b, expected %b", address, error, expect_error));
    if (expect_error && data !== '0) fail($sformatf("APB read of %h failed with data %h, expected 0", address, data));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] value);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, value, mask));
  endtask

  // run helpers

  task automatic core_cycles(int n);
    repeat (n) @(negedge core_clk);
  endtask

  task automatic hold_for(real min_ns, int core_edges, int apb_edges);
    realtime t0 = $realtime;
    fork
      repeat (core_edges) @(posedge core_clk);
      repeat (apb_edges) @(posedge apb_clk);
    join
    if ($realtime - t0 < min_ns) #(min_ns - ($realtime - t0));
    #0.07;
  endtask

  function automatic real core_reset_ns();
    return (64.0 * period_ns > 60.0) ? 64.0 * period_ns : 60.0;
  endfunction

  function automatic real apb_reset_ns();
    return (16.0 * period_ns > 40.0) ? 16.0 * period_ns : 40.0;
  endfunction

  task automatic hold_core_reset(int extra_cycles = 0);
    hold_for(core_reset_ns() + extra_cycles * period_ns, 64 + extra_cycles, 6);
  endtask

  task automatic hold_apb_reset();
    hold_for(apb_reset_ns(), 16, 4);
  endtask

  task automatic core_reset(int extra_cycles = 0);
    core_rst_n = 1'b0;
    hold_core_reset(extra_cycles);
    core_rst_n = 1'b1;
  endtask

  task automatic apb_reset();
    apb_rst_n = 1'b0;
    hold_apb_reset();
    apb_rst_n = 1'b1;
  endtask

  // both resets from time zero, released after their minimum lengths
  task automatic power_on();
    // Drive the resets low just after time zero, since the cell models
    // clear their flops on an edge of the reset, not on its level.
    #0.1;
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    fork
      begin
        hold_apb_reset();
        apb_rst_n = 1'b1;
      end
      begin
        hold_core_reset(8);
        core_rst_n = 1'b1;
      end
    join
    core_cycles(24);
  endtask

  task automatic set_engine(int number);
    reg_write(A_ENGINE, 32'(number));
    engine_number = number;
  endtask

  task automatic set_enable(bit on);
    if (on) begin
      enable_allowed = 1;
      reg_write(A_CTRL, 32'h1);
    end else begin
      reg_write(A_CTRL, 32'h0);
      enable_allowed = 0;
    end
  endtask

  task automatic start_engine(int number);
    set_engine(number);
    set_enable(1);
  endtask

  function automatic int queued_lines(int queue);
    int n = 0;
    foreach (src_fifo[i]) if (src_fifo[i].queue == queue) n += src_fifo[i].lines;
    foreach (src_active[i]) if (src_active[i].queue == queue) n += src_active[i].lines;
    for (int i = 0; i < expected[queue].size(); i++) n += expected[queue][i].lines;
    return n;
  endfunction

  function automatic int waiting_descriptors(int queue);
    int n = 0;
    foreach (src_fifo[i]) if (src_fifo[i].queue == queue) n += src_fifo[i].desc.size();
    foreach (src_active[i]) if (src_active[i].queue == queue) n += src_active[i].desc.size() - src_active[i].cursor;
    return n;
  endfunction

  function automatic int least_loaded_queue(bit only_slice, int slice);
    int best = -1, best_load = 0;
    for (int q = 0; q < NQ; q++) begin
      int load;
      if (stray_queue[q]) continue;
      if (only_slice && q % 4 != slice) continue;
      load = queued_lines(q) + int'(rnd(RS_MAIN) % 4);
      if (best < 0 || load < best_load) begin
        best = q;
        best_load = load;
      end
    end
    return best;
  endfunction

  function automatic void push(source_packet p);
    src_fifo.push_back(p);
  endfunction

  function automatic bit source_empty();
    return src_fifo.size() == 0 && src_active.size() == 0 && src_current == null;
  endfunction

  function automatic int expected_left();
    int n = 0;
    for (int q = 0; q < NQ; q++) n += expected[q].size();
    return n;
  endfunction

  function automatic int tag_queue(int tag);
    return 4 * ((tag % 256) / R) + (tag / 256) % 4;
  endfunction

  // move held reads of a queue to the front, skipping its oldest ones
  function automatic int hold_to_front(int queue, int skip, int count);
    int picked [$], others [$];
    int seen = 0;
    foreach (hold_list[i]) begin
      if (tag_queue(hold_list[i]) == queue) begin
        if (seen >= skip && picked.size() < count) begin
          picked.push_back(hold_list[i]);
          seen++;
          continue;
        end
        seen++;
      end
      others.push_back(hold_list[i]);
    end
    hold_list = {picked, others};
    return picked.size();
  endfunction

  // answer held reads of a queue in ring order, one every gap cycles
  task automatic release_held(int queue, int skip = 0, int count = 1 << 20, int gap = 1);
    int n = hold_to_front(queue, skip, count);
    cfg_hold_gap     = gap;
    cfg_hold_release = n;
    while (cfg_hold_release > 0) core_cycles(1);
    cfg_hold_gap = 1;
  endtask

  task automatic wait_held(int lines, int limit);
    int n = 0;
    while (hold_list.size() < lines) begin
      core_cycles(1);
      if (++n > limit) fail($sformatf("%0d reads held, expected %0d", hold_list.size(), lines));
    end
  endtask

  task automatic wait_source_empty(int limit);
    int n = 0;
    while (!source_empty()) begin
      core_cycles(1);
      if (++n > limit) fail($sformatf("descriptor source still holds %0d packets", src_fifo.size() + src_active.size()));
    end
  endtask

  task automatic wait_drained(int limit);
    int n = 0;
    while (!source_empty() || expected_left() > 0 || outstanding > 0 || sink_open) begin
      core_cycles(1);
      if (++n > limit) begin
        for (int q = 0; q < NQ; q++)
          if (expected[q].size() > 0)
            $display("  queue %0d: %0d packets waiting, %0d lines unread", q, expected[q].size(),
                     pending_lines[q].size());
        fail($sformatf("traffic did not drain: %0d packets waiting, %0d reads outstanding, source %0d",
                       expected_left(), outstanding, src_fifo.size() + src_active.size()));
      end
    end
    core_cycles(40);
    if (outstanding > 0 || expected_left() > 0) fail("traffic appeared after the drain");
  endtask

  task automatic wait_credits_back(int limit);
    int n = 0;
    while (credits_owed > 0) begin
      core_cycles(1);
      if (++n > limit) fail($sformatf("link still owes %0d credits", credits_owed));
    end
    core_cycles(8);
  endtask

  task automatic wait_started_done();
    logic [31:0] data;
    int n = 0;
    do begin
      while (outstanding > 0 || sink_open) core_cycles(1);
      core_cycles(20);
      reg_read(A_STATUS, data);
      if (++n > 40) fail("STATUS.IDLE stays low with no read outstanding");
    end while (data[0] !== 1'b1);
  endtask

  task automatic check_status_idle();
    wait_credits_back(4000);
    reg_expect(A_STATUS, 32'h07FF_0001, {5'd0, 11'(credit_mirror), 15'd0, 1'b1});
  endtask

  task automatic check_counters(string where);
    logic [31:0] data;
    apb_back_to_back = 1;
    for (int i = 0; i < COUNTERS; i++) begin
      int want = expected_count[i] > 16'hFFFF ? 16'hFFFF : expected_count[i];
      reg_read(A_COUNT0 + 12'(4 * i), data);
      if (data[15:0] !== 16'(want))
        fail($sformatf("%s: %s reads %0d, expected %0d", where, counter_name[i], data[15:0], want));
    end
    for (int i = 0; i < COUNTERS; i++) begin
      reg_write(A_COUNT0 + 12'(4 * i), rnd(RS_MAIN));
      expected_count[i] = 0;
    end
    apb_back_to_back = 0;
    note($sformatf("%s: counters exact", where));
  endtask

  task automatic check_reset_values();
    reg_expect(A_CTRL, 32'h1, 32'h0);
    reg_expect(A_ENGINE, 32'h3, 32'h0);
    reg_expect(A_ID, 32'h00FF_FFFF, ID_VALUE);
    for (int i = 0; i < COUNTERS; i++) reg_expect(A_COUNT0 + 12'(4 * i), 32'hFFFF, 32'h0);
  endtask

  task automatic random_traffic(int packets, int max_buffers);
    for (int i = 0; i < packets; i++) push(random_packet(least_loaded_queue(0, 0), R, max_buffers));
  endtask

  task automatic default_models();
    cfg_delay_min   = 4;
    cfg_delay_max   = 40;
    cfg_credit_pm   = 1000;
    cfg_retry_pm    = 0;
    cfg_storm_pm    = 0;
    cfg_hold        = 0;
    cfg_banks       = 0;
    cfg_wrong_pm    = 0;
    cfg_wrong_live  = 0;
    cfg_stray_pm    = 0;
    cfg_ready_pm    = 1000;
    cfg_stall_pm    = 0;
    cfg_gap_pm      = 0;
    cfg_interleave  = 1;
  endtask

  // busy queues

  // one queue on each of the given number of slices, at random local queues
  function automatic void pick_busy_queues(int count);
    int slices [4] = '{0, 1, 2, 3};
    busy_queue.delete();
    for (int i = 0; i < count; i++) begin
      int j = urange(RS_MAIN, i, 3);
      int slice = slices[j];
      int queue;
      slices[j] = slices[i];
      slices[i] = slice;
      do queue = 4 * urange(RS_MAIN, 0, QUEUES_PER_SLICE - 1) + slice; while (stray_queue[queue]);
      busy_queue.push_back(queue);
    end
  endfunction

  function automatic string busy_names();
    string names = "";
    foreach (busy_queue[i]) names = {names, $sformatf(" %0d", busy_queue[i])};
    return names;
  endfunction

  // packets of a queue not yet started on tx, in the source or in the engine
  function automatic int packets_waiting(int queue);
    int n = expected[queue].size();
    if (sink_open && sink_candidates[0] == queue) n--;
    foreach (src_fifo[i]) if (src_fifo[i].queue == queue) n++;
    foreach (src_active[i]) if (src_active[i].queue == queue) n++;
    return n;
  endfunction

  function automatic source_packet busy_packet(int queue);
    source_packet p = new_packet(queue);
    add_random_buffer(p, 16, 0, 1024, 1'b1);
    return p;
  endfunction

  // keep four packets of 16 lines waiting for every busy queue
  task automatic feed_busy();
    busy_feed = 1;
    fork
      while (busy_feed) begin
        foreach (busy_queue[i])
          while (packets_waiting(busy_queue[i]) < 4) push(busy_packet(busy_queue[i]));
        core_cycles(1);
      end
    join_none
  endtask

  // Two busy queues over a fixed round trip of 200 cycles keep the engine
  // under load with the stream running dry between packets, so a wait for
  // the reserve of slots at every dry spell holds complete packets back.
  task automatic busy_phase();
    note("two busy queues over a fixed round trip of 200 cycles");
    cfg_delay_min  = 200;
    cfg_delay_max  = 200;
    cfg_retry_pm   = 0;
    cfg_storm_pm   = 0;
    cfg_ready_pm   = 1000;
    cfg_stall_pm   = 0;
    cfg_gap_pm     = 0;
    cfg_interleave = 2;
    grow_credit_pool(512);
    pick_busy_queues(2);
    note($sformatf("busy queues%s", busy_names()));
    window_start = cycle + 1000;
    window_end   = window_start + 2000;
    window_beats = 0;
    busy_late    = 0;
    busy_longest = 0;
    busy_watch   = 1;
    feed_busy();
    wait (cycle > window_end);
    busy_feed  = 0;
    busy_watch = 0;
    wait_drained(4000);
    note($sformatf("%0d beats in %0d cycles, %0d idle cycles with a complete packet waiting", window_beats,
                   window_end - window_start, busy_late));
    if (busy_late > 0)
      fail($sformatf("%0d idle cycles with a complete packet waiting over 12 cycles, the longest %0d cycles", busy_late,
                     busy_longest));
    check_status_idle();
    check_counters("busy queues");
  endtask

  // workload

  bit workload_feed = 0;

  // one line of 64 bytes, or two to eight whole lines a buffer
  function automatic source_packet workload_packet(int queue, bit one_line);
    source_packet p;
    if (!one_line) return aligned_packet(queue, R);
    p = new_packet(queue);
    add_random_buffer(p, 1, 0, 64, 1'b1);
    return p;
  endfunction

  // The link's round trip, the credits and the window can be set, so that the
  // same workload runs over other draws of the link:
  //   +rtt=MIN:MAX     round trip window in cycles (default 100:200; MIN = MAX
  //                    answers every read after that many cycles, in order)
  //   +credits=N       the link's credit pool (default 512)
  //   +warmup=N        the window starts N cycles after CTRL.ENABLE is
  //                    written (default: 1,200 cycles after the first beat)
  //   +window=N        length of the window in cycles (default 6,000)
  //   +source=random   keep six descriptors or more waiting for every queue
  //                    and present them in random order across the queues
  //                    (default: least, packets for the least-loaded queue)
  //   +busy=K          only K queues (2 to 4), on K slices, each with four
  //                    packets of 16 lines waiting; the window defaults to
  //                    12,000 cycles from 2,000 cycles after CTRL.ENABLE, and
  //                    an idle cycle between packets fails the run while a
  //                    complete packet has waited for more than 12 cycles
  //   +oneline         packets of one 64-byte line, which the port takes at
  //                    half rate, so the window must carry half a beat a cycle
  task automatic run_workload();
    real gbps;
    int warmup = -1, length = 6000;
    int busy = 0;
    bit one_line;
    string rtt;
    string source_order;
    longint enabled_cycle;
    cfg_delay_min   = 100;
    cfg_delay_max   = 200;
    cfg_credit_pool = 512;
    cfg_interleave  = 2;
    if ($value$plusargs("rtt=%s", rtt) && $sscanf(rtt, "%d:%d", cfg_delay_min, cfg_delay_max) != 2)
      fail($sformatf("+rtt=%s is not MIN:MAX", rtt));
    void'($value$plusargs("busy=%d", busy));
    one_line = $test$plusargs("oneline");
    if (busy != 0 && (busy < 2 || busy > 4)) fail($sformatf("+busy=%0d is outside 2 to 4", busy));
    if (busy != 0 && one_line) fail("+busy and +oneline do not go together");
    if (busy != 0) begin
      warmup = 2000;
      length = 12000;
    end
    void'($value$plusargs("credits=%d", cfg_credit_pool));
    void'($value$plusargs("warmup=%d", warmup));
    void'($value$plusargs("window=%d", length));
    if (!$value$plusargs("source=%s", source_order)) source_order = "least";
    if (source_order != "least" && source_order != "random")
      fail($sformatf("+source=%s is neither least nor random", source_order));
    if (cfg_delay_min < 4 || cfg_delay_max < cfg_delay_min || cfg_delay_max >= WHEEL - 8)
      fail($sformatf("round trip %0d:%0d is outside 4 to %0d cycles", cfg_delay_min, cfg_delay_max, WHEEL - 8));
    note($sformatf("round trip %0d to %0d cycles, %0d credits", cfg_delay_min, cfg_delay_max, cfg_credit_pool));
    power_on();
    start_engine(2);
    enabled_cycle = cycle;

    // keep every queue backlogged with whole-line buffers, or only the busy ones
    workload_feed = 1;
    if (busy != 0) begin
      cfg_interleave = busy;
      pick_busy_queues(busy);
      note($sformatf("busy queues%s", busy_names()));
      busy_watch = 1;
      feed_busy();
    end else if (source_order == "random") begin
      cfg_interleave = NQ;
      fork
        while (workload_feed) begin
          for (int q = 0; q < NQ; q++)
            while (waiting_descriptors(q) < 6) push(workload_packet(q, one_line));
          core_cycles(16);
        end
      join_none
    end else begin
      fork
        while (workload_feed) begin
          while (src_fifo.size() < 64) push(workload_packet(least_loaded_queue(0, 0), one_line));
          core_cycles(4);
        end
      join_none
    end

    if (warmup >= 0) begin
      window_start = enabled_cycle + warmup;
    end else begin
      wait (beats_seen > 0);
      window_start = cycle + 1200;
    end
    window_end = window_start + length;
    note($sformatf("window from cycle %0d to %0d", window_start, window_end));
    wait (cycle > window_end);
    workload_feed = 0;
    busy_feed     = 0;
    busy_watch    = 0;
    wait_drained(20000);

    gbps = real'(window_bytes) / (window_t1 - window_t0);
    $display("FIGURE stream_gbps %0.2f", gbps);
    $display("FIGURE stream_idle_cycles %0d", window_idle);
    $display("FIGURE request_idle_cycles %0d", window_no_request);
    note($sformatf("%0d bytes in %0.1f ns, %0d packets", window_bytes, window_t1 - window_t0, packets_seen));

    // A few busy queues cannot fill the stream, so only a complete packet
    // that waits behind an idle stream fails the run.
    if (busy != 0) begin
      $display("FIGURE busy_beats_per_cycle %0.4f", real'(window_beats) / real'(length));
      $display("FIGURE busy_late_cycles %0d", busy_late);
      if (busy_late > 0)
        fail($sformatf("%0d idle cycles with a complete packet waiting over 12 cycles, the longest %0d cycles",
                       busy_late, busy_longest));
      note("no idle cycle with a complete packet waiting over 12 cycles");
    end

    // one-line packets leave at half rate, the port's limit
    if (one_line) begin
      $display("FIGURE oneline_beats_per_cycle %0.5f", real'(window_beats) / real'(length));
      if (real'(window_beats) < 0.5 * real'(length) - 1.0)
        fail($sformatf("%0d beats in the %0d-cycle window, below half rate", window_beats, length));
    end

    // Under full load the engine sustains one beat a cycle, so an idle cycle
    // in the window fails the run. The figures above are printed first, for
    // the sign-off goal on stream_idle_cycles.
    if (busy == 0 && !one_line && window_idle > 0)
      fail($sformatf("%0d idle cycles in the steady-state window", window_idle));

    check_status_idle();
    check_counters("workload");
  endtask

  // latency

  task automatic measure_latency(source_packet p, string what);
    int lines = p.lines;
    longint latency;
    push(p);
    wait (hold_list.size() == lines);
    core_cycles(30);
    first_response_cycle = -1;
    first_valid_cycle    = -1;
    latency_armed        = 1;
    cfg_hold_release     = lines;
    wait (first_valid_cycle >= 0);
    latency_armed = 0;
    latency = first_valid_cycle - first_response_cycle;
    $display("FIGURE latency_%s_cycles %0d", what, latency);
    if (latency > 12) fail($sformatf("%s: first beat %0d cycles after the first line, limit 12", what, latency));
    wait_drained(2000);
  endtask

  // A packet of slice 0 starts without load and waits for its held middle
  // line. A packet of slice 1 takes the slots in use over R, so the load
  // begins with the start-up wait. The held line comes in the cycle after the
  // last read of slice 1's packet, so the first packet drains the slots in
  // use back to R or fewer, and one-line packets of slice 2 keep the reads
  // going for a while. The wait ends 15 cycles after the last read, whether
  // the load lasts or not, so a waiting complete packet follows the first
  // packet's last beat, or the end of the wait, within a few cycles.
  task automatic wait_after_load_trial();
    int x_queue = 0;
    int y_queue = 1;
    int short_queue = 2;
    int x_lines = R;
    int y_lines = R / 2 + 4;
    int seen, beats, limit;
    longint reads, last_read, x_end, next_start, wait_end;
    source_packet x, y;
    note($sformatf("load begins behind a packet waiting for its line %0d of %0d", x_lines / 2, x_lines));
    cfg_hold      = 0;
    cfg_delay_min = 20;
    cfg_delay_max = 20;
    cfg_ready_pm  = 1000;
    grow_credit_pool(512);
    wait_credits_back(2000);

    x = new_packet(x_queue);
    add_random_buffer(x, x_lines, 0, x_lines * 64, 1'b1);
    cfg_hold_address = 64'(x.desc[0][45:0]) + 64'(64 * (x_lines / 2));
    push(x);
    limit = 0;
    while (!(sink_open && sink_candidates[0] == x_queue && sink_beat == x_lines / 2 && hold_list.size() == 1)) begin
      core_cycles(1);
      if (++limit > 2000) fail("the packet with a held line did not start without load");
    end
    core_cycles(10);

    y = new_packet(y_queue);
    add_random_buffer(y, y_lines, 0, y_lines * 64, 1'b1);
    push(y);
    limit = 0;
    while (expected[y_queue].size() == 0 || pending_lines[y_queue].size() > 0) begin
      core_cycles(1);
      if (++limit > 2000) fail("the second packet was not read");
    end
    cfg_hold_release = 1;

    fork
      for (int i = 0; i < 6; i++) begin
        source_packet p = new_packet(short_queue);
        add_random_buffer(p, 1, 0, 64, 1'b1);
        push(p);
        core_cycles(7);
      end
    join_none

    seen       = packets_seen;
    reads      = requests_seen;
    last_read  = cycle;
    x_end      = -1;
    next_start = -1;
    beats      = 0;
    while (next_start < 0) begin
      core_cycles(1);
      if (requests_seen != reads) begin
        reads     = requests_seen;
        last_read = cycle;
      end
      if (x_end < 0 && packets_seen > seen) begin
        x_end = cycle;
        beats = beats_seen;
      end else if (x_end >= 0 && beats_seen > beats) begin
        next_start = cycle;
      end
      if (cycle - last_read > 2000) fail("no packet started after the one with the held line");
    end
    wait_end = (x_end > last_read + 15) ? x_end : last_read + 15;
    note($sformatf("last read at cycle %0d, held packet ended at %0d, next packet at %0d", last_read, x_end,
                   next_start));
    if (next_start - wait_end > 20)
      fail($sformatf("next packet %0d cycles after the last read and %0d after the held packet's end, with complete packets waiting",
                     next_start - last_read, next_start - x_end));
    wait_drained(4000);
    cfg_hold_address = '1;
    cfg_delay_min    = 4;
    cfg_delay_max    = 40;
    cfg_hold         = 1;
  endtask

  // The stream is held by a packet of slice C. The packet of the queue under
  // test gets its line at stall_index only after its slice has stopped for
  // the stream, and a two-line packet of slice B, next after C in the
  // round-robin, waits for its second line. The complete packet goes first.
  task automatic complete_first_trial(int queue, int stall_index, int distance, int last_index);
    int slice   = queue % 4;
    int blocker = NQ - 4 + (slice + 2) % 4;
    int waiting = NQ - 4 + (slice + 3) % 4;
    int start   = (stall_index - distance + R) % R;
    int here    = ring_next[queue] < 0 ? 0 : ring_next[queue];
    int filler  = (start - here + R) % R;
    int lines   = (last_index - start + R) % R + 1;
    source_packet p;
    note($sformatf("queue %0d: ring index %0d held with %0d lines ahead of it", queue, stall_index, distance));

    // bring the ring to the packet's start
    if (filler > 0) begin
      p = new_packet(queue);
      add_random_buffer(p, filler, 0, filler * 64, 1'b1);
      push(p);
      wait_held(filler, 2000);
      release_held(queue);
      wait_drained(2000);
    end

    // stop the stream behind slice C
    cfg_ready_pm = 0;
    p = new_packet(blocker);
    add_random_buffer(p, 2, 0, 128, 1'b1);
    push(p);
    wait_held(2, 2000);
    release_held(blocker);
    core_cycles(30);

    // hold one line of the packet and the second line of slice B's
    p = new_packet(queue);
    add_random_buffer(p, lines, 0, lines * 64, 1'b1);
    push(p);
    p = new_packet(waiting);
    add_random_buffer(p, 2, 0, 128, 1'b1);
    push(p);
    wait_held(lines + 2, 2000);
    release_held(queue, 0, distance);
    release_held(queue, 1, lines - distance - 1);
    release_held(waiting, 0, 1);
    core_cycles(40);
    release_held(queue);
    core_cycles(40);

    // release the stream
    cfg_ready_pm = 1000;
    core_cycles(60);
    release_held(waiting);
    wait_drained(2000);
  endtask

  // The stream is held by a 40-line packet of slice C. A two-line packet of
  // queue A of the slice under test is framed behind it, and the next packet
  // of queue A gets two of its three lines, so that the scheduler looks past
  // the framed packet at an incomplete one. That packet must not start while
  // slice C offers a complete packet, so a two-line packet of queue B of the
  // slice, completed meanwhile, leaves before it.
  task automatic own_next_trial(int slice);
    int queue   = slice;
    int blocker = 4 + (slice + 2) % 4;
    int waiting = 8 + slice;
    source_packet p;
    expected_packet incomplete;
    note($sformatf("slice %0d: an incomplete next packet of the framed queue", slice));

    // queue the packets, stop the stream and let slice C's packet in
    cfg_ready_pm = 0;
    p = new_packet(blocker);
    add_random_buffer(p, 40, 0, 40 * 64, 1'b1);
    push(p);
    p = new_packet(queue);
    add_random_buffer(p, 2, 0, 128, 1'b1);
    push(p);
    p = new_packet(queue);
    add_random_buffer(p, 3, 0, 192, 1'b1);
    push(p);
    p = new_packet(waiting);
    add_random_buffer(p, 2, 0, 128, 1'b1);
    push(p);
    wait_held(47, 2000);
    release_held(blocker);
    core_cycles(30);

    // frame A's first packet and send two lines of its second, then B's
    release_held(queue, 0, 4);
    core_cycles(30);
    release_held(waiting);
    core_cycles(40);

    // B must leave before A's second packet starts
    incomplete = expected[queue][1];
    cfg_ready_pm = 1000;
    while (expected[waiting].size() > 0) begin
      if (sink_open && sink_candidates.size() == 1 && sink_candidates[0] == queue && expected[queue][0] == incomplete)
        fail($sformatf("incomplete packet of queue %0d started ahead of the complete packet of queue %0d", queue, waiting));
      core_cycles(1);
    end
    release_held(queue);
    wait_drained(2000);
  endtask

  // The stream is held by a packet of slice C. A packet with its third line
  // held waits in the stream buffer of the slice under test, behind a
  // one-line packet of its own queue, while its second beat is offered. The
  // one-line packet goes first and a 48-line packet of slice C next, during
  // which slice B completes a two-line packet. Slice B's packet must go
  // ahead of the incomplete one, although the slice under test comes first
  // in the round-robin after C.
  task automatic complete_behind_short_trial(int slice);
    int other   = (slice + 2) % 4;
    int queue   = slice;
    int blocker = 8 + other;
    int longer  = 12 + other;
    int waiting = 4 + (slice + 1) % 4;
    source_packet p;
    note($sformatf("slice %0d: incomplete packet behind a one-line packet of its queue", slice));

    // stop the stream behind slice C
    cfg_ready_pm = 0;
    p = new_packet(blocker);
    add_random_buffer(p, 4, 0, 256, 1'b1);
    push(p);
    wait_held(4, 2000);
    release_held(blocker);
    core_cycles(30);

    // queue the packets and send their lines, except slice B's and the third
    p = new_packet(queue);
    add_random_buffer(p, 1, 0, 64, 1'b1);
    push(p);
    p = new_packet(queue);
    add_random_buffer(p, 3, 0, 192, 1'b1);
    push(p);
    p = new_packet(longer);
    add_random_buffer(p, 48, 0, 48 * 64, 1'b1);
    push(p);
    p = new_packet(waiting);
    add_random_buffer(p, 2, 0, 128, 1'b1);
    push(p);
    wait_held(54, 2000);
    release_held(queue, 0, 3);
    release_held(longer);
    core_cycles(60);

    // complete slice B's packet once the one-line packet has left
    cfg_ready_pm = 1000;
    while (expected[queue].size() > 1) core_cycles(1);
    release_held(waiting);
    while (expected[longer].size() > 0) core_cycles(1);
    core_cycles(40);
    release_held(queue);
    wait_drained(2000);
  endtask

  // The stream is stopped inside a 48-line packet of queue C. Queue A gets
  // the first of its three lines, so the scheduler takes A's incomplete
  // packet as the one to follow. Once the stream runs again, both lines of
  // queue B arrive well before C's packet ends. The scheduler sees a packet
  // complete one or two cycles after its last line, so B's lines are timed
  // to leave margin for that lag. B's packet must leave ahead of A's.
  task automatic overtake_trial(int slice);
    int incomplete = 4 * (slice % 4) + slice;
    int complete   = 4 * ((slice + 1) % 4) + slice;
    int framed     = 4 * ((slice + 2) % 4) + slice;
    int n = 0;
    longint margin;
    expected_packet overtaking;
    source_packet p;
    note($sformatf("slice %0d: queue %0d overtakes queue %0d behind queue %0d", slice, complete, incomplete,
                   framed));

    // frame C's packet against a stopped stream
    cfg_ready_pm = 0;
    p = new_packet(framed);
    add_random_buffer(p, 48, 0, 48 * 64, 1'b1);
    push(p);
    p = new_packet(incomplete);
    add_random_buffer(p, 3, 0, 192, 1'b1);
    push(p);
    p = new_packet(complete);
    add_random_buffer(p, 2, 0, 128, 1'b1);
    push(p);
    wait_held(53, 2000);
    overtaking = expected[complete][0];
    release_held(framed);
    core_cycles(20);

    // let A's packet be chosen to follow
    release_held(incomplete, 0, 1);
    core_cycles(20);

    // complete B's packet while C's is still framed
    cfg_ready_pm = 1000;
    core_cycles(10);
    release_held(complete);
    while (expected[framed].size() > 0) begin
      core_cycles(1);
      if (++n > 400) fail($sformatf("packet of queue %0d did not end", framed));
    end
    margin = slice_last_end[slice] - overtaking.complete_cycle;
    note($sformatf("queue %0d complete %0d cycles before the last beat of queue %0d", complete, margin, framed));
    if (margin < 16) fail($sformatf("queue %0d completed only %0d cycles before queue %0d ended", complete, margin,
                                    framed));

    // B leaves while A still waits for its lines
    n = 0;
    while (expected[complete].size() > 0) begin
      if (sink_open && sink_candidates[0] == incomplete)
        fail($sformatf("incomplete packet of queue %0d started ahead of the complete packet of queue %0d",
                       incomplete, complete));
      core_cycles(1);
      if (++n > 200) fail($sformatf("complete packet of queue %0d still waits %0d cycles after queue %0d ended",
                                    complete, n, framed));
    end

    // A comes out whole afterwards
    core_cycles(20);
    release_held(incomplete);
    wait_drained(2000);
  endtask

  task automatic run_latency();
    source_packet p;
    cfg_hold = 1;
    power_on();
    start_engine(1);
    check_status_idle();

    p = new_packet(5);
    add_random_buffer(p, 1, 0, 64, 1'b1);
    measure_latency(p, "one_line");

    p = new_packet(9);
    add_random_buffer(p, 24, 0, 24 * 64, 1'b1);
    measure_latency(p, "24_lines");

    // a high queue of slice 2
    p = new_packet(NQ - 10);
    add_random_buffer(p, 24, 17, 1500, 1'b1);
    measure_latency(p, "24_lines_offset");

    p = new_packet(3);
    add_random_buffer(p, 1, 40, 20, 1'b1);
    measure_latency(p, "short");

    check_status_idle();
    check_counters("latency");

    note("complete offers first, completed while the slice waits for the stream");
    begin
      int starts = incomplete_starts;
      // Nine lines fill a slice stopped by the stream, so that the held line
      // arrives while the head waits on it.
      for (int distance = 8; distance <= 10; distance++) begin
        complete_first_trial(distance - 8, 4, distance, 24);
        complete_first_trial(distance - 4, 40, distance, 46);
      end
      complete_first_trial(9, 20, 9, 33);
      complete_first_trial(11, 31, 9, 31);
      complete_first_trial(14, 60, 9, 6);
      for (int slice = 0; slice < 4; slice++) complete_behind_short_trial(slice);
      for (int slice = 0; slice < 4; slice++) overtake_trial(slice);
      for (int slice = 0; slice < 4; slice++) own_next_trial(slice);
      note($sformatf("%0d incomplete packets started", incomplete_starts - starts));
    end
    check_status_idle();
    check_counters("complete first");

    wait_after_load_trial();
    check_status_idle();
    check_counters("wait after load");
  endtask

  // retry

  task automatic run_retry();
    power_on();
    start_engine(3);

    note("single retries");
    cfg_retry_pm = 120;
    cfg_delay_max = 60;
    random_traffic(80, 3);
    wait_drained(30000);
    if (retries_sent < 20) fail("too few retries sent");
    check_counters("single retries");

    note("retry storm");
    cfg_retry_pm  = 500;
    cfg_storm_pm  = 150;
    cfg_storm_max = 24;
    cfg_ready_pm  = 700;
    random_traffic(50, 3);
    wait_drained(60000);
    check_counters("retry storm");

    note("burst of retries, one a cycle");
    cfg_retry_pm  = 0;
    cfg_storm_pm  = 0;
    cfg_ready_pm  = 1000;
    cfg_hold      = 1;
    for (int i = 0; i < 12; i++) push(aligned_packet(least_loaded_queue(0, 0), R));
    wait_source_empty(20000);
    core_cycles(200);
    begin
      int held = hold_list.size();
      cfg_hold_retry   = 1;
      cfg_hold_release = held;
      wait (hold_list.size() == held && cfg_hold_release == 0);
      core_cycles(50);
      note($sformatf("%0d reads retried back to back and reissued", held));
    end
    cfg_hold_retry   = 0;
    cfg_hold_release = 1000000;
    wait_drained(20000);
    cfg_hold = 0;
    cfg_hold_release = 0;
    check_counters("retry burst");

    note("retries on the last credit");
    cfg_retry_pm  = 300;
    cfg_storm_pm  = 50;
    cfg_storm_max = 6;
    cfg_credit_pm = 40;
    random_traffic(12, 2);
    wait_drained(60000);
    cfg_credit_pm = 1000;
    check_status_idle();
    check_counters("retries on the last credit");

    // Every slot's read is held, then each tag is retried six times over a
    // short round trip. Credits come back slowly, so almost every tag waits in
    // the retry groups at once and each retry waits about 1,000 reissues.
    note("every slot retried six times, reissue fairness");
    cfg_retry_pm  = 0;
    cfg_storm_pm  = 0;
    cfg_delay_min = 4;
    cfg_delay_max = 10;
    cfg_hold      = 1;
    grow_credit_pool(NQ * R);
    for (int q = 0; q < NQ; q++) begin
      source_packet whole = new_packet(q);
      add_random_buffer(whole, R, 0, R * 64, 1'b1);
      push(whole);
    end
    wait (hold_list.size() == NQ * R);
    cfg_credit_pm = 0;
    core_cycles(20);
    longest_retry_wait = 0;
    cfg_hold      = 0;
    cfg_credit_pm = 300;
    foreach (hold_list[i]) begin
      tag_force[hold_list[i]] = 6;
      link_schedule(hold_list[i]);
    end
    hold_list.delete();
    wait_drained(40000);
    cfg_credit_pm = 1000;
    note($sformatf("longest wait of a retry: %0d reissues of other tags", longest_retry_wait));
    if (longest_retry_wait < 500) fail("the storm did not load the retry groups");
    check_status_idle();
    check_counters("retry fairness");
  endtask

  // errors

  task automatic run_errors();
    // free words, the generator's head and the input stage
    localparam int PORT_HOLD = FREE_WORDS + 1 + 2;
    logic [11:0] bad [$] = '{12'h02C, 12'h030, 12'h0FC, 12'h100, 12'h404, 12'h800, 12'hFFC, 12'h001, 12'h006, 12'h013};
    logic [31:0] data;
    source_packet p;
    int taken;

    power_on();
    start_engine(1);

    note("bad addresses and read-only registers");
    foreach (bad[i]) begin
      reg_read(bad[i], data, 1'b1);
      reg_write(bad[i], 32'h0, 1'b1);
    end
    reg_write(A_ENGINE | 12'h800, 32'h2, 1'b1);
    reg_write(A_STATUS, 32'hFFFF_FFFF, 1'b1);
    reg_write(A_ID, 32'h0, 1'b1);
    reg_expect(A_ID, 32'h00FF_FFFF, ID_VALUE);
    reg_expect(A_CTRL, 32'h1, 32'h1);
    reg_expect(A_ENGINE, 32'h3, 32'h1);

    note("unknown queues, other engines' responses and stray data");
    for (int q = NQ - 4; q < NQ; q++) stray_queue[q] = 1;
    cfg_interleave = 3;
    cfg_wrong_pm   = 40;
    cfg_wrong_live = 1;
    cfg_stray_pm   = 30;
    for (int i = 0; i < 60; i++) begin
      if (i % 3 == 0) begin
        p = new_packet(urange(RS_MAIN, NQ, 63));
        add_random_buffer(p, 2, 0, urange(RS_MAIN, 0, 200), chance(RS_MAIN, 500));
        push(p);
      end
      push(random_packet(least_loaded_queue(0, 0), R, 3));
    end
    wait_drained(40000);
    cfg_wrong_pm = 0;
    cfg_stray_pm = 0;
    core_cycles(20);
    if (expected_count[CNT_ENGINE] == 0 || expected_count[CNT_STRAY] == 0) fail("no injected responses");
    check_counters("drops");

    note("stray data leaves no line behind");
    for (int q = 0; q < NQ; q++) stray_queue[q] = 0;
    sweep_held(1'b1);
    check_counters("after stray data");

    note("DROP_ENGINE saturates");
    cfg_wrong_pm   = 1000;
    cfg_wrong_live = 0;
    wait (expected_count[CNT_ENGINE] >= 32'h10004);
    cfg_wrong_pm = 0;
    core_cycles(20);
    reg_expect(A_COUNT0 + 12'(4 * CNT_ENGINE), 32'hFFFF, 32'hFFFF);
    check_counters("saturation");

    note("full descriptor store");
    set_enable(0);
    check_status_idle();
    cfg_interleave = 1;
    taken = desc_taken;
    for (int i = 0; i < PORT_HOLD + 4; i++) begin
      p = new_packet(6);
      add_random_buffer(p, 1, 0, urange(RS_MAIN, 1, 64), 1'b1);
      push(p);
    end
    p = new_packet(7);
    add_random_buffer(p, 2, 0, 100, 1'b1);
    push(p);
    begin
      string log = "";
      int seen = desc_taken;
      for (int i = 0; i < 2 * PORT_HOLD + 100; i++) begin
        core_cycles(1);
        if (desc_taken != seen) begin
          log = {log, $sformatf(" q%0d@%0d", last_taken_queue, cycle)};
          seen = desc_taken;
        end
      end
      note($sformatf("port took %0d descriptors", desc_taken - taken));
      if (desc_taken - taken != PORT_HOLD)
        fail($sformatf("port took %0d descriptors while disabled, expected the first %0d of queue 6:%s",
                       desc_taken - taken, PORT_HOLD, log));
    end
    for (int i = 0; i < 200; i++) begin
      if (desc_valid !== 1'b1 || desc_ready !== 1'b0) fail("desc_ready rose while the store is full");
      core_cycles(1);
    end
    reg_expect(A_STATUS, 32'h1, 32'h1);
    set_enable(1);
    wait_drained(20000);
    check_status_idle();
    check_counters("full store");
  endtask

  // limits

  task automatic run_limits();
    source_packet p;
    longint unsigned a;
    int third_lines = R / 3 + 1;
    int half_lines  = R / 2 + 4;
    int taken;

    cfg_credit_pool = 2047;
    power_on();
    set_engine(2);
    note("the link returns 2,047 credits");
    check_status_idle();
    if (credit_mirror != 2047) fail("credit mirror lost count");
    set_enable(1);

    // too many lines over three buffers
    p = new_packet(3);
    add_random_buffer(p, 2, 0, 128, 1'b1);
    push(p);
    p = new_packet(3);
    for (int i = 0; i < 3; i++) add_random_buffer(p, third_lines, 0, third_lines * 64, i == 2);
    push(p);
    push(random_packet(3, R, 2));

    // one line too many at the largest offset, then the largest length
    p = new_packet(3);
    add_random_buffer(p, R + 1, 63, (R - 1) * 64 + 2, 1'b1);
    push(p);
    p = new_packet(3);
    add_random_buffer(p, 1, 5, 16'hFFFF, 1'b1);
    push(p);
    push(random_packet(3, R, 2));

    // too long at the second buffer, with the rest of the packet discarded
    p = new_packet(11);
    add_random_buffer(p, half_lines, 0, half_lines * 64, 1'b0);
    add_random_buffer(p, half_lines, 0, half_lines * 64, 1'b0);
    add_random_buffer(p, 1, 0, 64, 1'b0);
    add_random_buffer(p, 1, 9, 30, 1'b1);
    push(p);
    push(random_packet(11, R, 2));

    // D + 2 descriptors, then D + 4
    p = new_packet(12);
    for (int i = 0; i < D + 2; i++) add_random_buffer(p, 1, 0, 64, i == D + 1);
    push(p);
    p = new_packet(12);
    for (int i = 0; i < D + 4; i++) add_random_buffer(p, 1, 3, 30, i == D + 3);
    push(p);
    push(random_packet(12, R, 2));

    // zero-length descriptor inside a packet, then empty packets
    p = new_packet(13);
    add_random_buffer(p, 2, 0, 128, 1'b0);
    add_buffer(p, random_line_address(), 0, 1'b0);
    add_random_buffer(p, 1, 20, 33, 1'b1);
    push(p);
    p = new_packet(13);
    add_buffer(p, random_line_address(), 0, 1'b1);
    push(p);
    p = new_packet(13);
    add_buffer(p, random_line_address(), 0, 1'b0);
    add_buffer(p, random_line_address(), 0, 1'b1);
    push(p);
    push(random_packet(13, R, 2));

    // longest legal packets, R lines over D + 1 buffers and over D buffers
    p = new_packet(14);
    for (int i = 0; i < D + 1; i++) begin
      int lines = R / (D + 1) + (i < R % (D + 1) ? 1 : 0);
      add_random_buffer(p, lines, 0, lines * 64, i == D);
    end
    push(p);
    p = new_packet(14);
    for (int i = 0; i < D; i++) begin
      int lines = R / D + (i < R % D ? 1 : 0);
      add_random_buffer(p, lines, 1, lines * 64 - 62, 1'b0);
    end
    add_buffer(p, random_line_address(), 0, 1'b1);
    push(p);
    p = new_packet(15);
    add_random_buffer(p, R, 63, (R - 1) * 64 + 1, 1'b1);
    push(p);
    p = new_packet(15);
    add_random_buffer(p, R, 0, R * 64, 1'b1);
    push(p);

    // a buffer of R whole lines ended by a zero-length descriptor
    p = new_packet(NQ / 2);
    add_random_buffer(p, R, 0, R * 64, 1'b0);
    add_buffer(p, random_line_address(), 0, 1'b1);
    push(p);
    push(random_packet(NQ / 2, R, 3));
    p = new_packet(NQ / 2);
    add_random_buffer(p, 3, 50, 100, 1'b0);
    add_buffer(p, random_line_address(), 0, 1'b1);
    push(p);
    push(random_packet(NQ / 2, R, 3));

    wait_drained(30000);
    if (expected_count[CNT_LONG] != 6 || expected_count[CNT_EMPTY] != 4)
      fail($sformatf("model counted %0d long and %0d empty", expected_count[CNT_LONG], expected_count[CNT_EMPTY]));
    check_status_idle();
    check_counters("limits");

    // With the engine disabled every queue holds a complete packet, so a drop
    // steps the queue's write pointer back over the stored descriptors.
    note("every queue: over-long packets behind a stored packet");
    set_enable(0);
    cfg_interleave = 4;
    for (int q = 0; q < NQ; q++) begin
      p = new_packet(q);
      add_random_buffer(p, 2, 0, 128, 1'b1);
      push(p);
      p = new_packet(q);
      add_random_buffer(p, half_lines, 0, half_lines * 64, 1'b0);
      add_random_buffer(p, half_lines, 7, half_lines * 64 - 7, 1'b0);
      add_random_buffer(p, 1, 0, 64, 1'b0);
      add_random_buffer(p, 2, 3, 90, 1'b1);
      push(p);
      push(random_packet(q, R, 2));
    end
    wait_source_empty(20000);
    core_cycles(20);
    set_enable(1);
    wait_drained(30000);

    // an idle queue drops its stored descriptors whole
    note("every queue: over-long packets on an idle queue");
    for (int q = 0; q < NQ; q++) begin
      p = new_packet(q);
      add_random_buffer(p, 3, 0, 192, 1'b0);
      add_random_buffer(p, R, 0, R * 64, 1'b0);
      add_random_buffer(p, 1, 0, 64, 1'b1);
      push(p);
      p = new_packet(q);
      for (int i = 0; i < D + 2; i++) add_random_buffer(p, 1, 0, 64, i == D + 1);
      push(p);
      p = new_packet(q);
      add_random_buffer(p, 2, urange(RS_MAIN, 0, 63), 70, 1'b0);
      add_random_buffer(p, 1, urange(RS_MAIN, 0, 20), urange(RS_MAIN, 1, 40), 1'b0);
      add_buffer(p, random_line_address(), 0, 1'b1);
      push(p);
    end
    wait_drained(30000);
    if (expected_count[CNT_LONG] != 3 * NQ) fail($sformatf("model counted %0d long", expected_count[CNT_LONG]));
    check_status_idle();
    check_counters("every queue");

    // drop at the D + 1th descriptor, before the end of packet comes
    note("queue 5: too long at a D + 1th descriptor without end of packet");
    p = new_packet(5);
    for (int i = 0; i < D + 1; i++) add_random_buffer(p, 1, 0, 64, 1'b0);
    push(p);
    wait_source_empty(2000);
    core_cycles(20);
    if (expected_count[CNT_LONG] != 1) fail($sformatf("model counted %0d long", expected_count[CNT_LONG]));
    check_counters("open packet of D + 1 descriptors");

    // discard the rest, then send D + 1 descriptors with end of packet
    p = new_packet(5);
    add_random_buffer(p, 2, 0, 128, 1'b0);
    add_random_buffer(p, 1, 0, 64, 1'b1);
    push(p);
    p = new_packet(5);
    for (int i = 0; i < D + 1; i++) add_random_buffer(p, 1, 0, 64, i == D);
    push(p);
    wait_drained(4000);
    if (expected_count[CNT_LONG] != 0 || expected_count[CNT_PACKETS] != 1)
      fail($sformatf("model counted %0d long and %0d sent", expected_count[CNT_LONG], expected_count[CNT_PACKETS]));
    check_counters("after the long packet");

    // At Q = 4 and 8 the open packets of D descriptors take every word of
    // the store, and no packet is complete until its end of packet goes in.
    note("every queue: open packets of D descriptors, then their ends");
    cfg_interleave = 1;
    taken = desc_taken;
    for (int round = 0; round <= D; round++) begin
      for (int q = 0; q < NQ; q++) begin
        p = new_packet(q);
        add_random_buffer(p, 1, 0, 64, round == D);
        push(p);
      end
    end
    for (int n = 0; desc_taken - taken < NQ * (D + 1); n++) begin
      core_cycles(1);
      if (desc_valid !== 1'b1 && desc_taken > taken && desc_taken - taken < NQ * (D + 1))
        fail("desc_valid dropped between descriptors");
      if (n > 8 * NQ * (D + 1))
        fail($sformatf("port took %0d of %0d descriptors, the last for queue %0d", desc_taken - taken,
                       NQ * (D + 1), last_taken_queue));
    end
    note($sformatf("port took %0d descriptors", desc_taken - taken));
    wait_drained(20000);
    if (expected_count[CNT_PACKETS] != NQ) fail($sformatf("model sent %0d packets", expected_count[CNT_PACKETS]));
    check_status_idle();
    check_counters("open packets");

    // a queue closed by its end of packet takes descriptors again
    note("every queue: one more packet after the open packets");
    for (int q = 0; q < NQ; q++) begin
      p = new_packet(q);
      add_random_buffer(p, 2, 0, 128, 1'b1);
      push(p);
    end
    wait_drained(20000);
    if (expected_count[CNT_PACKETS] != NQ) fail($sformatf("model sent %0d packets", expected_count[CNT_PACKETS]));
    check_status_idle();
    check_counters("after the open packets");
  endtask

  // core reset

  // an access that starts in the first apb_clk cycle after the release
  task automatic access_after_core_reset();
    logic [31:0] rdata;
    bit error, completed;
    int n;
    apb_transfer(1'b1, A_ENGINE, 32'h2, rdata, error, completed, n);
    if (!completed) fail("first access after the core reset cut short");
    repeat (4) @(posedge apb_clk);
    reg_expect(A_ENGINE, 32'h3, error ? 32'h0 : 32'h2);
    note($sformatf("first access after the core reset ended with pslverr %b", error));
  endtask

  task automatic traffic_mix(int packets);
    cfg_retry_pm   = 60;
    cfg_ready_pm   = 600;
    cfg_interleave = 3;
    cfg_delay_max  = 120;
    random_traffic(packets, 3);
  endtask

  task automatic run_core_reset();
    source_packet p;
    logic [31:0] data;

    power_on();
    start_engine(1);
    traffic_mix(120);
    core_cycles(700);

    note("core reset with descriptor A of A,B,C taken");
    cfg_interleave = 1;
    p = new_packet(10);
    add_random_buffer(p, 2, 0, 128, 1'b0);
    add_random_buffer(p, 2, 7, 90, 1'b0);
    add_random_buffer(p, 1, 0, 64, 1'b1);
    p.probe = 1;
    src_fifo.push_front(p);
    @(probe_event);
    #0.2;
    if (outstanding == 0 && !sink_open) note("no read or open packet at the reset");
    note($sformatf("reset with %0d reads outstanding, stream packet open %b", outstanding, sink_open));
    core_rst_n = 1'b0;
    fork
      hold_core_reset(400);
      begin
        repeat (3) @(posedge apb_clk);
        reg_read(A_STATUS, data, 1'b1);
        reg_write(A_CTRL, 32'h1, 1'b1);
        reg_write(A_ENGINE, 32'h3, 1'b1);
      end
    join
    core_rst_n = 1'b1;
    access_after_core_reset();
    check_reset_values();
    start_engine(2);
    traffic_mix(80);
    wait_drained(40000);
    check_status_idle();
    check_counters("after the first core reset");

    note("minimum core reset during retries, credits back late");
    traffic_mix(100);
    cfg_retry_pm = 250;
    core_cycles(500);
    #0.31;
    cfg_credit_wait = 400;
    core_reset();
    access_after_core_reset();
    check_reset_values();
    start_engine(3);
    wait (cycle >= release_cycle + cfg_credit_wait);
    cfg_credit_wait = 16;
    cfg_retry_pm = 60;
    wait_drained(40000);
    check_status_idle();
    check_counters("after the second core reset");
  endtask

  // APB reset

  // cut an access at a given apb_clk cycle with the APB reset
  task automatic cut_access(bit write, logic [11:0] address, logic [31:0] wdata, int at);
    logic [31:0] rdata;
    bit error, completed;
    int n;
    fork
      apb_transfer(write, address, wdata, rdata, error, completed, n);
      begin
        @(posedge apb_clk);
        repeat (at) @(posedge apb_clk);
        #1.3;
        apb_rst_n = 1'b0;
      end
    join
    if (apb_rst_n === 1'b1) fail("APB reset came after the access ended");
    hold_apb_reset();
    apb_rst_n = 1'b1;
  endtask

  task automatic run_apb_reset();
    logic [31:0] data;
    power_on();
    start_engine(1);
    traffic_mix(150);
    core_cycles(600);

    note("APB reset during a read, in mid-traffic");
    cut_access(1'b0, A_STATUS, 32'h0, 2);
    reg_expect(A_ID, 32'h00FF_FFFF, ID_VALUE);
    reg_expect(A_CTRL, 32'h1, 32'h1);
    reg_expect(A_ENGINE, 32'h3, 32'h1);

    note("APB reset during a write, in mid-traffic");
    cut_access(1'b1, A_CTRL, 32'h1, 1);
    reg_expect(A_CTRL, 32'h1, 32'h1);
    core_cycles(200);
    apb_reset();
    reg_expect(A_ENGINE, 32'h3, 32'h1);

    wait_drained(40000);
    check_status_idle();
    check_counters("APB resets in traffic");

    note("APB reset during an ENGINE write");
    set_enable(0);
    for (int at = 0; at < 4; at++) begin
      cut_access(1'b1, A_ENGINE, 32'h2, at);
      reg_read(A_ENGINE, data);
      if (data[1:0] != 2'd1 && data[1:0] != 2'd2) fail($sformatf("ENGINE reads %0d after a cut write", data[1:0]));
      set_engine(1);
    end
    set_enable(1);
    traffic_mix(30);
    wait_drained(20000);
    check_counters("after the cut writes");
  endtask

  // resets at minimum length

  task automatic sweep_point(int variant, int at);
    logic [31:0] rdata, data;
    bit error, completed, first_error, first_done;
    int n;
    bit core_part = variant != 0;
    bit apb_part  = variant != 1;

    set_engine(1);
    fork
      apb_transfer(1'b1, A_ENGINE, 32'h2, rdata, error, completed, n);
      begin
        @(posedge apb_clk);
        repeat (at) @(posedge apb_clk);
        #1.3;
        if (core_part) core_rst_n = 1'b0;
        if (apb_part) apb_rst_n = 1'b0;
        fork
          if (core_part) begin
            hold_core_reset();
            core_rst_n = 1'b1;
          end
          if (apb_part) begin
            hold_apb_reset();
            apb_rst_n = 1'b1;
          end
        join
      end
    join
    if (variant == 1 && !completed) fail($sformatf("ENGINE write cut at cycle %0d by a core reset never ended", at));

    // first access after the release, then a settled one
    apb_transfer(1'b0, A_ENGINE, 32'h0, data, first_error, first_done, n);
    if (!first_done) fail("access after the reset cut short");
    repeat (4) @(posedge apb_clk);
    reg_read(A_ENGINE, data);
    case (variant)
      0: if (data[1:0] != 2'd1 && data[1:0] != 2'd2)
           fail($sformatf("ENGINE reads %0d after an APB reset at cycle %0d of its write", data[1:0], at));
      1: if (completed && error ? data[1:0] != 2'd0 : (data[1:0] != 2'd0 && data[1:0] != 2'd2))
           fail($sformatf("ENGINE reads %0d after a core reset at cycle %0d of its write, which ended with pslverr %b",
                          data[1:0], at, error));
      default: if (data[1:0] != 2'd0)
           fail($sformatf("ENGINE reads %0d after both resets at cycle %0d of its write", data[1:0], at));
    endcase
    if (core_part) check_reset_values_except_engine();
  endtask

  // Two accesses back to back, with the core reset asserted near the end of
  // the first. A second access that starts in the reset must end with
  // apb_pslverr, whichever state the APB side is in when it sees the reset.
  task automatic back_to_back_point(real delay_ns, output bit checked);
    logic [31:0] rdata;
    bit error, completed;
    int n;
    realtime asserted, second_start;
    apb_back_to_back = 1;
    fork
      begin
        apb_transfer(1'b0, A_ID, '0, rdata, error, completed, n);
        second_start = apb_last_end - APB_DRIVE_NS + 10.0;
        apb_transfer(1'b1, A_CTRL, 32'h1, rdata, error, completed, n);
      end
      begin
        #(delay_ns);
        core_rst_n = 1'b0;
        asserted = $realtime;
        hold_core_reset();
        core_rst_n = 1'b1;
      end
    join
    apb_back_to_back = 0;
    checked = asserted < second_start - 1.0;
    if (checked && !error)
      fail($sformatf("access starting at %0t, %0.1f ns into a core reset, ended without apb_pslverr",
                     second_start, second_start - asserted));
    repeat (6) @(posedge apb_clk);
  endtask

  task automatic check_reset_values_except_engine();
    reg_expect(A_CTRL, 32'h1, 32'h0);
    for (int i = 0; i < COUNTERS; i++) reg_expect(A_COUNT0 + 12'(4 * i), 32'hFFFF, 32'h0);
  endtask

  task automatic run_resets();
    logic [31:0] rdata;
    bit error, completed;
    int length;
    string variant_name [3] = '{"APB reset", "core reset", "both resets"};

    // start from whatever state the simulator gives, then both resets together
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;
    core_cycles(40);
    note("both resets together at their minimum lengths");
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    fork
      begin
        hold_apb_reset();
        apb_rst_n = 1'b1;
      end
      begin
        hold_core_reset();
        core_rst_n = 1'b1;
      end
    join
    @(posedge apb_clk);
    repeat (4) @(posedge apb_clk);
    check_reset_values();
    check_status_idle();
    start_engine(1);
    traffic_mix(40);
    core_cycles(300);

    note("core reset alone at its minimum length");
    core_reset();
    access_after_core_reset();
    check_reset_values();
    start_engine(2);
    traffic_mix(40);
    core_cycles(300);

    note("APB reset alone at its minimum length");
    apb_reset();
    reg_expect(A_ENGINE, 32'h3, 32'h2);
    core_cycles(200);

    note("both resets, core first");
    #0.4;
    core_rst_n = 1'b0;
    core_cycles(10);
    apb_rst_n = 1'b0;
    fork
      begin
        hold_apb_reset();
        apb_rst_n = 1'b1;
      end
      begin
        hold_core_reset();
        core_rst_n = 1'b1;
      end
    join
    @(posedge apb_clk);
    repeat (4) @(posedge apb_clk);
    check_reset_values();
    start_engine(3);
    traffic_mix(40);
    core_cycles(300);

    note("both resets, APB first, core released first");
    apb_rst_n = 1'b0;
    #7.1;
    core_rst_n = 1'b0;
    hold_core_reset();
    core_rst_n = 1'b1;
    #23.0;
    apb_rst_n = 1'b1;
    repeat (4) @(posedge apb_clk);
    check_reset_values();
    start_engine(1);
    traffic_mix(30);
    wait_drained(40000);
    check_status_idle();
    check_counters("after the reset pairs");

    // reference length of one ENGINE write
    set_enable(0);
    apb_transfer(1'b1, A_ENGINE, 32'h1, rdata, error, completed, length);
    if (!completed || error) fail("reference ENGINE write failed");
    note($sformatf("an ENGINE write takes %0d apb_clk cycles", length));

    for (int variant = 0; variant < 3; variant++) begin
      note($sformatf("%s in each cycle of an ENGINE write", variant_name[variant]));
      for (int at = 0; at < length; at++) sweep_point(variant, at);
    end

    start_engine(2);
    traffic_mix(30);
    wait_drained(40000);
    check_status_idle();
    check_counters("after the sweep");

    note("core reset around the end of the first of two back-to-back accesses");
    begin
      realtime t0;
      real first_ns;
      int checked = 0;
      bit hit;
      logic [31:0] rdata;
      @(posedge apb_clk);
      t0 = $realtime;
      apb_transfer(1'b0, A_ID, '0, rdata, error, completed, length);
      first_ns = apb_last_end - t0;
      for (real d = first_ns - 30.0; d < first_ns + 12.0; d += 1.7) begin
        @(posedge apb_clk);
        back_to_back_point(d, hit);
        checked += hit;
      end
      note($sformatf("%0d second accesses started in the reset", checked));
    end
    check_reset_values();
  endtask

  // engine number

  task automatic run_engine();
    power_on();
    note("ENGINE write while enabled");
    start_engine(1);
    reg_write(A_ENGINE, 32'h2, 1'b1);
    reg_expect(A_ENGINE, 32'h3, 32'h1);

    note("ENGINE write while disabled and busy");
    cfg_hold = 1;
    random_traffic(8, 2);
    wait (hold_list.size() >= 4);
    core_cycles(20);
    set_enable(0);
    reg_expect(A_STATUS, 32'h1, 32'h0);
    reg_write(A_ENGINE, 32'h2, 1'b1);
    reg_expect(A_ENGINE, 32'h3, 32'h1);

    // started packets finish while disabled, the others stay stored
    cfg_hold_release = 1000000;
    wait (hold_list.size() == 0 && outstanding == 0);
    cfg_hold = 0;
    cfg_hold_release = 0;
    wait_source_empty(20000);
    wait_started_done();
    note($sformatf("%0d packets stored while disabled and idle", expected_left()));
    set_engine(2);
    reg_expect(A_ENGINE, 32'h3, 32'h2);
    set_enable(1);
    wait_drained(20000);

    note("ENGINE write while disabled and idle");
    set_enable(0);
    check_status_idle();
    set_engine(3);
    reg_expect(A_ENGINE, 32'h3, 32'h3);
    set_enable(1);

    note("responses with the old number");
    cfg_wrong_pm   = 60;
    cfg_wrong_live = 1;
    cfg_retry_pm   = 80;
    random_traffic(40, 3);
    wait_drained(30000);
    cfg_wrong_pm = 0;
    core_cycles(10);
    check_counters("engine 3");

    set_enable(0);
    check_status_idle();
    set_engine(0);
    set_enable(1);
    cfg_wrong_pm = 40;
    random_traffic(20, 2);
    wait_drained(30000);
    cfg_wrong_pm = 0;
    core_cycles(10);
    check_status_idle();
    check_counters("engine 0");
  endtask

  // banks

  // For each slice in turn, a packet of local queue 0 streams while the lines
  // of local queue 1 arrive one a cycle, their banks in step with its reads,
  // so that they wait in the write buffer. Its last line comes first, so the
  // entries of the buffer take the ring's first slots in both orders. Each
  // slice starts its lines one cycle later than the one before, so one of
  // the four meets the banks of the reads. Local queues 2 and 3 then get
  // their lines in ring order, one every four cycles, each packet's first
  // line last, so that a first slot that a parked line marked as written
  // makes its packet look complete before that line comes, and the packet
  // sends stale data.
  task automatic park_behind_reads();
    grow_credit_pool(NQ * R);
    cfg_hold = 1;
    for (int slice = 0; slice < 4; slice++) begin
      int streaming = 48;
      note($sformatf("slice %0d: lines parked behind the reads, %0d cycles late", slice, slice));
      for (int local_queue = 0; local_queue < 4; local_queue++) begin
        int lines = local_queue == 0 ? streaming : R;
        source_packet p = new_packet(4 * local_queue + slice);
        add_random_buffer(p, lines, 0, lines * 64, 1'b1);
        push(p);
      end
      wait_source_empty(2000);
      wait_held(streaming + 3 * R, 2000);

      // fill the slice with the first packet, then start the stream
      cfg_ready_pm = 0;
      release_held(slice);
      core_cycles(60);
      cfg_ready_pm = 1000;
      core_cycles(20 + slice);
      void'(hold_to_front(4 + slice, 0, R));
      hold_list.push_front(hold_list[R - 1]);
      hold_list.delete(R);
      cfg_hold_release = R;

      // wait for both packets to leave
      while (expected[slice].size() > 0 || expected[4 + slice].size() > 0) core_cycles(1);

      // the other rings, slowly and in order, each packet's first line last
      release_held(8 + slice, 1, R - 1, 4);
      release_held(8 + slice, 0, 1, 4);
      release_held(12 + slice, 1, R - 1, 4);
      release_held(12 + slice, 0, 1, 4);
      wait_drained(4000);
    end
    cfg_hold = 0;
  endtask

  // Two local queues of a slice stream one-line packets, which the framer
  // reads in turn, one a cycle, while the lines of one bank of the other two
  // (long_base and the next) arrive back to back. Each read of that bank
  // parks a line until the write buffer holds three lines of the bank. From
  // then on the framer must give way whenever its next read needs the bank,
  // also right after a one-line packet whose follower is not chosen yet, or
  // the next line is lost and its packet never completes. Run with the long
  // packets on local queues 2 and 3 and then on 0 and 1, so that the parked
  // slots cover both halves of the slot numbers.
  task automatic one_bank_against_short_packets(int long_base);
    grow_credit_pool(NQ * R);
    cfg_hold = 1;
    for (int slice = 0; slice < 4; slice++) begin
      int short_base = 2 - long_base;
      note($sformatf("slice %0d: lines of one bank of local queues %0d and %0d against one-line packets",
                     slice, long_base, long_base + 1));
      for (int bank = 0; bank < 4; bank++) begin
        int same [$], others [$];
        for (int local_queue = long_base; local_queue < long_base + 2; local_queue++) begin
          source_packet p = new_packet(4 * local_queue + slice);
          add_random_buffer(p, R, 0, R * 64, 1'b1);
          push(p);
        end
        for (int i = 0; i < 16; i++)
          for (int local_queue = short_base; local_queue < short_base + 2; local_queue++) begin
            source_packet p = new_packet(4 * local_queue + slice);
            add_random_buffer(p, 1, 0, 64, 1'b1);
            push(p);
          end
        wait_source_empty(4000);
        wait_held(2 * R + 32, 4000);

        // send the one-line packets with the stream stopped
        cfg_ready_pm = 0;
        release_held(4 * short_base + slice);
        release_held(4 * short_base + 4 + slice);
        core_cycles(20);

        // start the stream and send the lines of the bank back to back
        foreach (hold_list[i])
          if (hold_list[i] % 4 == bank) same.push_back(hold_list[i]);
          else others.push_back(hold_list[i]);
        hold_list = {same, others};
        cfg_ready_pm = 1000;
        cfg_hold_release = same.size();
        while (cfg_hold_release > 0) core_cycles(1);
        cfg_hold_release = others.size();
        wait_drained(4000);
      end
    end
    cfg_hold = 0;
    cfg_hold_release = 0;
  endtask

  task automatic run_banks();
    power_on();
    start_engine(1);
    park_behind_reads();
    check_counters("parked lines");
    one_bank_against_short_packets(2);
    check_counters("one bank against one-line packets");
    one_bank_against_short_packets(0);
    check_counters("one bank of the low queues against one-line packets");
    cfg_banks      = 1;
    cfg_delay_min  = 60;
    cfg_delay_max  = 160;
    cfg_interleave = 4;
    for (int slice = 0; slice < 4; slice++) begin
      note($sformatf("slice %0d", slice));
      cfg_bank_slice = slice;
      for (int i = 0; i < 90; i++) push(aligned_packet(least_loaded_queue(1, slice), R));
      for (int i = 0; i < 10; i++) push(random_packet(least_loaded_queue(0, 0), R, 2));
      wait_drained(40000);
    end
    check_status_idle();
    check_counters("banks");
  endtask

  // backpressure

  // One ring's worth of short packets for every queue, each packet of the
  // given lines at random offsets, so that packet starts and ends fall on
  // every ring index. With marks, every packet is ended by a zero-length
  // descriptor, which names the slot of the packet's last line.
  task automatic ring_sweep(int lead, int lines, bit marks = 0);
    for (int q = 0; q < NQ; q++) begin
      int used = 0;
      while (used < R) begin
        int n = (used == 0 && lead > 0) ? lead : lines;
        source_packet p = new_packet(q);
        int offset;
        if (n > R - used) n = R - used;
        offset = urange(RS_MAIN, 0, 63);
        add_random_buffer(p, n, offset, (n - 1) * 64 + urange(RS_MAIN, 1, 64 - offset), !marks);
        if (marks) add_buffer(p, random_line_address(), 0, 1'b1);
        push(p);
        used += n;
      end
    end
  endtask

  // Rings full and the stream stopped, then released. One-line packets run
  // at half rate in a slice, so a slice can miss its turn and rotation is
  // checked only for longer packets.
  task automatic sweep_rotation(int lead, int lines);
    int checked = rotations;
    cfg_ready_pm = 0;
    ring_sweep(lead, lines);
    wait_source_empty(20000);
    while (outstanding > 0) core_cycles(1);
    core_cycles(100);
    check_rotation = lines > 1;
    last_slice = -1;
    cfg_ready_pm = 1000;
    wait_drained(20000);
    check_rotation = 0;
    note($sformatf("%0d-line packets: %0d grants checked for rotation", lines, rotations - checked));
    if (lines > 1 && rotations - checked < 4 * R / lines) fail("too few grants with every slice complete");
  endtask

  // Every line of the sweep is held until all are requested, so a slot that
  // looks written before its new line arrives sends stale data. In ring
  // order, each queue gets a line every 32 cycles, and its head waits at
  // every slot before the slot's line comes.
  task automatic sweep_held(bit in_order = 0);
    string order = in_order ? "in ring order" : "at random";
    note({"every ring index: lines held until the ring is read, packets ended by zero-length descriptors, answered ", order});
    grow_credit_pool(NQ * R);
    cfg_hold = 1;
    ring_sweep(0, 1, 1'b1);
    wait_source_empty(20000);
    while (hold_list.size() < NQ * R) core_cycles(1);
    core_cycles(100);

    if (in_order) begin
      // take one line of every queue in turn, one every two cycles
      int by_queue [QUEUE_IDS][$];
      foreach (hold_list[i]) by_queue[tag_queue(hold_list[i])].push_back(hold_list[i]);
      hold_list.delete();
      for (int index = 0; index < R; index++)
        for (int q = 0; q < NQ; q++)
          if (by_queue[q].size() > index) hold_list.push_back(by_queue[q][index]);
      cfg_hold_gap = 2;
    end else begin
      // answer in random order, so that lines meet busy banks
      for (int i = hold_list.size() - 1; i > 0; i--) begin
        int j = urange(RS_LINK, 0, i);
        int t = hold_list[i];
        hold_list[i] = hold_list[j];
        hold_list[j] = t;
      end
    end
    cfg_hold_release = 1000000;
    wait_drained(20000);
    cfg_hold = 0;
    cfg_hold_release = 0;
    cfg_hold_gap = 1;
  endtask

  task automatic run_backpressure();
    power_on();
    start_engine(1);

    note("every ring index: packet starts, ends and rotation");
    cfg_interleave = 4;
    sweep_rotation(0, 1);
    sweep_rotation(0, 2);
    sweep_rotation(1, 2);
    sweep_rotation(0, 3);
    sweep_rotation(0, 12);
    sweep_rotation(4, 12);

    sweep_held();
    sweep_held(1'b1);
    cfg_interleave = 1;

    note("round-robin over slices holding complete packets");
    cfg_ready_pm = 0;
    for (int i = 0; i < 96; i++) push(aligned_packet(least_loaded_queue(0, 0), 12));
    wait_source_empty(20000);
    while (outstanding > 0) core_cycles(1);
    core_cycles(100);
    check_rotation = 1;
    last_slice = -1;
    rotations = 0;
    cfg_ready_pm = 1000;
    wait_drained(20000);
    check_rotation = 0;
    note($sformatf("%0d grants checked for rotation", rotations));
    if (rotations < 20) fail("too few grants with every slice complete");

    note("random backpressure");
    cfg_ready_pm   = 500;
    cfg_stall_pm   = 8;
    cfg_stall_min  = 50;
    cfg_stall_max  = 400;
    cfg_retry_pm   = 30;
    cfg_interleave = 4;
    cfg_delay_max  = 100;
    for (int i = 0; i < 220; i++) push(chance(RS_MAIN, 500) ? aligned_packet(least_loaded_queue(0, 0), R)
                                                             : random_packet(least_loaded_queue(0, 0), R, 3));
    wait_drained(80000);
    check_status_idle();
    check_counters("backpressure");
  endtask

  // mixed

  task automatic run_mixed();
    source_packet p;
    power_on();
    start_engine(2);
    stray_queue[NQ - 1] = 1;
    cfg_retry_pm   = 40;
    cfg_storm_pm   = 10;
    cfg_storm_max  = 5;
    cfg_wrong_pm   = 5;
    cfg_stray_pm   = 5;
    cfg_ready_pm   = 800;
    cfg_stall_pm   = 3;
    cfg_stall_max  = 120;
    cfg_gap_pm     = 100;
    cfg_interleave = 4;
    cfg_delay_max  = 150;
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 90; i++) begin
        int kind = urange(RS_MAIN, 0, 99);
        if (kind < 3) begin
          p = new_packet(urange(RS_MAIN, NQ, 63));
          add_random_buffer(p, 1, 0, urange(RS_MAIN, 1, 64), 1'b1);
        end else if (kind < 6) begin
          p = new_packet(least_loaded_queue(0, 0));
          for (int b = 0; b < 3; b++) add_random_buffer(p, 12, urange(RS_MAIN, 0, 63), 700, b == 2);
        end else if (kind < 8) begin
          p = new_packet(least_loaded_queue(0, 0));
          add_buffer(p, random_line_address(), 0, 1'b1);
        end else if (kind < 40) begin
          p = aligned_packet(least_loaded_queue(0, 0), R);
        end else begin
          p = random_packet(least_loaded_queue(0, 0), R, 4);
        end
        push(p);
      end
      if (round == 1) begin
        core_cycles(400);
        note("enable cleared and set in traffic");
        set_enable(0);
        core_cycles(300);
        set_enable(1);
      end
      wait_drained(60000);
      note($sformatf("round %0d: %0d packets, %0d retries, %0d injected", round, packets_seen, retries_sent, injected));
    end
    cfg_wrong_pm = 0;
    cfg_stray_pm = 0;
    core_cycles(10);
    check_status_idle();
    check_counters("mixed");
    trickle_phase();
    busy_phase();
  endtask

  // trickle

  // A few packets at a time over a slow link, so that the engine stays below
  // R slots in use and starts packets before their last line has arrived, on
  // rings that wrap many times.
  function automatic int lines_in_engine();
    int n = 0;
    for (int q = 0; q < NQ; q++) n += queued_lines(q);
    return n;
  endfunction

  task automatic trickle_phase();
    note("light load over a slow link");
    cfg_delay_min  = 4;
    cfg_delay_max  = 200;
    cfg_interleave = 2;
    for (int i = 0; i < 250; i++) begin
      while (lines_in_engine() > R - 24) core_cycles(1);
      push(chance(RS_MAIN, 700) ? aligned_packet(urange(RS_MAIN, 0, NQ - 1), 24)
                                : random_packet(urange(RS_MAIN, 0, NQ - 1), 24, 3));
    end
    wait_drained(20000);
    check_status_idle();
    check_counters("trickle");
  endtask

  // main

  initial begin
    automatic int seed = 1;
    real limit_us;
    void'($value$plusargs("seed=%d", seed));
    trace_idle = $test$plusargs("trace_idle");
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    for (int s = 0; s < 5; s++) begin
      rng_state[s] = 64'h9E3779B97F4A7C15 * 64'(seed * 8 + s + 1) ^ 64'(test_name.len() * 7919);
      for (int i = 0; i < test_name.len(); i++) rng_state[s] = rng_state[s] * 64'd31 + 64'(test_name[i]);
      if (rng_state[s] == 0) rng_state[s] = 64'h1;
    end
    model_reset();
    link_reset();

    case (test_name)
      "latency", "limits", "engine": limit_us = 40.0;
      "errors":                      limit_us = 160.0;
      default:                       limit_us = 80.0;
    endcase
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog after %0.0f us", limit_us));
      end
    join_none

    note("start");
    case (test_name)
      "workload":     run_workload();
      "latency":      run_latency();
      "retry":        run_retry();
      "errors":       run_errors();
      "limits":       run_limits();
      "core_reset":   run_core_reset();
      "apb_reset":    run_apb_reset();
      "resets":       run_resets();
      "engine":       run_engine();
      "banks":        run_banks();
      "backpressure": run_backpressure();
      "mixed":        run_mixed();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("%0d packets, %0d beats, %0d reads, %0d retries, %0d injected, %0d core resets",
                   packets_seen, beats_seen, requests_seen, retries_sent, injected, core_resets));
    $display("BENCH PASS");
    $finish;
  end

endmodule
