// ODU2 pair partition: two tributary slices, one pair engine, two lanes and their status snapshot.
module odu2_pair (
  input  logic        clk,
  input  logic        clk_d2,
  input  logic        clk_d4,
  input  logic        rst_clk,
  input  logic        rst_d2,
  input  logic        rst_d4,

  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // OPU4 bytes and decoded justification control
  input  logic [15:0] opu4_data,
  input  logic        opu4_present,
  input  logic [2:0]  opu4_index,
  input  logic        opu4_extract,
  input  logic        opu4_mf_start,
  input  logic        opu4_lock,
  input  logic [1:0]  opu4_jc_select,
  input  logic        opu4_cm_good,
  input  logic        opu4_cm_in_range,
  input  logic [9:0]  opu4_gap,
  input  logic        opu4_cnd_good,
  input  logic [2:0]  opu4_jc_r2,

  // residues and counts to the loop engines
  output logic [5:0]  resid_r2,
  output logic [27:0] count_cm,
  output logic [5:0]  count_chan,
  output logic [1:0]  count_toggle,

  // loop updates and configuration
  input  logic [1:0]  upd_valid,
  input  logic [5:0]  upd_chan,
  input  logic [63:0] upd_word,
  input  logic [15:0] cfg_chan_en,
  input  logic [5:0]  cfg_target,
  input  logic [4:0]  cfg_shift,
  input  logic [5:0]  cfg_start,

  // status
  input  logic        stat_capture,
  input  logic        stat_bank,
  input  logic [5:0]  stat_addr,
  output logic [31:0] stat_data,

  // lanes
  output logic [63:0] lane_data,
  output logic [5:0]  lane_chan,
  output logic [1:0]  lane_valid
);

  // SCAN
  // The chains are stitched after the floorplan, which drives scan_out.
  logic [4:0] unused_scan;

  assign unused_scan = {scan_en, scan_in};
  assign scan_out = '0;

  // TRIBUTARY SLICES
  logic [127:0] odu2_word;
  logic [1:0]   odu2_toggle;
  logic [15:0]  tributary_crc;
  logic [15:0]  tributary_range;

  for (genvar t = 0; t < 2; t++) begin : g_tributary
    odu4_tributary u_tributary (
      .clk              (clk),
      .rst              (rst_clk),
      .data_byte        (opu4_data[8*t +: 8]),
      .present          (opu4_present),
      .index            (opu4_index),
      .extract          (opu4_extract),
      .multiframe_start (opu4_mf_start),
      .lock             (opu4_lock),
      .jc_select        (opu4_jc_select[t]),
      .jc_cm_good       (opu4_cm_good),
      .jc_cm_in_range   (opu4_cm_in_range),
      .jc_gap           (opu4_gap),
      .jc_cnd_good      (opu4_cnd_good),
      .jc_r2            (opu4_jc_r2),
      .odu2_word        (odu2_word[64*t +: 64]),
      .odu2_toggle      (odu2_toggle[t]),
      .r2               (resid_r2[3*t +: 3]),
      .crc_count        (tributary_crc[8*t +: 8]),
      .range_count      (tributary_range[8*t +: 8])
    );
  end

  // PAIR ENGINE
  logic [127:0] odu0_word;
  logic [5:0]   odu0_chan;
  logic [1:0]   odu0_toggle;
  logic [1:0]   frame_lock;
  logic [1:0]   mframe_lock;
  logic [15:0]  lof_count;
  logic [15:0]  stream_crc;
  logic [15:0]  stream_range;
  logic [223:0] last_cm;
  logic [15:0]  cm_seen;

  pair_engine u_pair_engine (
    .clk              (clk_d2),
    .rst              (rst_d2),
    .odu2_word        (odu2_word),
    .odu2_toggle      (odu2_toggle),
    .odu0_word        (odu0_word),
    .odu0_chan        (odu0_chan),
    .odu0_toggle      (odu0_toggle),
    .count_cm         (count_cm),
    .count_chan       (count_chan),
    .count_toggle     (count_toggle),
    .odu2_frame_lock  (frame_lock),
    .odu2_mframe_lock (mframe_lock),
    .odu2_lof_count   (lof_count),
    .odu2_crc_count   (stream_crc),
    .odu2_range_count (stream_range),
    .last_cm          (last_cm),
    .cm_seen          (cm_seen)
  );

  // LANES
  logic [31:0] overflow_count;
  logic [31:0] underflow_count;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    lane u_lane (
      .clk             (clk_d4),
      .rst             (rst_d4),
      .odu0_word       (odu0_word[64*l +: 64]),
      .odu0_chan       (odu0_chan[3*l +: 3]),
      .odu0_toggle     (odu0_toggle[l]),
      .upd_valid       (upd_valid[l]),
      .upd_chan        (upd_chan[3*l +: 3]),
      .upd_word        (upd_word[32*l +: 32]),
      .chan_en         (cfg_chan_en[8*l +: 8]),
      .target          (cfg_target),
      .shift           (cfg_shift),
      .start           (cfg_start),
      .lane_data       (lane_data[32*l +: 32]),
      .lane_chan       (lane_chan[3*l +: 3]),
      .lane_valid      (lane_valid[l]),
      .overflow_count  (overflow_count[16*l +: 16]),
      .underflow_count (underflow_count[16*l +: 16])
    );
  end

  // STATUS SNAPSHOT
  // Two banks in clk_d4. The top writes one bank for all partitions in one
  // cycle, and APB reads the other, which stays still until the pclk side
  // has moved to the bank just written. The sources in clk and clk_d2 are
  // taken straight from their registers, timed in one clk period.
  typedef struct packed {
    logic [1:0]   mframe_lock;
    logic [1:0]   frame_lock;
    logic [15:0]  tributary_crc;
    logic [15:0]  tributary_range;
    logic [5:0]   r2;
    logic [15:0]  lof_count;
    logic [15:0]  stream_crc;
    logic [15:0]  stream_range;
    logic [31:0]  overflow_count;
    logic [31:0]  underflow_count;
    logic [223:0] last_cm;
    logic [15:0]  cm_seen;
  } status_t;

  status_t status_now;
  status_t bank [2];
  status_t selected;

  assign status_now = '{
    mframe_lock:     mframe_lock,
    frame_lock:      frame_lock,
    tributary_crc:   tributary_crc,
    tributary_range: tributary_range,
    r2:              resid_r2,
    lof_count:       lof_count,
    stream_crc:      stream_crc,
    stream_range:    stream_range,
    overflow_count:  overflow_count,
    underflow_count: underflow_count,
    last_cm:         last_cm,
    cm_seen:         cm_seen
  };

  always_ff @(posedge clk_d4) begin
    if (stat_capture) begin
      bank[stat_bank] <= status_now;
    end
  end

  // STATUS READ
  logic [4:0] local_word;
  logic       half;
  logic [3:0] channel;

  assign selected = bank[stat_addr[5]];
  assign local_word = stat_addr[4:0];
  assign half = local_word[0];
  assign channel = local_word[3:0];

  always_comb begin
    stat_data = '0;
    if (local_word[4]) begin
      stat_data[13:0] = selected.last_cm[14*channel +: 14];
      stat_data[31] = selected.cm_seen[channel];
    end else begin
      case (local_word[3:1])
        3'd0: begin
          stat_data[7:0] = selected.tributary_crc[8*half +: 8];
          stat_data[15:8] = selected.tributary_range[8*half +: 8];
          stat_data[18:16] = selected.r2[3*half +: 3];
        end
        3'd1: begin
          stat_data[7:0] = selected.lof_count[8*half +: 8];
          stat_data[15:8] = selected.stream_crc[8*half +: 8];
          stat_data[23:16] = selected.stream_range[8*half +: 8];
        end
        3'd2: begin
          stat_data[15:0] = selected.overflow_count[16*half +: 16];
          stat_data[31:16] = selected.underflow_count[16*half +: 16];
        end
        3'd3: begin
          if (!half) begin
            stat_data[3:0] = {selected.mframe_lock, selected.frame_lock};
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
