// Integrated clock gate, one kit cell shared by all three line trees.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // The x4 drive is sized for the first buffer level of the largest tree
  // (clk_d4) and is kept on clk and clk_d2 as well, so that all three trees
  // start with the same cell delay at every corner.
  ICGx4_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
