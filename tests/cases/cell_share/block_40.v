module share_block (a, y);
  input a;
  output [1:0] y;
  wire [9:0] x;

  INVx1_ASAP7_75t_SL inverter_0 (.A(a), .Y(x[0]));
  INVx1_ASAP7_75t_SL inverter_1 (.A(a), .Y(x[1]));
  INVx1_ASAP7_75t_SL inverter_2 (.A(a), .Y(x[2]));
  INVx1_ASAP7_75t_SL inverter_3 (.A(a), .Y(x[3]));
  INVx1_ASAP7_75t_L inverter_4 (.A(a), .Y(x[4]));
  INVx1_ASAP7_75t_L inverter_5 (.A(a), .Y(x[5]));
  INVx1_ASAP7_75t_L inverter_6 (.A(a), .Y(x[6]));
  INVx1_ASAP7_75t_L inverter_7 (.A(a), .Y(x[7]));
  INVx1_ASAP7_75t_L inverter_8 (.A(a), .Y(x[8]));
  INVx1_ASAP7_75t_L inverter_9 (.A(a), .Y(x[9]));
  assign y = x[1:0];
endmodule
