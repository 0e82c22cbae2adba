// Scan view of the partition odu2_pair: four chains, all three clock pins on the top's clk.
package scan_design;
  localparam int CHAINS = 4;
  localparam string CHAIN_FILE = "build/odu2_pair/scan_chains.txt";
endpackage

module scan_dut (
  input  logic                           clk,
  input  logic [scan_design::CHAINS-1:0] scan_in,
  output logic [scan_design::CHAINS-1:0] scan_out
);

  odu2_pair dut (
    .clk              (clk),
    .clk_d2           (clk),
    .clk_d4           (clk),
    .rst_clk          (1'b0),
    .rst_d2           (1'b0),
    .rst_d4           (1'b0),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .opu4_data        ('0),
    .opu4_present     (1'b0),
    .opu4_index       ('0),
    .opu4_extract     (1'b0),
    .opu4_mf_start    (1'b0),
    .opu4_lock        (1'b0),
    .opu4_jc_select   ('0),
    .opu4_cm_good     (1'b0),
    .opu4_cm_in_range (1'b0),
    .opu4_gap         ('0),
    .opu4_cnd_good    (1'b0),
    .opu4_jc_r2       ('0),
    .resid_r2         (),
    .count_cm         (),
    .count_chan       (),
    .count_toggle     (),
    .upd_valid        ('0),
    .upd_chan         ('0),
    .upd_word         ('0),
    .cfg_chan_en      ('0),
    .cfg_target       ('0),
    .cfg_shift        ('0),
    .cfg_start        ('0),
    .stat_capture     (1'b0),
    .stat_bank        (1'b0),
    .stat_addr        ('0),
    .stat_data        (),
    .lane_data        (),
    .lane_chan        (),
    .lane_valid       ()
  );

endmodule
