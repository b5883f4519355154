// A top with one chain of its own and two through a hardened block
module scan_top (clk, rst_n, scan_en, test_mode, scan_in, scan_out, d, q);
  input clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input [2:0] scan_in;
  output [2:0] scan_out;
  input d;
  output q;
  wire t0, t1, block_q, block_clk, in1;
  wire [1:0] block_out;

  // chain 0 of the top
  SDFHx1_ASAP7_75t_R g0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(t0));
  SDFHx1_ASAP7_75t_R g1 (.CLK(clk), .D(t0), .SE(scan_en), .SI(t0), .QN(t1));
  assign scan_out[0] = t1;

  // chains 1 and 2 through the block, one with an inverter before it
  BUFx4_ASAP7_75t_R clock_buffer (.A(clk), .Y(block_clk));
  INVx1_ASAP7_75t_R in_invert (.A(scan_in[1]), .Y(in1));
  scan_tiny u_block (.clk(block_clk), .rst_n(rst_n), .scan_en(scan_en),
    .scan_in({scan_in[2], in1}), .scan_out(block_out), .d(d), .enable(t1), .q(block_q));
  assign scan_out[2:1] = block_out;
  AND2x2_ASAP7_75t_R q_gate (.A(block_q), .B(t1), .Y(q));
endmodule
