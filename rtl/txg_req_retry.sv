// Retry queue
module txg_req_retry (
  input  logic       clk,
  input  logic       rst_n,

  // retried tags
  input  logic       retry_valid,
  input  logic [9:0] retry_tag,

  // next tag to reissue
  output logic       reissue_ready,
  output logic [9:0] reissue_tag,
  input  logic       reissue_take,

  output logic       empty
);

  localparam int GROUPS = 32;
  localparam int GROUP_SIZE = 32;

  function automatic logic [31:0] first_one(logic [31:0] bits);
    return bits & (~bits + 32'd1);
  endfunction

  // pending tags, one bit each
  logic [1023:0]        pending;
  logic [GROUPS-1:0]    group_any;
  logic [4:0]           start [GROUPS];
  logic [1023:0]        set;
  logic [1023:0]        clear;

  // group pick
  logic                 step;
  logic [GROUPS-1:0]    group_grant;
  logic [4:0]           group_index;
  logic                 s1_valid;
  logic [GROUPS-1:0]    s1_group;
  logic [4:0]           s1_index;

  // gather the group's bits
  logic [31:0]          gather_bits;
  logic [4:0]           gather_start;
  logic                 s2_valid;
  logic [GROUPS-1:0]    s2_group;
  logic [4:0]           s2_index;
  logic [31:0]          s2_bits;
  logic [4:0]           s2_start;

  // bit pick
  logic [31:0]          above;
  logic [31:0]          masked;
  logic [31:0]          choice;
  logic [4:0]           choice_index;
  logic                 insert;
  logic [9:0]           insert_tag;

  // output skid
  logic [1:0]           count;
  logic [9:0]           entry0;
  logic [9:0]           entry1;

  // stages move only while the skid has room
  assign step = count != 2'd2;

  // mark retried tags
  always_comb begin
    for (int t = 0; t < 1024; t++) begin
      set[t] = retry_valid & (retry_tag == 10'(t));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~clear) | set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_any <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_any[g] <= pending[g * GROUP_SIZE +: GROUP_SIZE] != '0;
      end
    end
  end

  // pick a group round-robin from flags a cycle old
  txg_req_arbiter #(
    .WIDTH (GROUPS)
  ) u_group_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (group_any),
    .advance (step & (group_any != '0)),
    .grant   (group_grant)
  );

  always_comb begin
    group_index = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_grant[g]) begin
        group_index |= 5'(g);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (step) begin
      s1_valid <= group_any != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      s1_group <= group_grant;
      s1_index <= group_index;
    end
  end

  // Gather the picked group's bits. A bit that the pick stage takes in this
  // cycle is still set in pending, so it is masked here to avoid a second pick.
  always_comb begin
    gather_bits = '0;
    gather_start = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (s1_group[g]) begin
        gather_bits |= pending[g * GROUP_SIZE +: GROUP_SIZE];
        gather_start |= start[g];
      end
    end
    if (insert && s1_index == s2_index) begin
      gather_bits &= ~choice;
      gather_start = choice_index + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (step) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      s2_group <= s1_group;
      s2_index <= s1_index;
      s2_bits <= gather_bits;
      s2_start <= gather_start;
    end
  end

  // take the first bit at or after the group's start, wrapping round
  assign above = ~((32'd1 << s2_start) - 32'd1);
  assign masked = s2_bits & above;
  assign choice = (masked != '0) ? first_one(masked) : first_one(s2_bits);
  assign insert = step & s2_valid & (s2_bits != '0);
  assign insert_tag = {s2_index, choice_index};

  always_comb begin
    choice_index = '0;
    for (int b = 0; b < GROUP_SIZE; b++) begin
      if (choice[b]) begin
        choice_index |= 5'(b);
      end
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      clear[g * GROUP_SIZE +: GROUP_SIZE] = (insert && s2_group[g]) ? choice : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        start[g] <= '0;
      end
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        if (insert && s2_group[g]) begin
          start[g] <= choice_index + 5'd1;
        end
      end
    end
  end

  // hold two picked tags for the generator
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + {1'b0, insert} - {1'b0, reissue_take};
    end
  end

  always_ff @(posedge clk) begin
    if (insert && (count == 2'd0 || (count == 2'd1 && reissue_take))) begin
      entry0 <= insert_tag;
    end else if (reissue_take) begin
      entry0 <= entry1;
    end
    if (insert && count == 2'd1 && !reissue_take) begin
      entry1 <= insert_tag;
    end
  end

  assign reissue_ready = count != 2'd0;
  assign reissue_tag = entry0;

  assign empty = ~retry_valid & (pending == '0) & (count == 2'd0);

endmodule
