// Slice packet scheduler
module txg_slice_sched
  import txg_pkg::SLOTS;
#(
  parameter  int QUEUES_PER_SLICE = txg_pkg::QUEUES_PER_SLICE,
  localparam int QUEUES           = QUEUES_PER_SLICE,
  localparam int RING             = SLOTS / QUEUES,
  localparam int USED_SLOTS       = QUEUES * RING,
  localparam int LEVELS           = $clog2(RING)
) (
  input  logic                          core_clk,
  input  logic                          core_rst_n,

  // ring state
  input  logic [USED_SLOTS-1:0]         slot_valid,
  input  logic [USED_SLOTS-1:0]         slot_eop,
  input  logic [USED_SLOTS-1:0]         head,
  input  logic [QUEUES-1:0]             head_valid,
  input  logic [QUEUES-1:0]             eop_one,
  input  logic [QUEUES-1:0]             eop_two,

  // framed packet ends
  input  logic                          packet_end,

  // the top would start a packet before its lines have all arrived
  input  logic                          incomplete_ok,

  // framed and next packet
  output logic                          cur_valid,
  output logic [QUEUES-1:0]             cur_queue,
  output logic                          next_valid,
  output logic [QUEUES-1:0]             next_queue,
  output logic                          cur_complete
);

  // complete runs
  logic [QUEUES-1:0][LEVELS:0][RING-1:0] run_generate;
  logic [QUEUES-1:0][LEVELS:0][RING-1:0] run_propagate;
  logic [USED_SLOTS-1:0]                 run_now;
  logic [USED_SLOTS-1:0]                 run;
  logic [QUEUES-1:0]                     complete_head;

  // look past the framed packet
  logic [RING-1:0]                       framed_valid;
  logic [RING-1:0]                       framed_eop;
  logic [RING-1:0]                       framed_run;
  logic [RING-1:0]                       framed_head;
  logic [LEVELS-1:0][RING-1:0]           after_found;
  logic [LEVELS:0][RING-1:0]             after_valid;
  logic [LEVELS:0][RING-1:0]             after_run;
  logic                                  past_valid;
  logic                                  past_complete;
  logic                                  past_fresh;

  // choice
  logic [QUEUES-1:0]                     framed;
  logic [QUEUES-1:0]                     legal;
  logic [QUEUES-1:0]                     complete;
  logic [QUEUES-1:0]                     above;
  logic [3:0][QUEUES-1:0]                request_class;
  logic [3:0][QUEUES-1:0]                request_first;
  logic [QUEUES-1:0]                     chosen;
  logic                                  chosen_valid;
  logic                                  chosen_complete;
  logic                                  next_complete;
  logic                                  next_start;
  logic                                  early;
  logic [QUEUES-1:0]                     offered;
  logic [QUEUES-1:0]                     last;

  // find complete runs
  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_run
    for (genvar index = 0; index < RING; index++) begin : g_base
      assign run_generate[queue][0][index]  = slot_valid[queue*RING+index] && slot_eop[queue*RING+index];
      assign run_propagate[queue][0][index] = slot_valid[queue*RING+index] && !slot_eop[queue*RING+index];
    end
    for (genvar level = 1; level <= LEVELS; level++) begin : g_level
      for (genvar index = 0; index < RING; index++) begin : g_index
        localparam int FAR = (index + (1 << (level - 1))) % RING;
        assign run_generate[queue][level][index]  = run_generate[queue][level-1][index]
                                                    || (run_propagate[queue][level-1][index]
                                                        && run_generate[queue][level-1][FAR]);
        assign run_propagate[queue][level][index] = run_propagate[queue][level-1][index]
                                                    && run_propagate[queue][level-1][FAR];
      end
    end
    assign run_now[queue*RING +: RING] = run_generate[queue][LEVELS];
  end

  // A stale run bit can only read low, because a line inside a packet
  // stays valid until the framer reads it, so one register is safe here.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      run <= '0;
    end else begin
      run <= run_now;
    end
  end

  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      complete_head[queue] = |(head[queue*RING +: RING] & run[queue*RING +: RING]);
    end
  end

  assign cur_complete = |(cur_queue & complete_head);

  // select the framed ring
  always_comb begin
    framed_valid = '0;
    framed_eop   = '0;
    framed_run   = '0;
    framed_head  = '0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      if (cur_queue[queue]) begin
        framed_valid = framed_valid | slot_valid[queue*RING +: RING];
        framed_eop   = framed_eop | slot_eop[queue*RING +: RING];
        framed_run   = framed_run | run[queue*RING +: RING];
        framed_head  = framed_head | head[queue*RING +: RING];
      end
    end
  end

  // find the next packet start
  for (genvar index = 0; index < RING; index++) begin : g_after_base
    localparam int NEXT = (index + 1) % RING;
    assign after_found[0][index] = framed_eop[index];
    assign after_valid[0][index] = framed_valid[NEXT];
    assign after_run[0][index]   = framed_run[NEXT];
  end

  for (genvar level = 1; level <= LEVELS; level++) begin : g_after_level
    for (genvar index = 0; index < RING; index++) begin : g_index
      localparam int FAR = (index + (1 << (level - 1))) % RING;
      if (level < LEVELS) begin : g_found
        assign after_found[level][index] = after_found[level-1][index] || after_found[level-1][FAR];
      end
      assign after_valid[level][index] = after_found[level-1][index] ? after_valid[level-1][index]
                                                                     : after_valid[level-1][FAR];
      assign after_run[level][index]   = after_found[level-1][index] ? after_run[level-1][index]
                                                                     : after_run[level-1][FAR];
    end
  end

  // The look past the framed packet is registered, so it is used only
  // once it was taken with the packet now being framed.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      past_valid    <= 1'b0;
      past_complete <= 1'b0;
    end else begin
      past_valid    <= |(framed_head & after_valid[LEVELS]);
      past_complete <= |(framed_head & after_run[LEVELS]);
    end
  end

  // qualify each queue
  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      framed[queue] = cur_valid && cur_queue[queue];
      if (framed[queue]) begin
        legal[queue]    = past_fresh && past_valid && eop_two[queue];
        complete[queue] = past_complete;
      end else begin
        legal[queue]    = head_valid[queue] && eop_one[queue];
        complete[queue] = complete_head[queue];
      end
    end
  end

  // A packet may start before all its lines have arrived only while the
  // top's flag allows it: a started packet holds the slice's stream until
  // its last beat, so an early start would hide a packet of another queue
  // that completes behind it. The flag comes from another partition and is
  // registered first.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      early <= 1'b0;
    end else begin
      early <= incomplete_ok;
    end
  end

  assign offered = legal & (complete | {QUEUES{early}});

  // pick round robin, complete first
  always_comb begin
    above = '0;
    for (int queue = 1; queue < QUEUES; queue++) begin
      above[queue] = above[queue-1] || last[queue-1];
    end
  end

  // Find the first request of each class in parallel, then choose the
  // class. Classes in order: complete after the last choice, complete,
  // any after the last choice, any.
  assign request_class[0] = legal & complete & above;
  assign request_class[1] = legal & complete;
  assign request_class[2] = offered & above;
  assign request_class[3] = offered;

  always_comb begin
    request_first = '0;
    for (int class_index = 0; class_index < 4; class_index++) begin
      for (int queue = QUEUES - 1; queue >= 0; queue--) begin
        if (request_class[class_index][queue]) begin
          request_first[class_index] = '0;
          request_first[class_index][queue] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    if (request_class[0] != '0) begin
      chosen = request_first[0];
    end else if (request_class[1] != '0) begin
      chosen = request_first[1];
    end else if (request_class[2] != '0) begin
      chosen = request_first[2];
    end else begin
      chosen = request_first[3];
    end
  end

  assign chosen_valid    = offered != '0;
  assign chosen_complete = request_class[1] != '0;
  assign next_start      = next_complete || early;

  // The packet to follow is chosen again every cycle until the framed one
  // ends, so that a packet that completes in the meantime goes ahead of an
  // incomplete one chosen earlier. The pointer moves when a packet starts.
  // A packet to follow that may no longer start leaves the slice unframed
  // for a cycle, in which the read may fall in any bank, and the choice is
  // made again from the queues' heads.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cur_valid     <= 1'b0;
      cur_queue     <= '0;
      next_valid    <= 1'b0;
      next_queue    <= '0;
      next_complete <= 1'b0;
      past_fresh    <= 1'b0;
      last          <= QUEUES'(1) << (QUEUES - 1);
    end else begin
      past_fresh <= cur_valid && !packet_end;
      if (!cur_valid || packet_end) begin
        if (next_valid) begin
          cur_valid  <= next_start;
          cur_queue  <= next_queue;
          next_valid <= 1'b0;
          if (next_start) begin
            last <= next_queue;
          end
        end else begin
          cur_valid <= chosen_valid;
          cur_queue <= chosen;
          if (chosen_valid) begin
            last <= chosen;
          end
        end
      end else begin
        next_valid    <= chosen_valid;
        next_queue    <= chosen;
        next_complete <= chosen_complete;
      end
    end
  end

endmodule
