// Scan view of desync_odu4: sixteen chains through the partitions' own, clk and pclk shifting together.
package scan_design;
  localparam int CHAINS = 16;
  localparam string CHAIN_FILE = "build/desync_odu4/scan_chains.txt";
endpackage

module scan_dut (
  input  logic                           clk,
  input  logic [scan_design::CHAINS-1:0] scan_in,
  output logic [scan_design::CHAINS-1:0] scan_out
);

  desync_odu4 dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .odu4_data  ('0),
    .odu4_valid (1'b0),
    .odu4_sof   (1'b0),
    .lane_data  (),
    .lane_chan  (),
    .lane_valid (),
    .freq_chan  (),
    .freq_word  (),
    .freq_valid (),
    .pclk       (clk),
    .presetn    (1'b1),
    .paddr      ('0),
    .psel       (1'b0),
    .penable    (1'b0),
    .pwrite     (1'b0),
    .pwdata     ('0),
    .prdata     (),
    .pready     (),
    .pslverr    (),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
