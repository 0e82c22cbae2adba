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
  BUFx2_ASAP7_75t_R copy_1_buffer (.A(clk_core), .Y(copy_1_clk));
  wire copy_0_clk;
  BUFx2_ASAP7_75t_R copy_0_buffer (.A(clk_core), .Y(copy_0_clk));

  clock_block u_copy_0 (.clk(copy_0_clk), .clk_d2(clk_d2), .clk_d4(clk_d4), .data_in(launch_qn), .data_out(copy_out[0]));
  clock_block u_copy_1 (.clk(copy_1_clk), .clk_d2(clk_d2), .clk_d4(clk_d4), .data_in(launch_qn), .data_out(copy_out[1]));

  AND2x2_ASAP7_75t_R join_copies (.A(copy_out[0]), .B(copy_out[1]), .Y(joined));
  DFFHQNx1_ASAP7_75t_R capture_d4 (.CLK(clk_d4), .D(joined), .QN(capture_qn));
  BUFx2_ASAP7_75t_R out_buffer (.A(capture_qn), .Y(data_out));
endmodule
