module clock_block (clk, clk_d2, clk_d4, data_in, data_out);
  input clk;
  input clk_d2;
  input clk_d4;
  input data_in;
  output data_out;

  wire first_qn, middle_qn, last_qn;

  DFFHQNx1_ASAP7_75t_R first_clk (.CLK(clk), .D(data_in), .QN(first_qn));
  DFFHQNx1_ASAP7_75t_R middle_d2 (.CLK(clk_d2), .D(first_qn), .QN(middle_qn));
  DFFHQNx1_ASAP7_75t_R last_d4 (.CLK(clk_d4), .D(middle_qn), .QN(last_qn));
  BUFx2_ASAP7_75t_R out_buffer (.A(last_qn), .Y(data_out));
endmodule
