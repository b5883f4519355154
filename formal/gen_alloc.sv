// Allocation record of the generator
module gen_alloc
  import txg_pkg::SLICES, txg_pkg::DEST_BITS, txg_pkg::SLOT_BITS, txg_pkg::QUEUES;
(
  input logic                 clk,
  input logic                 rst_n,
  input logic                 enable,
  input logic                 load_valid,
  input logic [QUEUES-1:0]    load_queue,
  input logic [39:0]          load_line,
  input logic [5:0]           load_offset,
  input logic [6:0]           load_lines,
  input logic [6:0]           load_first_bytes,
  input logic [6:0]           load_last_bytes,
  input logic                 load_eop,
  input logic                 load_mark,
  input logic [DEST_BITS-1:0] load_dest,
  input logic                 flush_valid,
  input logic [QUEUES-1:0]    flush_queue,
  input logic [QUEUES-1:0]    has_complete,
  input logic [QUEUES-1:0]    free_queue,
  input logic                 credit_available,
  input logic                 reissue_ready,
  input logic [9:0]           reissue_tag,
  input logic                 retry_waiting
);

  logic                 started = 1'b0;
  logic [QUEUES-1:0]    head_valid;
  logic                 finish_valid;
  logic [QUEUES-1:0]    finish_queue;
  logic                 credit_reserve;
  logic                 credit_refund;
  logic                 reissue_take;
  logic [SLICES-1:0]    alloc_valid;
  logic [SLOT_BITS-1:0] alloc_slot;
  logic [5:0]           alloc_offset;
  logic [6:0]           alloc_bytes;
  logic                 alloc_eop;
  logic [DEST_BITS-1:0] alloc_dest;
  logic                 alloc_mark;
  logic                 issue_valid;
  logic                 issue_write;
  logic [9:0]           issue_tag;
  logic [39:0]          issue_line;
  logic [5:0]           issue_queue;
  logic                 quiet;

  // record registers of the mutant, loaded in every cycle
  logic [SLOT_BITS-1:0] mutant_slot;
  logic [5:0]           mutant_offset;
  logic [6:0]           mutant_bytes;
  logic                 mutant_eop;
  logic [DEST_BITS-1:0] mutant_dest;
  logic                 mutant_mark;

  txg_req_gen u_gen (.*);

  always_ff @(posedge clk) begin
    started       <= 1'b1;
    mutant_slot   <= u_gen.line_slot;
    mutant_offset <= u_gen.pick_mark ? '0 : u_gen.line_offset;
    mutant_bytes  <= u_gen.pick_mark ? '0 : u_gen.line_bytes;
    mutant_eop    <= u_gen.packet_end;
    mutant_dest   <= u_gen.line_dest;
    mutant_mark   <= u_gen.pick_mark;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // a slice sees the same record from both
  always_comb begin
    if (started && alloc_valid != '0) begin
      assert (alloc_slot == mutant_slot);
      assert (alloc_offset == mutant_offset);
      assert (alloc_bytes == mutant_bytes);
      assert (alloc_eop == mutant_eop);
      assert (alloc_dest == mutant_dest);
      assert (alloc_mark == mutant_mark);
    end
  end

endmodule
