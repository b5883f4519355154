// Scan chain 1 behind a clock gate that stays shut in shift
module scan_tiny (clk, rst_n, scan_en, scan_in, scan_out, d, enable, q);
  input clk;
  input rst_n;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input d;
  input enable;
  output q;
  wire n0, n1, n2, n3, n4, n5, n6;
  wire gclk, gated0, gated1, scan_en_buf;

  TAPCELL_ASAP7_75t_R tap0 ();
  BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en), .Y(scan_en_buf));

  // chain 0 on clk, with a buffer and an inverter between flops
  SDFHx1_ASAP7_75t_L f00 (.CLK(clk), .D(d), .SE(scan_en_buf), .SI(scan_in[0]), .QN(n0));
  BUFx2_ASAP7_75t_SL b00 (.A(n0), .Y(n1));
  SDFHx2_ASAP7_75t_R f01 (.CLK(clk), .D(n1), .SE(scan_en_buf), .SI(n1), .QN(n2));
  INVx1_ASAP7_75t_L i00 (.A(n2), .Y(n3));
  SDFHx1_ASAP7_75t_SL f02 (.CLK(clk), .D(n3), .SE(scan_en_buf), .SI(n3), .QN(n4));
  assign scan_out[0] = n4;

  // chain 1 behind a clock gate
  TIELOx1_ASAP7_75t_R tie (.L(n6));
  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(enable), .SE(n6), .GCLK(gclk));
  SDFHx1_ASAP7_75t_L f10 (.CLK(gclk), .D(d), .SE(scan_en_buf), .SI(scan_in[1]), .QN(gated0));
  SDFHx1_ASAP7_75t_L f11 (.CLK(gclk), .D(gated0), .SE(scan_en_buf), .SI(gated0), .QN(gated1));
  BUFx2_ASAP7_75t_R out1 (.A(gated1), .Y(scan_out[1]));
  NAND2xp5_ASAP7_75t_R q_gate (.A(n4), .B(gated1), .Y(q));
endmodule
