module share_top (a, y);
  input a;
  output [13:0] y;

  INVx1_ASAP7_75t_SL inverter_0 (.A(a), .Y(y[0]));
  INVx1_ASAP7_75t_SL inverter_1 (.A(a), .Y(y[1]));
  INVx1_ASAP7_75t_R inverter_2 (.A(a), .Y(y[2]));
  INVx1_ASAP7_75t_R inverter_3 (.A(a), .Y(y[3]));
  INVx1_ASAP7_75t_R inverter_4 (.A(a), .Y(y[4]));
  INVx1_ASAP7_75t_R inverter_5 (.A(a), .Y(y[5]));
  INVx1_ASAP7_75t_R inverter_6 (.A(a), .Y(y[6]));
  INVx1_ASAP7_75t_R inverter_7 (.A(a), .Y(y[7]));
  INVx1_ASAP7_75t_R inverter_8 (.A(a), .Y(y[8]));
  INVx1_ASAP7_75t_R inverter_9 (.A(a), .Y(y[9]));
  share_block block_0 (.a(a), .y(y[11:10]));
  share_block block_1 (.a(a), .y(y[13:12]));
endmodule
