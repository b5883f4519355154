// Retry queue group pick
module retry_pick (
  input logic       clk,
  input logic       rst_n,
  input logic       retry_valid,
  input logic [9:0] retry_tag,
  input logic       reissue_take
);

  logic       started = 1'b0;
  logic       reissue_ready;
  logic [9:0] reissue_tag;
  logic       empty;

  always_ff @(posedge clk) started <= 1'b1;

  txg_req_retry u_retry (
    .clk           (clk),
    .rst_n         (rst_n),
    .retry_valid   (retry_valid),
    .retry_tag     (retry_tag),
    .reissue_ready (reissue_ready),
    .reissue_tag   (reissue_tag),
    .reissue_take  (reissue_take),
    .empty         (empty)
  );

  // start from reset
  always_comb begin
    if (!started) assume (!rst_n);
  end

  // gather_start as the mutant forms it, bit 3 of the OR of group 31 cut
  logic [4:0] mutant_start;

  always_comb begin
    mutant_start = '0;
    for (int g = 0; g < 32; g++) begin
      if (u_retry.s1_group[g]) begin
        mutant_start = (g == 31) ? ((mutant_start & 5'b10111) | u_retry.start[g])
                                 : (mutant_start | u_retry.start[g]);
      end
    end
    if (u_retry.insert && u_retry.s1_index == u_retry.s2_index) begin
      mutant_start = u_retry.choice_index + 5'd1;
    end
  end

  // a picked group is exactly one, so the mutant gathers the same start
  always_comb begin
    if (started && u_retry.s1_valid) begin
      assert (u_retry.s1_group != 0 && (u_retry.s1_group & (u_retry.s1_group - 1)) == 0);
      assert (mutant_start == u_retry.gather_start);
    end
  end

endmodule
