module clock_case (clk, test_mode, data_in, data_out);
  input clk;
  input test_mode;
  input data_in;
  output data_out;

  wire enable_clk, enable_d2, enable_d4;
  wire clk_core, clk_d2, clk_d4;
  wire tie, launch_qn, capture_qn;
  wire [1:0] copy_out;
  wire joined;
  wire copy_1_clk;

  TIELOx1_ASAP7_75t_R tie_low (.L(tie));
  DFFHQNx1_ASAP7_75t_R enable_clk_reg (.CLK(clk), .D(tie), .QN(enable_clk));
  DFFHQNx1_ASAP7_75t_R enable_d2_reg (.CLK(clk), .D(enable_d2), .QN(enable_d2));
  DFFHQNx1_ASAP7_75t_R enable_d4_reg (.CLK(clk), .D(tie), .QN(enable_d4));

  ICGx4_ASAP7_75t_R gate_clk (.CLK(clk), .ENA(enable_clk), .SE(test_mode), .GCLK(clk_core));
  ICGx4_ASAP7_75t_R gate_d2 (.CLK(clk), .ENA(enable_d2), .SE(test_mode), .GCLK(clk_d2));
  ICGx4_ASAP7_75t_R gate_d4 (.CLK(clk), .ENA(enable_d4), .SE(test_mode), .GCLK(clk_d4));

  DFFHQNx1_ASAP7_75t_R launch_clk (.CLK(clk_core), .D(data_in), .QN(launch_qn));

  // The second copy's clk comes through a chain of buffers.
  wire late_1, late_2, late_3, late_4, late_5, late_6, late_7, late_8, late_9;
  BUFx2_ASAP7_75t_R late_buffer_0 (.A(clk_core), .Y(late_1));
  BUFx2_ASAP7_75t_R late_buffer_1 (.A(late_1), .Y(late_2));
  BUFx2_ASAP7_75t_R late_buffer_2 (.A(late_2), .Y(late_3));
  BUFx2_ASAP7_75t_R late_buffer_3 (.A(late_3), .Y(late_4));
  BUFx2_ASAP7_75t_R late_buffer_4 (.A(late_4), .Y(late_5));
  BUFx2_ASAP7_75t_R late_buffer_5 (.A(late_5), .Y(late_6));
  BUFx2_ASAP7_75t_R late_buffer_6 (.A(late_6), .Y(late_7));
  BUFx2_ASAP7_75t_R late_buffer_7 (.A(late_7), .Y(late_8));
  BUFx2_ASAP7_75t_R late_buffer_8 (.A(late_8), .Y(late_9));
  BUFx2_ASAP7_75t_R late_buffer_9 (.A(late_9), .Y(copy_1_clk));
  wire copy_0_clk;
  BUFx2_ASAP7_75t_R copy_0_buffer (.A(clk_core), .Y(copy_0_clk));

  clock_block u_copy_0 (.clk(copy_0_clk), .clk_d2(clk_d2), .clk_d4(clk_d4), .data_in(launch_qn), .data_out(copy_out[0]));
  clock_block u_copy_1 (.clk(copy_1_clk), .clk_d2(clk_d2), .clk_d4(clk_d4), .data_in(launch_qn), .data_out(copy_out[1]));

  AND2x2_ASAP7_75t_R join_copies (.A(copy_out[0]), .B(copy_out[1]), .Y(joined));
  DFFHQNx1_ASAP7_75t_R capture_d4 (.CLK(clk_d4), .D(joined), .QN(capture_qn));
  BUFx2_ASAP7_75t_R out_buffer (.A(capture_qn), .Y(data_out));
endmodule
