// Netlist with too many SLVT cells and two hold buffers
module slvt_heavy (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire a;
  wire b;
  wire c;
  wire d;
  wire qn;
  TAPCELL_ASAP7_75t_R tap_0 ();
  FILLER_ASAP7_75t_SL filler_0 ();
  BUFx2_ASAP7_75t_SL input1 (.A(data_in), .Y(a));
  HB1xp67_ASAP7_75t_SL hold1 (.A(a), .Y(b));
  HB1xp67_ASAP7_75t_R hold2 (.A(b), .Y(c));
  DFFHQNx1_ASAP7_75t_L data_reg (.CLK(clk), .D(c), .QN(qn));
  INVx1_ASAP7_75t_R out_inv (.A(qn), .Y(d));
  BUFx2_ASAP7_75t_SL output1 (.A(d), .Y(data_out));
endmodule
