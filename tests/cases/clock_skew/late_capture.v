module clock_case (clk, test_mode, data_in, data_out);
  input clk;
  input test_mode;
  input data_in;
  output data_out;

  wire enable_clk, enable_d2, enable_d4;
  wire clk_core, clk_d2, clk_d4;
  wire tie, launch_qn, middle_qn, capture_qn, late_qn;
  wire [3:0] late_clock;

  TIELOx1_ASAP7_75t_R tie_low (.L(tie));
  DFFHQNx1_ASAP7_75t_R enable_clk_reg (.CLK(clk), .D(tie), .QN(enable_clk));
  DFFHQNx1_ASAP7_75t_R enable_d2_reg (.CLK(clk), .D(enable_d2), .QN(enable_d2));
  DFFHQNx1_ASAP7_75t_R enable_d4_reg (.CLK(clk), .D(tie), .QN(enable_d4));

  ICGx4_ASAP7_75t_R gate_clk (.CLK(clk), .ENA(enable_clk), .SE(test_mode), .GCLK(clk_core));
  ICGx4_ASAP7_75t_R gate_d2 (.CLK(clk), .ENA(enable_d2), .SE(test_mode), .GCLK(clk_d2));
  ICGx4_ASAP7_75t_R gate_d4 (.CLK(clk), .ENA(enable_d4), .SE(test_mode), .GCLK(clk_d4));

  DFFHQNx1_ASAP7_75t_R launch_clk (.CLK(clk_core), .D(data_in), .QN(launch_qn));
  DFFHQNx1_ASAP7_75t_R capture_d2 (.CLK(clk_d2), .D(launch_qn), .QN(middle_qn));
  DFFHQNx1_ASAP7_75t_R capture_d4 (.CLK(clk_d4), .D(middle_qn), .QN(capture_qn));
  BUFx2_ASAP7_75t_R out_buffer (.A(capture_qn), .Y(data_out));

  // A capture flop of clk_d2 hangs on a chain of delay cells.
  HB4xp67_ASAP7_75t_R late_delay_0 (.A(clk_d2), .Y(late_clock[0]));
  HB4xp67_ASAP7_75t_R late_delay_1 (.A(late_clock[0]), .Y(late_clock[1]));
  HB4xp67_ASAP7_75t_R late_delay_2 (.A(late_clock[1]), .Y(late_clock[2]));
  HB4xp67_ASAP7_75t_R late_delay_3 (.A(late_clock[2]), .Y(late_clock[3]));
  DFFHQNx1_ASAP7_75t_R capture_late_d2 (.CLK(late_clock[3]), .D(launch_qn), .QN(late_qn));
endmodule
