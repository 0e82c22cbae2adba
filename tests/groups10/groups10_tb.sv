`timescale 1ns / 1ps
// The block's testbench on the RTL built at another number of groups.
module groups10_tb;

  parameter int GROUPS = 10;

  desync_tb testbench ();

  // The testbench instantiates the block at its default size and reads the
  // size back from the PARAM register, so only the inner parameter changes.
  defparam testbench.dut.GROUPS = GROUPS;

endmodule
