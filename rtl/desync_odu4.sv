// ODU4 to ODU0 demapper and cascaded desynchronizer of one line port, built from ODU2 pair partitions.
module desync_odu4 #(
  parameter int GROUPS = 10,
  parameter int PIPE = 4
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

  initial begin
    assert (PIPE >= 0);
  end

  // SCAN
  // The chains are stitched after the floorplan, which drives scan_out.
  logic [15:0]        unused_scan_in;
  logic [4*PAIRS-1:0] part_scan_out;
  logic [4*PAIRS-1:0] unused_part_scan;

  assign unused_scan_in = scan_in;
  assign unused_part_scan = part_scan_out;
  assign scan_out = '0;

  // CLOCKS AND RESETS
  // The divided clocks' own reset registers serve the top's units, and each
  // partition has copies of all three. No top unit runs on clk_d2.
  logic             clk_core;
  logic             clk_d2;
  logic             clk_d4;
  logic             rst_clk;
  logic             rst_d2;
  logic             rst_d4;
  logic [PAIRS-1:0] part_rst_clk;
  logic [PAIRS-1:0] part_rst_d2;
  logic [PAIRS-1:0] part_rst_d4;
  logic             unused_rst_d2;

  assign unused_rst_d2 = rst_d2;

  clock_gen #(.COPIES(PAIRS)) u_clock_gen (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .clk_core     (clk_core),
    .clk_d2       (clk_d2),
    .clk_d4       (clk_d4),
    .rst_clk      (rst_clk),
    .rst_d2       (rst_d2),
    .rst_d4       (rst_d4),
    .part_rst_clk (part_rst_clk),
    .part_rst_d2  (part_rst_d2),
    .part_rst_d4  (part_rst_d4)
  );

  // ODU4 FRONT
  typedef struct packed {
    logic [8*GROUPS-1:0] odu2_byte;
    logic                present_low;
    logic                present_high;
    logic [2:0]          index_low;
    logic [2:0]          index_high;
    logic                extract;
    logic                multiframe_start;
    logic                lock;
    logic [GROUPS-1:0]   jc_select;
    logic                jc_cm_good;
    logic                jc_cm_in_range;
    logic [9:0]          jc_gap;
    logic                jc_cnd_good;
    logic [2:0]          jc_r2;
    logic [11:0]         r4;
  } spine_t;

  spine_t      front;
  logic        odu4_lock;
  logic [15:0] odu4_lom_count;

  odu4_front #(.GROUPS(GROUPS)) u_odu4_front (
    .clk              (clk_core),
    .rst              (rst_clk),
    .odu4_data        (odu4_data),
    .odu4_valid       (odu4_valid),
    .odu4_sof         (odu4_sof),
    .odu2_byte        (front.odu2_byte),
    .present_low      (front.present_low),
    .present_high     (front.present_high),
    .index_low        (front.index_low),
    .index_high       (front.index_high),
    .extract          (front.extract),
    .multiframe_start (front.multiframe_start),
    .jc_select        (front.jc_select),
    .jc_cm_good       (front.jc_cm_good),
    .jc_cm_in_range   (front.jc_cm_in_range),
    .jc_gap           (front.jc_gap),
    .jc_cnd_good      (front.jc_cnd_good),
    .jc_r2            (front.jc_r2),
    .r4               (front.r4),
    .odu4_lock        (odu4_lock),
    .odu4_lom_count   (odu4_lom_count)
  );

  assign front.lock = odu4_lock;

  // OPU4 PIPELINE
  // Stages 1 to PIPE-1 are shared along the spine, and stage PIPE stands at
  // each partition's pins. The ODU4 residue takes the same number of stages,
  // so the loop sees the residue in step with the tributaries.
  spine_t spine;

  if (PIPE > 1) begin : g_spine
    spine_t stage [PIPE-1];

    always_ff @(posedge clk_core) begin
      stage[0] <= front;
      for (int i = 1; i < PIPE - 1; i++) begin
        stage[i] <= stage[i-1];
      end
    end

    assign spine = stage[PIPE-2];
  end else begin : g_no_spine
    assign spine = front;
  end

  logic [11:0] r4;

  if (PIPE > 0) begin : g_r4_stage
    always_ff @(posedge clk_core) begin
      r4 <= spine.r4;
    end
  end else begin : g_r4_wire
    assign r4 = spine.r4;
  end

  // PARTITION INPUTS
  typedef struct packed {
    logic [15:0] data;
    logic        present;
    logic [2:0]  index;
    logic        extract;
    logic        mf_start;
    logic        lock;
    logic [1:0]  jc_select;
    logic        cm_good;
    logic        cm_in_range;
    logic [9:0]  gap;
    logic        cnd_good;
    logic [2:0]  jc_r2;
  } opu4_t;

  opu4_t                opu4 [PAIRS];
  logic [8*2*PAIRS-1:0] spine_byte;
  logic [2*PAIRS-1:0]   spine_select;

  assign spine_byte = (8*2*PAIRS)'(spine.odu2_byte);
  assign spine_select = (2*PAIRS)'(spine.jc_select);

  for (genvar p = 0; p < PAIRS; p++) begin : g_pin
    opu4_t tap;

    // Groups 0 to 7 ride on byte lanes 2 to 9 and groups 8 and 9 on lanes
    // 0 and 1, which have their own entity position.
    assign tap = '{
      data:        spine_byte[16*p +: 16],
      present:     p < 4 ? spine.present_low : spine.present_high,
      index:       p < 4 ? spine.index_low : spine.index_high,
      extract:     spine.extract,
      mf_start:    spine.multiframe_start,
      lock:        spine.lock,
      jc_select:   spine_select[2*p +: 2],
      cm_good:     spine.jc_cm_good,
      cm_in_range: spine.jc_cm_in_range,
      gap:         spine.jc_gap,
      cnd_good:    spine.jc_cnd_good,
      jc_r2:       spine.jc_r2
    };

    if (PIPE > 0) begin : g_stage
      opu4_t stage;

      always_ff @(posedge clk_core) begin
        stage <= tap;
      end

      assign opu4[p] = stage;
    end else begin : g_wire
      assign opu4[p] = tap;
    end
  end

  // LOOP UPDATE DECODE
  // Each lane takes the updates of its own engine whose channel falls in
  // its group, so a lane sees at most one update per cycle.
  logic        upd0_valid;
  logic [6:0]  upd0_chan;
  logic [31:0] upd0_word;
  logic        upd1_valid;
  logic [6:0]  upd1_chan;
  logic [31:0] upd1_word;

  logic [2*PAIRS-1:0]  group_upd_valid;
  logic [6*PAIRS-1:0]  group_upd_chan;
  logic [64*PAIRS-1:0] group_upd_word;

  for (genvar g = 0; g < 2 * PAIRS; g++) begin : g_group
    if (g >= GROUPS) begin : g_absent
      assign group_upd_valid[g] = 1'b0;
      assign group_upd_chan[3*g +: 3] = '0;
      assign group_upd_word[32*g +: 32] = '0;
    end else if (g < PAIRS) begin : g_engine_0
      assign group_upd_valid[g] = upd0_valid && (upd0_chan[6:3] == 4'(g));
      assign group_upd_chan[3*g +: 3] = upd0_chan[2:0];
      assign group_upd_word[32*g +: 32] = upd0_word;
    end else begin : g_engine_1
      assign group_upd_valid[g] = upd1_valid && (upd1_chan[6:3] == 4'(g));
      assign group_upd_chan[3*g +: 3] = upd1_chan[2:0];
      assign group_upd_word[32*g +: 32] = upd1_word;
    end
  end

  // REGISTERS
  logic [79:0]         cfg_chan_en;
  logic [2:0]          cfg_kp;
  logic [3:0]          cfg_ki;
  logic [7:0]          cfg_w2;
  logic [7:0]          cfg_w4;
  logic [5:0]          cfg_target;
  logic [4:0]          cfg_shift;
  logic [5:0]          cfg_start;
  logic                stat_capture;
  logic                stat_bank;
  logic [5:0]          stat_addr;
  logic [32*PAIRS-1:0] stat_data;

  if (PAIRS < 5) begin : g_absent_pairs
    logic [79-16*PAIRS:0] unused_chan_en;

    assign unused_chan_en = cfg_chan_en[79:16*PAIRS];
  end

  apb_regs #(.GROUPS(GROUPS)) u_apb_regs (
    .pclk           (pclk),
    .presetn        (presetn),
    .paddr          (paddr),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .clk_d4         (clk_d4),
    .rst_clk        (rst_clk),
    .rst_d4         (rst_d4),
    .cfg_chan_en    (cfg_chan_en),
    .cfg_kp         (cfg_kp),
    .cfg_ki         (cfg_ki),
    .cfg_w2         (cfg_w2),
    .cfg_w4         (cfg_w4),
    .cfg_target     (cfg_target),
    .cfg_shift      (cfg_shift),
    .cfg_start      (cfg_start),
    .odu4_lock      (odu4_lock),
    .odu4_lom_count (odu4_lom_count),
    .r4             (front.r4),
    .stat_capture   (stat_capture),
    .stat_bank      (stat_bank),
    .stat_addr      (stat_addr),
    .stat_data      (stat_data)
  );

  // PARTITIONS
  logic [6*PAIRS-1:0]  part_r2;
  logic [28*PAIRS-1:0] part_count_cm;
  logic [6*PAIRS-1:0]  part_count_chan;
  logic [2*PAIRS-1:0]  part_count_toggle;
  logic [64*PAIRS-1:0] part_lane_data;
  logic [6*PAIRS-1:0]  part_lane_chan;
  logic [2*PAIRS-1:0]  part_lane_valid;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    odu2_pair u_odu2_pair (
      .clk              (clk_core),
      .clk_d2           (clk_d2),
      .clk_d4           (clk_d4),
      .rst_clk          (part_rst_clk[p]),
      .rst_d2           (part_rst_d2[p]),
      .rst_d4           (part_rst_d4[p]),
      .scan_en          (scan_en),
      .scan_in          (4'd0),
      .scan_out         (part_scan_out[4*p +: 4]),
      .opu4_data        (opu4[p].data),
      .opu4_present     (opu4[p].present),
      .opu4_index       (opu4[p].index),
      .opu4_extract     (opu4[p].extract),
      .opu4_mf_start    (opu4[p].mf_start),
      .opu4_lock        (opu4[p].lock),
      .opu4_jc_select   (opu4[p].jc_select),
      .opu4_cm_good     (opu4[p].cm_good),
      .opu4_cm_in_range (opu4[p].cm_in_range),
      .opu4_gap         (opu4[p].gap),
      .opu4_cnd_good    (opu4[p].cnd_good),
      .opu4_jc_r2       (opu4[p].jc_r2),
      .resid_r2         (part_r2[6*p +: 6]),
      .count_cm         (part_count_cm[28*p +: 28]),
      .count_chan       (part_count_chan[6*p +: 6]),
      .count_toggle     (part_count_toggle[2*p +: 2]),
      .upd_valid        (group_upd_valid[2*p +: 2]),
      .upd_chan         (group_upd_chan[6*p +: 6]),
      .upd_word         (group_upd_word[64*p +: 64]),
      .cfg_chan_en      (cfg_chan_en[16*p +: 16]),
      .cfg_target       (cfg_target),
      .cfg_shift        (cfg_shift),
      .cfg_start        (cfg_start),
      .stat_capture     (stat_capture),
      .stat_bank        (stat_bank),
      .stat_addr        (stat_addr),
      .stat_data        (stat_data[32*p +: 32]),
      .lane_data        (part_lane_data[64*p +: 64]),
      .lane_chan        (part_lane_chan[6*p +: 6]),
      .lane_valid       (part_lane_valid[2*p +: 2])
    );
  end

  // With an odd GROUPS the second group of the last partition idles. Its
  // inputs are held at zero, so it never locks, and nothing reads its
  // outputs.
  if (GROUPS % 2 == 1) begin : g_idle
    localparam int P = PAIRS - 1;

    logic [56:0] unused_second;

    assign unused_second = {
      part_r2[6*P+3 +: 3], part_count_cm[28*P+14 +: 14], part_count_chan[6*P+3 +: 3],
      part_count_toggle[2*P+1], part_lane_data[64*P+32 +: 32], part_lane_chan[6*P+3 +: 3],
      part_lane_valid[2*P+1]
    };
  end

  // LANE OUTPUTS
  assign lane_data = part_lane_data[32*GROUPS-1:0];
  assign lane_chan = part_lane_chan[3*GROUPS-1:0];
  assign lane_valid = part_lane_valid[GROUPS-1:0];

  // LOOP ENGINES
  loop_engine #(
    .ENGINE (0),
    .SLOTS  (PAIRS),
    .BASE   (0)
  ) u_loop_engine_0 (
    .clk          (clk_d4),
    .rst          (rst_d4),
    .count_cm     (part_count_cm[14*PAIRS-1:0]),
    .count_chan   (part_count_chan[3*PAIRS-1:0]),
    .count_toggle (part_count_toggle[PAIRS-1:0]),
    .r2           (part_r2[3*PAIRS-1:0]),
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
    .count_cm     (part_count_cm[14*GROUPS-1:14*PAIRS]),
    .count_chan   (part_count_chan[3*GROUPS-1:3*PAIRS]),
    .count_toggle (part_count_toggle[GROUPS-1:PAIRS]),
    .r2           (part_r2[3*GROUPS-1:3*PAIRS]),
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

endmodule
