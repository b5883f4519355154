// Two registers behind the top's clock chain
module flat_part (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire first_qn;
  wire middle;
  wire second_qn;
  DFFHQNx1_ASAP7_75t_R first (.CLK(clk), .D(data_in), .QN(first_qn));
  INVx1_ASAP7_75t_R flip (.A(first_qn), .Y(middle));
  DFFHQNx1_ASAP7_75t_R second (.CLK(clk), .D(middle), .QN(second_qn));
  INVx1_ASAP7_75t_R out (.A(second_qn), .Y(data_out));
endmodule
