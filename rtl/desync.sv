// ODU4 to ODU0 demapper and cascaded desynchronizer of one line port.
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

  localparam int PAIRS = (GROUPS + 1) / 2;  // also the groups of loop engine 0
  localparam int SLOTS_1 = GROUPS - PAIRS;  // groups of loop engine 1

  // SCAN
  // The chains are stitched after the floorplan, which drives scan_out.
  logic [16:0] unused_scan;

  assign unused_scan = {scan_en, scan_in};
  assign scan_out = '0;

  // CLOCKS AND RESETS
  logic clk_core;
  logic clk_d2;
  logic clk_d4;
  logic rst_clk;
  logic rst_d2;
  logic rst_d4;

  clock_gen u_clock_gen (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .clk_core  (clk_core),
    .clk_d2    (clk_d2),
    .clk_d4    (clk_d4),
    .rst_clk   (rst_clk),
    .rst_d2    (rst_d2),
    .rst_d4    (rst_d4)
  );

  // ODU4 STAGE
  logic [64*GROUPS-1:0] odu2_word;
  logic [GROUPS-1:0]    odu2_toggle;
  logic [3*GROUPS-1:0]  r2;
  logic [11:0]          r4;
  logic                 odu4_lock;
  logic [15:0]          odu4_lom_count;
  logic [8*GROUPS-1:0]  odu4_crc_count;
  logic [8*GROUPS-1:0]  odu4_range_count;

  odu4_stage #(.GROUPS(GROUPS)) u_odu4_stage (
    .clk              (clk_core),
    .rst              (rst_clk),
    .odu4_data        (odu4_data),
    .odu4_valid       (odu4_valid),
    .odu4_sof         (odu4_sof),
    .odu2_word        (odu2_word),
    .odu2_toggle      (odu2_toggle),
    .r2               (r2),
    .r4               (r4),
    .odu4_lock        (odu4_lock),
    .odu4_lom_count   (odu4_lom_count),
    .odu4_crc_count   (odu4_crc_count),
    .odu4_range_count (odu4_range_count)
  );

  // PAIR ENGINES
  // With an odd GROUPS the last engine serves one group and has ports for
  // that group alone.
  logic [64*GROUPS-1:0]  odu0_word;
  logic [3*GROUPS-1:0]   odu0_chan;
  logic [GROUPS-1:0]     odu0_toggle;
  logic [14*GROUPS-1:0]  count_cm;
  logic [3*GROUPS-1:0]   count_chan;
  logic [GROUPS-1:0]     count_toggle;
  logic [GROUPS-1:0]     odu2_frame_lock;
  logic [GROUPS-1:0]     odu2_mframe_lock;
  logic [8*GROUPS-1:0]   odu2_lof_count;
  logic [8*GROUPS-1:0]   odu2_crc_count;
  logic [8*GROUPS-1:0]   odu2_range_count;
  logic [112*GROUPS-1:0] last_cm;
  logic [8*GROUPS-1:0]   cm_seen;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    localparam int TWO = (2 * p + 1 < GROUPS) ? 1 : 0;
    localparam int SERVED = TWO + 1;

    pair_engine #(
      .PAIR (p),
      .TWO  (TWO)
    ) u_pair_engine (
      .clk              (clk_d2),
      .rst              (rst_d2),
      .odu2_word        (odu2_word[128*p +: 64*SERVED]),
      .odu2_toggle      (odu2_toggle[2*p +: SERVED]),
      .odu0_word        (odu0_word[128*p +: 64*SERVED]),
      .odu0_chan        (odu0_chan[6*p +: 3*SERVED]),
      .odu0_toggle      (odu0_toggle[2*p +: SERVED]),
      .count_cm         (count_cm[28*p +: 14*SERVED]),
      .count_chan       (count_chan[6*p +: 3*SERVED]),
      .count_toggle     (count_toggle[2*p +: SERVED]),
      .odu2_frame_lock  (odu2_frame_lock[2*p +: SERVED]),
      .odu2_mframe_lock (odu2_mframe_lock[2*p +: SERVED]),
      .odu2_lof_count   (odu2_lof_count[16*p +: 8*SERVED]),
      .odu2_crc_count   (odu2_crc_count[16*p +: 8*SERVED]),
      .odu2_range_count (odu2_range_count[16*p +: 8*SERVED]),
      .last_cm          (last_cm[224*p +: 112*SERVED]),
      .cm_seen          (cm_seen[16*p +: 8*SERVED])
    );
  end

  // REGISTERS
  logic [79:0] cfg_chan_en;
  logic [2:0]  cfg_kp;
  logic [3:0]  cfg_ki;
  logic [7:0]  cfg_w2;
  logic [7:0]  cfg_w4;
  logic [5:0]  cfg_target;
  logic [4:0]  cfg_shift;
  logic [5:0]  cfg_start;
  logic [16*GROUPS-1:0] overflow_count;
  logic [16*GROUPS-1:0] underflow_count;

  if (GROUPS < 10) begin : g_absent
    logic [79-8*GROUPS:0] unused_chan_en;

    assign unused_chan_en = cfg_chan_en[79:8*GROUPS];
  end

  apb_regs #(.GROUPS(GROUPS)) u_apb_regs (
    .pclk             (pclk),
    .presetn          (presetn),
    .paddr            (paddr),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .clk_d4           (clk_d4),
    .rst_d4           (rst_d4),
    .cfg_chan_en      (cfg_chan_en),
    .cfg_kp           (cfg_kp),
    .cfg_ki           (cfg_ki),
    .cfg_w2           (cfg_w2),
    .cfg_w4           (cfg_w4),
    .cfg_target       (cfg_target),
    .cfg_shift        (cfg_shift),
    .cfg_start        (cfg_start),
    .odu4_lock        (odu4_lock),
    .odu4_lom_count   (odu4_lom_count),
    .odu4_crc_count   (odu4_crc_count),
    .odu4_range_count (odu4_range_count),
    .r2               (r2),
    .r4               (r4),
    .odu2_frame_lock  (odu2_frame_lock),
    .odu2_mframe_lock (odu2_mframe_lock),
    .odu2_lof_count   (odu2_lof_count),
    .odu2_crc_count   (odu2_crc_count),
    .odu2_range_count (odu2_range_count),
    .last_cm          (last_cm),
    .cm_seen          (cm_seen),
    .overflow_count   (overflow_count),
    .underflow_count  (underflow_count)
  );

  // LOOP ENGINES
  logic        upd0_valid;
  logic [6:0]  upd0_chan;
  logic [31:0] upd0_word;
  logic        upd1_valid;
  logic [6:0]  upd1_chan;
  logic [31:0] upd1_word;

  loop_engine #(
    .ENGINE (0),
    .SLOTS  (PAIRS),
    .BASE   (0)
  ) u_loop_engine_0 (
    .clk          (clk_d4),
    .rst          (rst_d4),
    .count_cm     (count_cm[14*PAIRS-1:0]),
    .count_chan   (count_chan[3*PAIRS-1:0]),
    .count_toggle (count_toggle[PAIRS-1:0]),
    .r2           (r2[3*PAIRS-1:0]),
    .r4           (r4),
    .chan_en      (cfg_chan_en[8*PAIRS-1:0]),
    .kp           (cfg_kp),
    .ki           (cfg_ki),
    .w2           (cfg_w2),
    .w4           (cfg_w4),
    .upd_valid    (upd0_valid),
    .upd_chan     (upd0_chan),
    .upd_word     (upd0_word)
  );

  loop_engine #(
    .ENGINE (1),
    .SLOTS  (SLOTS_1),
    .BASE   (PAIRS)
  ) u_loop_engine_1 (
    .clk          (clk_d4),
    .rst          (rst_d4),
    .count_cm     (count_cm[14*GROUPS-1:14*PAIRS]),
    .count_chan   (count_chan[3*GROUPS-1:3*PAIRS]),
    .count_toggle (count_toggle[GROUPS-1:PAIRS]),
    .r2           (r2[3*GROUPS-1:3*PAIRS]),
    .r4           (r4),
    .chan_en      (cfg_chan_en[8*GROUPS-1:8*PAIRS]),
    .kp           (cfg_kp),
    .ki           (cfg_ki),
    .w2           (cfg_w2),
    .w4           (cfg_w4),
    .upd_valid    (upd1_valid),
    .upd_chan     (upd1_chan),
    .upd_word     (upd1_word)
  );

  // FREQUENCY BUS
  freq_mux u_freq_mux (
    .clk        (clk_d4),
    .rst        (rst_d4),
    .upd0_valid (upd0_valid),
    .upd0_chan  (upd0_chan),
    .upd0_word  (upd0_word),
    .upd1_valid (upd1_valid),
    .upd1_chan  (upd1_chan),
    .upd1_word  (upd1_word),
    .freq_valid (freq_valid),
    .freq_chan  (freq_chan),
    .freq_word  (freq_word)
  );

  // LANES
  // Each lane takes the updates of its own engine whose channel falls in
  // its group, so a lane sees at most one update per cycle.
  for (genvar g = 0; g < GROUPS; g++) begin : g_lane
    logic        upd_valid;
    logic [2:0]  upd_chan;
    logic [31:0] upd_word;

    if (g < PAIRS) begin : g_engine_0
      assign upd_valid = upd0_valid && (upd0_chan[6:3] == 4'(g));
      assign upd_chan = upd0_chan[2:0];
      assign upd_word = upd0_word;
    end else begin : g_engine_1
      assign upd_valid = upd1_valid && (upd1_chan[6:3] == 4'(g));
      assign upd_chan = upd1_chan[2:0];
      assign upd_word = upd1_word;
    end

    lane u_lane (
      .clk             (clk_d4),
      .rst             (rst_d4),
      .odu0_word       (odu0_word[64*g +: 64]),
      .odu0_chan       (odu0_chan[3*g +: 3]),
      .odu0_toggle     (odu0_toggle[g]),
      .upd_valid       (upd_valid),
      .upd_chan        (upd_chan),
      .upd_word        (upd_word),
      .chan_en         (cfg_chan_en[8*g +: 8]),
      .target          (cfg_target),
      .shift           (cfg_shift),
      .start           (cfg_start),
      .lane_data       (lane_data[32*g +: 32]),
      .lane_chan       (lane_chan[3*g +: 3]),
      .lane_valid      (lane_valid[g]),
      .overflow_count  (overflow_count[16*g +: 16]),
      .underflow_count (underflow_count[16*g +: 16])
    );
  end

endmodule
