// ODU4 to ODU0 demapper and cascaded desynchronizer of one line port, as one flat level.
module desync #(
  parameter int GROUPS = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [79:0]           odu4_data,
  input  logic                  odu4_valid,
  input  logic                  odu4_sof,

  output logic [32*GROUPS-1:0]  lane_data,
  output logic [3*GROUPS-1:0]   lane_chan,
  output logic [GROUPS-1:0]     lane_valid,

  output logic [6:0]            freq_chan,
  output logic [31:0]           freq_word,
  output logic                  freq_valid,

  input  logic                  pclk,
  input  logic                  presetn,
  input  logic [11:0]           paddr,
  input  logic                  psel,
  input  logic                  penable,
  input  logic                  pwrite,
  input  logic [31:0]           pwdata,
  output logic [31:0]           prdata,
  output logic                  pready,
  output logic                  pslverr,

  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out
);

  // The flat level runs the OPU4 bytes straight into the partitions, so it
  // keeps the released timing from the ODU4 input to every unit.
  desync_odu4 #(
    .GROUPS (GROUPS),
    .PIPE   (0)
  ) u_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .odu4_data  (odu4_data),
    .odu4_valid (odu4_valid),
    .odu4_sof   (odu4_sof),
    .lane_data  (lane_data),
    .lane_chan  (lane_chan),
    .lane_valid (lane_valid),
    .freq_chan  (freq_chan),
    .freq_word  (freq_word),
    .freq_valid (freq_valid),
    .pclk       (pclk),
    .presetn    (presetn),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
