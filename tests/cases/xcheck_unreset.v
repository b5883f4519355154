// Valid flag that no reset clears
module xcheck_tiny (clk, rst_n, start, valid, data);
  input clk;
  input rst_n;
  input start;
  output valid;
  output data;
  wire valid_next, valid_held, valid_reset, valid_n, data_n;

  // valid stays set once started
  OR2x2_ASAP7_75t_R hold (.A(start), .B(valid), .Y(valid_held));
  BUFx2_ASAP7_75t_L clear (.A(valid_held), .Y(valid_reset));
  INVx1_ASAP7_75t_R invert (.A(valid_reset), .Y(valid_next));
  DFFHQNx1_ASAP7_75t_SL valid_flop (.CLK(clk), .D(valid_next), .QN(valid));

  // data has no reset and is not checked
  SDFHx1_ASAP7_75t_R data_flop (.CLK(clk), .D(data), .SE(1'b0), .SI(1'b0), .QN(data_n));
  INVx1_ASAP7_75t_R data_out (.A(data_n), .Y(data));
endmodule
