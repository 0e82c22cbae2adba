// Self-checking testbench of the ODU4-to-ODU0 demapper and desynchronizer.
`timescale 1ns/1ps

package desync_tb_pkg;

  // LOOP ARITHMETIC
  localparam longint Y0 = 15168 * 256;
  localparam longint KF = 122;
  localparam longint F0 = 473726976;
  localparam longint WORD_MAX = 64'h0000_0000_FFFF_FFFF;

  typedef struct {
    longint p;
    longint i;
  } loop_state_t;

  typedef struct {
    int kp;
    int ki;
    int w2;
    int w4;
  } loop_settings_t;

  function automatic longint saturate(int bits, longint value);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic loop_state_t initial_state();
    loop_state_t state;
    state.p = 0;
    state.i = Y0 <<< 8;
    return state;
  endfunction

  function automatic longint loop_update(inout loop_state_t state, input int cm, input int r2, input int r4,
                                         input loop_settings_t settings);
    longint x;
    longint previous_output;
    longint p_next;
    longint i_next;
    longint y;
    longint word;
    x = (longint'(cm) <<< 8) + longint'(settings.w2) * (longint'(r2) - 4) + longint'(settings.w4) * longint'(r4);
    previous_output = (state.i >>> 8) + (state.p >>> settings.kp);
    p_next = saturate(28, state.p + x - previous_output);
    i_next = saturate(36, state.i + ((p_next <<< 8) >>> settings.ki));
    y = (i_next >>> 8) + (p_next >>> settings.kp);
    word = F0 + (y - Y0) * KF;
    if (word < 0) word = 0;
    if (word > WORD_MAX) word = WORD_MAX;
    state.p = p_next;
    state.i = i_next;
    return word;
  endfunction

  function automatic loop_settings_t decode_loop(logic [31:0] value);
    loop_settings_t settings;
    settings.kp = int'(value[2:0]);
    settings.ki = int'(value[7:4]);
    settings.w2 = int'($signed(value[15:8]));
    settings.w4 = int'($signed(value[23:16]));
    return settings;
  endfunction

  function automatic logic [31:0] encode_loop(loop_settings_t settings);
    logic [7:0] w2;
    logic [7:0] w4;
    w2 = settings.w2[7:0];
    w4 = settings.w4[7:0];
    return {8'h00, w4, w2, settings.ki[3:0], 1'b0, settings.kp[2:0]};
  endfunction

  function automatic bit same_settings(loop_settings_t a, loop_settings_t b);
    return a.kp == b.kp && a.ki == b.ki && a.w2 == b.w2 && a.w4 == b.w4;
  endfunction

  // JUSTIFICATION CONTROL
  function automatic logic [7:0] crc8(logic [7:0] first, logic [7:0] second);
    logic [7:0] crc;
    logic [15:0] data;
    logic feedback;
    crc = 8'h00;
    data = {first, second};
    for (int b = 15; b >= 0; b--) begin
      feedback = crc[7] ^ data[b];
      crc = {crc[6:0], 1'b0};
      if (feedback) crc = crc ^ 8'h0D;
    end
    return crc;
  endfunction

  // ODU0 BYTE STREAMS
  // Every four bytes of a channel's stream come from one hash of the channel and
  // the word index, so any four consecutive bytes give away their position.
  function automatic int unsigned stream_word(int channel, int unsigned index);
    int unsigned h;
    h = index * 32'h9E3779B1 + int'(channel) * 32'h7F4A7C15 + 32'h2545F491;
    h = h ^ (h >> 16);
    h = h * 32'h85EBCA6B;
    h = h ^ (h >> 13);
    h = h * 32'hC2B2AE35;
    h = h ^ (h >> 16);
    return h;
  endfunction

  function automatic logic [7:0] stream_byte(int channel, int unsigned position);
    int unsigned word;
    word = stream_word(channel, position >> 2);
    case (position & 3)
      0: return word[31:24];
      1: return word[23:16];
      2: return word[15:8];
      default: return word[7:0];
    endcase
  endfunction

  function automatic logic [31:0] stream_half(int channel, int unsigned position);
    if ((position & 3) == 0) return stream_word(channel, position >> 2);
    return {stream_byte(channel, position), stream_byte(channel, position + 1),
            stream_byte(channel, position + 2), stream_byte(channel, position + 3)};
  endfunction

  // BENCH CONSTANTS

  localparam int MAX_GROUPS = 10;
  localparam int MAX_CHANNELS = 8 * MAX_GROUPS;

  // Arrays of queues have power-of-two sizes. With any other size the
  // simulator pushes into a bounds-checked copy of the queue and writes the
  // copy back, which loses every entry but the new one.
  localparam int QUEUE_GROUPS = 16;
  localparam int QUEUE_CHANNELS = 128;
  localparam int QUEUE_FIELDS = 512;
  localparam int ODU2_COLUMNS = 3824;
  localparam int ODU2_FRAME = 15296;
  localparam int ODU4_ENTITIES = 15200;
  localparam int ODU2_POSITIONS = 15232;
  localparam int MF_CYCLES = 131720;
  localparam int MF_VALID_WORDS = 121920;
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;
  localparam int FAILURE_LIMIT = 8;
  localparam int LOCK_STAGGER = 24;    // ODU2 bytes between the lock events of two streams
  localparam int ROTATION_PHASE = ((59 - 7) / 4) % 5;   // slot s leaves at clk edge A+59+4*(s+5n)

  // REGISTER MODEL
  localparam logic [31:0] ID_VALUE = 32'h4453_0001;
  localparam logic [31:0] LOOP_RESET = 32'h00FC_20D3;
  localparam logic [31:0] LANE_RESET = 32'h0010_1010;
  localparam logic [31:0] LOOP_MASK = 32'h00FF_FFF7;
  localparam logic [31:0] LANE_MASK = 32'h003F_1F3F;
  localparam int R_INVALID = 0;
  localparam int R_ID = 1;
  localparam int R_PARAM = 2;
  localparam int R_CHAN_EN = 3;
  localparam int R_LOOP = 4;
  localparam int R_LANE = 5;
  localparam int R_LINE_STATUS = 6;
  localparam int R_RESIDUE = 7;
  localparam int R_ODU2_LOCK = 8;
  localparam int R_ODU4_ERR = 9;
  localparam int R_ODU2_ERR = 10;
  localparam int R_LANE_ERR = 11;
  localparam int R_COUNT = 12;
  typedef struct {
    longint stamp;
    loop_settings_t settings;
  } settings_change_t;

  // RESIDUE MODEL
  typedef struct {
    longint stamp;
    int value;
  } change_t;

  // STATUS MODEL
  localparam int F_OUT_OF_RESET = 0;
  localparam int F_ODU4_LOCK = 1;
  localparam int F_LOM = 2;
  localparam int F_R4 = 3;
  localparam int F_FRAME_LOCK = 4;
  localparam int F_MF_LOCK = F_FRAME_LOCK + MAX_GROUPS;
  localparam int F_ODU4_CRC = F_MF_LOCK + MAX_GROUPS;
  localparam int F_ODU4_RANGE = F_ODU4_CRC + MAX_GROUPS;
  localparam int F_R2 = F_ODU4_RANGE + MAX_GROUPS;
  localparam int F_LOF = F_R2 + MAX_GROUPS;
  localparam int F_ODU2_CRC = F_LOF + MAX_GROUPS;
  localparam int F_ODU2_RANGE = F_ODU2_CRC + MAX_GROUPS;
  localparam int F_OVERFLOW = F_ODU2_RANGE + MAX_GROUPS;
  localparam int F_UNDERFLOW = F_OVERFLOW + MAX_GROUPS;
  localparam int F_COUNT_CM = F_UNDERFLOW + MAX_GROUPS;
  localparam int F_COUNT_SEEN = F_COUNT_CM + MAX_CHANNELS;
  localparam int FIELDS = F_COUNT_SEEN + MAX_CHANNELS;
  localparam int UNKNOWN = 32'h7FFF_FFFF;
  typedef struct {
    longint stamp;
    int low;
    int high;
  } field_entry_t;

  // FREQUENCY CHECKER
  typedef struct {
    int cm;
    longint sent;
    bit optional;
    int trace;
  } count_entry_t;

  // LANE CHECKER
  localparam int LANE_RESTART = 0;  // next word is the first byte of a multiframe
  localparam int LANE_SYNCED = 1;
  localparam int LANE_DROPS = 2;    // a later word may follow
  localparam int LANE_ANY = 3;      // position unknown
  typedef struct {
    int unsigned position;
    int frame;
    longint sent;
    longint delivered;
  } multiframe_start_t;

  // TRACE
  typedef struct {
    int channel;
    int index;
    int cm;
    int r2;
    int r4;
    loop_settings_t settings;
    longint p;
    longint i;
    longint f;
    int file;
  } trace_row_t;

  // the model of everything the bench sends and expects
  class desync_bench;

    int groups = MAX_GROUPS;       // from PARAM
    int channels = MAX_CHANNELS;

    // RUN CONTROL
    string test_name = "workload";
    string trace_folder = "tests/cases";
    int unsigned seed = 1;
    real clk_period_ns = 0.709;
    longint cycles_per_us = 1410;
    longint status_age = 2400;      // snapshot age of 1 us plus the line's own latency
    longint enable_window = 2200;   // configuration crossing of 1 us plus pipeline margin
    longint count_latency = 4000;   // last JC byte sent to its frequency word
    longint residue_lead = 2000;    // residue changes this early may still miss a count
    int failures = 0;
    bit run_finished = 1'b0;

    function void finish_run();
      if (run_finished) return;
      run_finished = 1'b1;
      report_totals();
      if (failures == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    endfunction

    function void fail(string message);
      failures++;
      if (failures <= FAILURE_LIMIT) $display("FAIL %0.3f us: %s", $realtime / 1000.0, message);
      if (failures == FAILURE_LIMIT) begin
        $display("stopping after %0d failures", FAILURE_LIMIT);
        finish_run();
      end
    endfunction

    function void note(string message);
      $display("%s", message);
    endfunction

    // RANDOM NUMBERS
    int unsigned random_state = 32'h1F2E3D4C;
    int unsigned junk_state = 32'h5A17C3E9;

    function int unsigned random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      return random_state;
    endfunction

    function int random_range(int low, int high);
      return low + int'(random32() % $unsigned(high - low + 1));
    endfunction

    function logic [7:0] junk8();
      junk_state = junk_state ^ (junk_state << 13);
      junk_state = junk_state ^ (junk_state >> 17);
      junk_state = junk_state ^ (junk_state << 5);
      return junk_state[7:0];
    endfunction

    function logic [31:0] junk32();
      junk_state = junk_state ^ (junk_state << 13);
      junk_state = junk_state ^ (junk_state >> 17);
      junk_state = junk_state ^ (junk_state << 5);
      return junk_state;
    endfunction

    function real edge_us(longint moment);
      return real'(moment) * clk_period_ns / 1000.0;
    endfunction

    // LINE RESET SCHEDULE
    longint reset_start = 1;        // first edge that samples rst_n low
    int reset_length = 32;
    longint line_a = 33;            // first edge that samples rst_n high
    longint accept_edge = 65;       // first ODU4 word that the line takes

    // ODU4 FRAMER
    bit framer_on = 1'b0;
    bit framer_first = 1'b0;
    longint framer_start_edge = 65;
    int framer_start_omfi = 67;
    int frame_omfi;
    int frame_row;
    int frame_word;
    int frames_begun;
    int pace_accumulator;
    int idle_owed;
    int valid_owed;
    int extra_remaining;
    int extra_sign;
    int extra_interval;
    int extra_countdown;
    int extra_cycles [16];          // r4 offset of each OPU4 multiframe, by multiframe number
    int multiframes_begun;          // OMFI-0 frames begun in lock since the last line reset
    longint multiframe_edges [16];
    bit inject_omfi_error;
    bit omfi_gaps;                  // a gap ahead of every OMFI word
    bit omfi_gap_sent;
    int inject_early_sof;           // cut the frame after this many words, 0 for none
    int sof_drops;                  // next frames sent without odu4_sof, one word late
    bit sof_filler_sent;
    logic [7:0] odu4_jc [MAX_GROUPS][3][2];
    int jc4_cm [MAX_GROUPS];
    int jc4_cnd [MAX_GROUPS];
    int jc4_error_now [MAX_GROUPS];
    int jc4_error [MAX_GROUPS];         // next JC: 1 JC3 CRC, 2 Cm above range, 3 Cm below range, 4 JC6 CRC
    int jc4_cnd_force [MAX_GROUPS];     // CnD sent instead of the sigma-delta's, -1 for none
    bit jc6_error [MAX_GROUPS];         // next JC also with a JC6 CRC error, under a CnD other than the last
    bit jc6_error_now [MAX_GROUPS];
    int group_target [MAX_GROUPS];      // ODU2 bytes per OPU4 multiframe
    int group_remainder [MAX_GROUPS];
    int cm4_current [MAX_GROUPS];
    int cm4_pending [MAX_GROUPS];
    bit cm4_pending_valid [MAX_GROUPS];
    bit cm4_held [MAX_GROUPS];
    bit extracting [MAX_GROUPS];
    int lane_byte [MAX_GROUPS];
    bit entity_data [MAX_GROUPS];

    // the line's view of the ODU4 frame
    bit lock4;
    bit seen_sof;
    int words_since_sof;
    bit spacing_ok;
    bit seen_omfi;
    int last_omfi;
    int good_frames;
    bit multiframe_clean;
    longint multiframe_edge;
    longint lock4_edge;
    longint omfi_edges [$];
    int lom_count;

    // ODU2 SOURCES
    bit source_on [MAX_GROUPS];
    int source_junk [MAX_GROUPS];
    int source_junk_index [MAX_GROUPS];
    int source_guard [MAX_GROUPS];
    int source_row [MAX_GROUPS];
    int source_column [MAX_GROUPS];
    int source_mfas [MAX_GROUPS];
    int source_frame [MAX_GROUPS];
    int source_reframe [MAX_GROUPS];    // junk bytes ahead of the next frame, 0 for none
    int reframe_frame [MAX_GROUPS];
    bit mfas_error_next [MAX_GROUPS];   // the next frame carries a wrong MFAS
    int fas_error_frames [MAX_GROUPS];  // next frames with a wrong frame alignment signal
    bit fas_wrong [MAX_GROUPS];
    int mfas_error_frame [MAX_GROUPS];
    int possible_from [MAX_GROUPS];     // first frame whose JC the line may take
    int certain_from [MAX_GROUPS];      // first frame whose JC the line must take
    logic [7:0] source_jc [MAX_GROUPS][3];
    int source_jc_channel [MAX_GROUPS];
    int source_jc_cm [MAX_GROUPS];
    int source_jc_error [MAX_GROUPS];
    int source_jc_trace [MAX_GROUPS];
    bit payload_data [MAX_GROUPS][8];
    longint source_start_edge [MAX_GROUPS];
    longint frame_edges [QUEUE_GROUPS][$];
    longint jc_edges [QUEUE_GROUPS][$];
    int plan_prefix [MAX_GROUPS];
    int plan_mfas [MAX_GROUPS];
    int unsigned stream_position [MAX_CHANNELS];
    int cm_current [MAX_CHANNELS];
    int cm_next [MAX_CHANNELS];
    bit cm_next_valid [MAX_CHANNELS];
    int sigma_accumulator [MAX_CHANNELS];
    int jc_error [MAX_CHANNELS];        // next JC: 1 CRC, 2 Cm above range, 3 Cm below range
    bit trace_replay = 1'b0;        // JCs ahead of the certain frame are sent with a CRC error
    bit prefix_fas_tail = 1'b0;     // every prefix starts with the second half of a frame alignment signal
    bit lock_exact = 1'b0;          // multiframe lock at frame 2, where no false signal can come first
    longint fas_head_from = NEVER;  // payload bytes from this clk edge on are F6
    logic [MAX_CHANNELS-1:0] model_chan_en = '0;
    logic [31:0] model_loop = LOOP_RESET;
    logic [31:0] model_lane = LANE_RESET;
    longint register_accesses = 0;
    longint preset_fall_pedge = 0;    // first pclk edge that samples presetn low
    longint preset_rise_pedge = 5;    // first pclk edge that samples presetn high
    longint status_zero_until = 0;    // status may read all zero up to this clk edge

    // LINE CONFIGURATION MODEL
    bit en_value [MAX_CHANNELS];
    bit en_previous [MAX_CHANNELS];
    longint en_changed [MAX_CHANNELS];
    int unsigned disable_position [MAX_CHANNELS];
    settings_change_t settings_changes [$];
    change_t r2_changes [QUEUE_GROUPS][$];
    change_t r4_changes [$];
    field_entry_t field_history [QUEUE_FIELDS][$];
    longint status_barrier = 0;     // reads from here on ignore values set ahead of the last line reset
    longint status_reset_edge = 1;
    count_entry_t pending_counts [QUEUE_CHANNELS][$];
    loop_state_t loop_states [MAX_CHANNELS];
    bit loop_valid [MAX_CHANNELS];
    longint frequency_words [MAX_CHANNELS];
    longint frequency_total = 0;
    longint frequency_ambiguous = 0;
    longint frequency_initial = 0;
    longint burst_edges [$];
    int burst_largest = 0;
    int rotation_phase [2];               // clk_d4 cycle minus slot, modulo 5, of each engine's words
    bit bus_busy = 1'b0;                  // freq_valid at the last clk_d4 edge
    bit burst_watch = 1'b0;
    longint burst_jc [QUEUE_GROUPS][$];   // clk edge of each group's certain JC3
    longint burst_edges_seen [2][$];      // words of each engine's burst under way
    int burst_channels [2][$];
    int bursts_checked [2] = '{0, 0};
    int bursts_together [2] = '{0, 0};    // bursts within five cycles
    longint rotation_words = 0;
    multiframe_start_t multiframe_starts [QUEUE_CHANNELS][$];
    int lane_state [MAX_CHANNELS];
    longint lane_restart_edge [MAX_CHANNELS];
    longint lane_drop_until [MAX_CHANNELS];
    int unsigned lane_next [MAX_CHANNELS];
    int unsigned lane_base [MAX_CHANNELS];
    int unsigned lane_minimum [MAX_CHANNELS];
    int reframe_deadline [MAX_CHANNELS];  // latest frame whose multiframe the first word after a reframe may start
    int reframe_first [MAX_CHANNELS];     // frame of the multiframe that it did start
    bit lane_reframed [MAX_CHANNELS];     // words from before a reframe may still drain
    longint lane_words [MAX_CHANNELS];
    longint lane_resyncs [MAX_GROUPS];
    bit lane_overflows [MAX_CHANNELS];    // words are dropped for a full buffer, so each is one overflow
    bit nco_measuring = 1'b0;             // counts half-words against each channel's frequency word
    bit drain_channel [MAX_CHANNELS];     // alone in its lane, drained without arrivals
    bit drain_recording = 1'b0;
    longint drain_edges [QUEUE_CHANNELS][$];   // clk_d4 edge of each half-word in the drain
    longint drain_frequency_words [MAX_CHANNELS];
    bit order_recording = 1'b0;
    longint order_cycles [QUEUE_GROUPS][$];    // clk_d4 edge of each half-word of the lane
    int order_chans [QUEUE_GROUPS][$];
    int last_sender [MAX_GROUPS];
    real nco_expected [MAX_CHANNELS];
    int nco_count [MAX_CHANNELS];
    longint nco_word [MAX_CHANNELS];      // the word the channel's NCO runs on
    int cm_force [MAX_CHANNELS];          // Cm sent in every JC of the channel, 0 for none
    int lane_dropped [MAX_GROUPS];        // 64-bit words seen missing in the overflow phase
    longint lane_total = 0;
    longint quiet_from = NEVER;
    longint quiet_until = NEVER;
    longint lane_window_from = NEVER;
    longint lane_window_until = NEVER;
    longint lane_window_words = 0;
    trace_row_t trace_rows [$];
    int trace_queue [QUEUE_CHANNELS][$];     // rows still to be sent, per channel
    longint trace_compared = 0;
    longint trace_skipped = 0;

    // STATUS FIELDS

    function void set_field(int id, int low, int high, longint stamp);
      field_entry_t entry;
      if (field_history[id].size() > 0) begin
        entry = field_history[id][$];
        if (entry.low == low && entry.high == high) return;
      end
      entry.stamp = stamp;
      entry.low = low;
      entry.high = high;
      field_history[id].push_back(entry);
      if (field_history[id].size() > 12) void'(field_history[id].pop_front());
    endfunction

    function void set_exact(int id, int value, longint stamp);
      set_field(id, value, value, stamp);
    endfunction

    function void add_field(int id, int amount, int extra, longint stamp);
      field_entry_t entry;
      entry = field_history[id][$];
      if (entry.high == UNKNOWN) set_field(id, entry.low + amount, UNKNOWN, stamp);
      else set_field(id, entry.low + amount, entry.high + amount + extra, stamp);
    endfunction

    function void reset_fields(longint stamp);
      field_entry_t entry;
      entry.stamp = stamp;
      entry.low = 0;
      entry.high = 0;
      for (int id = 0; id < FIELDS; id++) begin
        field_history[id].push_back(entry);
        if (field_history[id].size() > 12) void'(field_history[id].pop_front());
      end

      // whether a channel that has not yet reached START can underflow is
      // left open, so only growth after every channel sends is checked
      for (int g = 0; g < MAX_GROUPS; g++) set_field(F_UNDERFLOW + g, 0, UNKNOWN, stamp);
    endfunction

    function bit field_accepts(int id, int value, int maximum, longint now);
      field_entry_t entry;
      int low;
      int high;
      for (int index = field_history[id].size() - 1; index >= 0; index--) begin
        entry = field_history[id][index];
        if (now >= status_barrier && entry.stamp < status_reset_edge) break;
        low = entry.low > maximum ? maximum : entry.low;
        high = entry.high > maximum ? maximum : entry.high;
        if (value >= low && value <= high) return 1'b1;
        if (entry.stamp <= now - status_age) break;
      end
      return 1'b0;
    endfunction

    function string field_text(int id);
      field_entry_t entry;
      entry = field_history[id][$];
      if (entry.low == entry.high) return $sformatf("%0d", entry.low);
      if (entry.high == UNKNOWN) return $sformatf("%0d or more", entry.low);
      return $sformatf("%0d to %0d", entry.low, entry.high);
    endfunction

    function void check_field(string name, int id, int value, int maximum, longint now);
      if (!field_accepts(id, value, maximum, now)) fail($sformatf("%s reads %0d, expected %s", name, value, field_text(id)));
    endfunction

    // STATUS FROM ONE SNAPSHOT
    // Every field of one read must match the model at one instant of the
    // window in which the read's snapshot can have been taken. Each field's
    // history is stamped when its cause entered the block, so the latency to
    // the status registers differs between streams by the few cycles that
    // packing and the crossings add (3 clk cycles between the streams of
    // one run). A field of ODU2_LOCK may therefore match up to
    // snapshot_skew clk cycles away from the common instant. The fields of
    // a per-group word belong to one stream, and those that one event sets
    // together (Cm and its seen bit) must match at exactly one instant.
    int snapshot_skew = 8;
    int joint_ids [$];
    int joint_values [$];
    int joint_maximums [$];
    int span_field [$];
    longint span_start [$];
    longint span_end [$];
    longint joint_reads = 0;
    longint joint_near = 0;         // reads with a field changing in their window
    int joint_largest = 0;

    function void joint_begin();
      joint_ids.delete();
      joint_values.delete();
      joint_maximums.delete();
    endfunction

    function void joint_add(int id, int value, int maximum);
      joint_ids.push_back(id);
      joint_values.push_back(value);
      joint_maximums.push_back(maximum);
    endfunction

    // the spans of [from, now] in which field n of the read matches
    function bit field_spans(int n, longint from, longint now);
      field_entry_t entry;
      longint span_stop;
      int low;
      int high;
      bit found;
      int id;
      id = joint_ids[n];
      span_stop = now + 1;
      found = 1'b0;
      for (int index = field_history[id].size() - 1; index >= 0; index--) begin
        entry = field_history[id][index];
        if (now >= status_barrier && entry.stamp < status_reset_edge) break;
        low = entry.low > joint_maximums[n] ? joint_maximums[n] : entry.low;
        high = entry.high > joint_maximums[n] ? joint_maximums[n] : entry.high;
        if (joint_values[n] >= low && joint_values[n] <= high) begin
          span_field.push_back(n);
          span_start.push_back(entry.stamp > from ? entry.stamp : from);
          span_end.push_back(span_stop);
          found = 1'b1;
        end
        if (entry.stamp <= from) break;
        span_stop = entry.stamp;
      end
      return found;
    endfunction

    // whether one instant of [from, now] has every field within skew cycles
    // of a span in which it matches
    function bit joint_instant(longint from, longint now, int skew);
      longint moment;
      bit every;
      bit near;
      for (int candidate = -1; candidate < span_start.size(); candidate++) begin
        moment = candidate < 0 ? from : span_start[candidate] - skew;
        if (moment < from) moment = from;
        if (moment > now) continue;
        every = 1'b1;
        for (int n = 0; n < joint_ids.size() && every; n++) begin
          near = 1'b0;
          for (int index = 0; index < span_start.size() && !near; index++)
            if (span_field[index] == n && moment >= span_start[index] - skew && moment < span_end[index] + skew) near = 1'b1;
          every = near;
        end
        if (every) return 1'b1;
      end
      return 1'b0;
    endfunction

    // judges the fields given since joint_begin as one read, whose fields
    // may match up to limit cycles away from one instant
    function void check_joint(string name, logic [31:0] data, longint now, int limit);
      longint from;
      int low;
      int high;
      int middle;
      bit changing;
      from = now - status_age;
      span_field.delete();
      span_start.delete();
      span_end.delete();
      joint_reads++;

      // a field that matches nowhere has failed on its own already
      for (int n = 0; n < joint_ids.size(); n++) if (!field_spans(n, from, now)) return;
      changing = 1'b0;
      foreach (span_start[index]) if (span_start[index] > from || span_end[index] <= now) changing = 1'b1;
      if (changing) joint_near++;
      if (joint_instant(from, now, 0)) return;

      // the smallest skew that explains the read, for the report
      low = 0;
      high = 4096;
      while (high - low > 1) begin
        middle = (low + high) / 2;
        if (joint_instant(from, now, middle)) high = middle;
        else low = middle;
      end
      if (high > joint_largest) joint_largest = high;
      if (high > limit)
        fail($sformatf("%s reads %08h, which no single snapshot gives: its fields match the model only %0d clk cycles apart", name, data, high));
    endfunction

    // LINE CONFIGURATION

    function void enable_change(int c, bit value, longint stamp);
      if (en_value[c] == value) return;
      en_previous[c] = en_value[c];
      en_value[c] = value;
      en_changed[c] = stamp;
      if (!value) begin
        nco_word[c] = F0;
        for (int index = 0; index < pending_counts[c].size(); index++) pending_counts[c][index].optional = 1'b1;
        disable_position[c] = stream_position[c];
        if (lane_state[c] == LANE_SYNCED || lane_state[c] == LANE_DROPS) begin
          lane_state[c] = LANE_DROPS;
          lane_drop_until[c] = NEVER;
        end
      end else begin
        loop_valid[c] = 1'b0;
        if (lane_state[c] == LANE_DROPS) lane_drop_until[c] = stamp + enable_window;
        else if (lane_state[c] == LANE_RESTART && en_changed[c] > 0 && lane_words[c] > 0) lane_state[c] = LANE_ANY;
        lane_minimum[c] = disable_position[c] > 600 ? disable_position[c] - 600 : 0;
      end
    endfunction

    // 0 disabled, 1 enabled, 2 either
    function int enable_state(int c, longint stamp);
      if (stamp - en_changed[c] >= enable_window || en_previous[c] == en_value[c]) return en_value[c] ? 1 : 0;
      return 2;
    endfunction

    function void settings_change(loop_settings_t settings, longint stamp);
      settings_change_t change;
      change.stamp = stamp;
      change.settings = settings;
      settings_changes.push_back(change);
      if (settings_changes.size() > 8) void'(settings_changes.pop_front());
    endfunction

    function void residue_change(int g, int value, longint stamp);
      change_t change;
      change.stamp = stamp;
      change.value = value;
      if (g < 0) begin
        r4_changes.push_back(change);
        if (r4_changes.size() > 8) void'(r4_changes.pop_front());
      end else begin
        r2_changes[g].push_back(change);
        if (r2_changes[g].size() > 8) void'(r2_changes[g].pop_front());
      end
    endfunction

    // LINE RESET

    function void line_reset_begin(longint moment);
      framer_on = 1'b0;
      lock4 = 1'b0;
      seen_sof = 1'b0;
      spacing_ok = 1'b0;
      seen_omfi = 1'b0;
      good_frames = 0;
      words_since_sof = 0;
      multiframe_clean = 1'b0;
      multiframe_edge = -1;
      multiframes_begun = 0;
      lock4_edge = NEVER;
      lom_count = 0;
      omfi_edges.delete();
      inject_omfi_error = 1'b0;
      inject_early_sof = 0;
      sof_drops = 0;
      sof_filler_sent = 1'b0;
      idle_owed = 0;
      valid_owed = 0;
      extra_remaining = 0;
      for (int g = 0; g < groups; g++) begin
        cm4_held[g] = 1'b0;
        cm4_pending_valid[g] = 1'b0;
        extracting[g] = 1'b0;
        source_on[g] = 1'b0;
        source_reframe[g] = 0;
        frame_edges[g].delete();
        jc_edges[g].delete();
        burst_jc[g].delete();
        r2_changes[g].delete();
        residue_change(g, 0, moment);
      end
      r4_changes.delete();
      residue_change(-1, 0, moment);
      for (int c = 0; c < channels; c++) begin
        pending_counts[c].delete();
        loop_valid[c] = 1'b0;
        nco_word[c] = F0;
        lane_state[c] = LANE_RESTART;
        lane_restart_edge[c] = moment;
        lane_reframed[c] = 1'b0;
        multiframe_starts[c].delete();
        cm_next_valid[c] = 1'b0;
      end
      reset_fields(moment);
      status_reset_edge = moment;
      status_barrier = moment + 5 * longint'(10.0 / clk_period_ns) + 40;
      rotation_phase = '{-1, -1};
      bus_busy = 1'b0;
    endfunction

    function void line_reset_end(longint moment);
      line_a = moment;
      accept_edge = moment + 32;
      set_exact(F_OUT_OF_RESET, 1, moment);
    endfunction

    // ODU2 SOURCES

    function void record_multiframe_start(int c, longint moment);
      multiframe_start_t start;
      start.position = stream_position[c];
      start.frame = source_frame[c / 8];
      start.sent = moment;
      start.delivered = -1;
      multiframe_starts[c].push_back(start);
      if (multiframe_starts[c].size() > 24) void'(multiframe_starts[c].pop_front());
    endfunction

    function void source_start(int g, longint moment);
      source_on[g] = 1'b1;
      source_junk[g] = plan_prefix[g];
      source_junk_index[g] = 0;
      source_guard[g] = -1;
      source_row[g] = 0;
      source_column[g] = 0;
      source_mfas[g] = plan_mfas[g];
      source_frame[g] = 0;
      reframe_frame[g] = -100;
      mfas_error_frame[g] = -100;
      possible_from[g] = 1;
      certain_from[g] = 3;
      source_start_edge[g] = moment;
      for (int k = 0; k < 8; k++) begin
        cm_current[8 * g + k] = 15168;
        cm_next_valid[8 * g + k] = 1'b0;
      end
    endfunction

    function int next_odu0_cm(int c, bit certain, output int trace);
      int k;
      int cm;
      trace = -1;
      if (trace_replay && certain && trace_queue[c].size() > 0) begin
        trace = trace_queue[c].pop_front();
        return trace_rows[trace].cm;
      end
      if (cm_force[c] != 0) return cm_force[c];
      k = c % 8;
      sigma_accumulator[c] += 15168 * 16 + 2 * k - 7;
      cm = sigma_accumulator[c] / 16;
      sigma_accumulator[c] -= cm * 16;
      return cm;
    endfunction

    function void source_frame_begin(int g, longint moment);
      int k;
      int c;
      int frame;
      int cm;
      int error;
      int trace;
      logic [7:0] jc1;
      logic [7:0] jc2;
      k = source_mfas[g] & 7;
      c = 8 * g + k;
      frame = source_frame[g];
      frame_edges[g].push_back(moment);
      fas_wrong[g] = fas_error_frames[g] > 0;
      if (fas_wrong[g]) fas_error_frames[g]--;

      // A wrong MFAS drops multiframe lock for this frame and the next two,
      // so their JCs are not taken and every ODU0 restarts after a new one.
      if (mfas_error_next[g]) begin
        mfas_error_next[g] = 1'b0;
        mfas_error_frame[g] = frame;
        possible_from[g] = frame + 3;
        certain_from[g] = frame + 3;
        set_field(F_MF_LOCK + g, 0, 1, moment);
        restart_channels(g, moment);
      end
      if (k == 0) begin
        for (int m = 0; m < 8; m++) begin
          if (cm_next_valid[8 * g + m]) cm_current[8 * g + m] = cm_next[8 * g + m];
          cm_next_valid[8 * g + m] = 1'b0;
          record_multiframe_start(8 * g + m, moment);
        end
      end

      // JC of this frame's ODU0
      cm = next_odu0_cm(c, frame >= certain_from[g], trace);
      error = 0;
      if (frame >= certain_from[g]) begin
        error = jc_error[c];
        jc_error[c] = 0;
      end
      if (trace_replay && frame < certain_from[g]) error = 1;
      if (error == 2) cm = 15233;
      if (error == 3) cm = 15099;
      jc1 = {2'b00, 6'(cm >> 8)};
      jc2 = cm[7:0];
      source_jc[g][0] = jc1;
      source_jc[g][1] = jc2;
      source_jc[g][2] = crc8(jc1, jc2) ^ (error == 1 ? 8'h01 : 8'h00);
      source_jc_channel[g] = c;
      source_jc_cm[g] = cm;
      source_jc_error[g] = error;
      source_jc_trace[g] = trace;

      // alignment status of the line
      if (frame == 1) set_exact(F_FRAME_LOCK + g, 1, moment);
      if (frame == 1) set_field(F_MF_LOCK + g, 0, lock_exact ? 0 : 1, moment);
      if (frame == 2 && lock_exact) set_exact(F_MF_LOCK + g, 1, moment);
      if (frame == 4) set_exact(F_MF_LOCK + g, 1, moment);
      if (reframe_frame[g] >= 0) begin
        if (frame == reframe_frame[g] + 1) set_exact(F_MF_LOCK + g, 0, moment);
        if (frame == reframe_frame[g] + 3) begin
          set_field(F_FRAME_LOCK + g, 0, 1, moment);
          add_field(F_LOF + g, 0, 1, moment);
        end
        if (frame == reframe_frame[g] + 5) begin
          add_field(F_LOF + g, 1, -1, moment);
          set_field(F_MF_LOCK + g, 0, 1, moment);
        end
        if (frame == reframe_frame[g] + 7) set_exact(F_FRAME_LOCK + g, 1, moment);
        if (frame == reframe_frame[g] + 9) set_exact(F_MF_LOCK + g, 1, moment);
      end
      if (frame == mfas_error_frame[g] + 1) set_exact(F_MF_LOCK + g, 0, moment);
      if (frame == mfas_error_frame[g] + 3) set_field(F_MF_LOCK + g, 0, 1, moment);
      if (frame == mfas_error_frame[g] + 4) set_exact(F_MF_LOCK + g, 1, moment);
    endfunction

    function void source_count_event(int g, longint moment);
      int c;
      int k;
      bit possible;
      bit certain;
      int state;
      count_entry_t entry;
      c = source_jc_channel[g];
      k = c % 8;
      jc_edges[g].push_back(moment);
      possible = source_frame[g] >= possible_from[g];
      certain = source_frame[g] >= certain_from[g];
      if (!possible) return;
      if (burst_watch && certain && source_jc_error[g] == 0) burst_jc[g].push_back(moment);
      if (source_jc_error[g] == 0) begin
        cm_next[c] = source_jc_cm[g];
        cm_next_valid[c] = 1'b1;
        if (certain) begin
          set_exact(F_COUNT_CM + c, source_jc_cm[g], moment);
          set_exact(F_COUNT_SEEN + c, 1, moment);
        end else begin
          set_field(F_COUNT_CM + c, 0, 16383, moment);
          set_field(F_COUNT_SEEN + c, 0, 1, moment);
        end
        state = enable_state(c, moment);
        if (state != 0) begin
          entry.cm = source_jc_cm[g];
          entry.sent = moment;
          entry.optional = !certain || state == 2;
          entry.trace = source_jc_trace[g];
          pending_counts[c].push_back(entry);
        end
      end else begin
        if (source_jc_error[g] == 1) add_field(F_ODU2_CRC + g, certain ? 1 : 0, certain ? 0 : 1, moment);
        else add_field(F_ODU2_RANGE + g, certain ? 1 : 0, certain ? 0 : 1, moment);
      end
    endfunction

    // ODU0 k's first JC that the line must take after a reframe controls the
    // next ODU2 multiframe, whose first byte is then the first to leave
    function int relock_frame(int g, int k);
      int frame;
      frame = certain_from[g];
      while (((source_mfas[g] + frame - source_frame[g]) & 7) != k) frame++;
      frame++;
      while (((source_mfas[g] + frame - source_frame[g]) & 7) != 0) frame++;
      return frame;
    endfunction

    // every ODU0 of the group starts again at a multiframe after the relock
    function void restart_channels(int g, longint moment);
      for (int m = 0; m < 8; m++) begin
        if (lane_state[8 * g + m] == LANE_SYNCED) lane_reframed[8 * g + m] = 1'b1;
        else lane_state[8 * g + m] = LANE_RESTART;
        lane_restart_edge[8 * g + m] = moment;
        reframe_deadline[8 * g + m] = relock_frame(g, m);
        reframe_first[8 * g + m] = -1;
      end
    endfunction

    function logic [7:0] source_byte(int g, longint moment);
      logic [7:0] value;
      int row;
      int column;
      int index;
      int k;
      int c;
      int unsigned position;
      if (source_junk[g] == 0 && source_row[g] == 0 && source_column[g] == 0 && source_reframe[g] > 0) begin
        source_junk[g] = source_reframe[g];
        source_junk_index[g] = 0;
        source_guard[g] = source_mfas[g];
        source_reframe[g] = 0;
        reframe_frame[g] = source_frame[g];
        possible_from[g] = source_frame[g] + 5;
        certain_from[g] = source_frame[g] + 8;
        set_field(F_MF_LOCK + g, 0, 1, moment);
        restart_channels(g, moment);
        for (int m = 0; m < 8; m++) begin
          for (int entry = 0; entry < pending_counts[8 * g + m].size(); entry++) begin
            if (pending_counts[8 * g + m][entry].sent > moment - 200) pending_counts[8 * g + m][entry].optional = 1'b1;
          end
          set_field(F_COUNT_CM + 8 * g + m, 0, 16383, moment);
          set_field(F_COUNT_SEEN + 8 * g + m, 0, 1, moment);
        end
      end
      if (source_junk[g] > 0) begin
        value = junk8();
        if (source_junk_index[g] == 6 && value == source_guard[g][7:0]) value = ~value;
        if (prefix_fas_tail && source_guard[g] < 0 && source_junk_index[g] < 3) value = 8'h28;
        source_junk[g]--;
        source_junk_index[g]++;
        return value;
      end

      row = source_row[g];
      column = source_column[g];
      if (row == 0 && column == 0) source_frame_begin(g, moment);
      if (column < 16) begin
        if (row == 0 && column < 3) value = column == 0 && fas_wrong[g] ? 8'hF7 : 8'hF6;
        else if (row == 0 && column < 6) value = 8'h28;
        else if (row == 0 && column == 6) value = source_mfas[g][7:0] ^ (source_frame[g] == mfas_error_frame[g] ? 8'h80 : 8'h00);
        else if (column == 15 && row < 3) begin
          value = source_jc[g][row];
          if (row == 2) source_count_event(g, moment);
        end
        else value = junk8();
      end else begin
        index = column - 16;
        k = index & 7;
        if (k == 0) begin
          position = ((source_mfas[g] & 7) * 4 + row) * 476 + (index >> 3) + 1;
          for (int m = 0; m < 8; m++) begin
            payload_data[g][m] = ((position * $unsigned(cm_current[8 * g + m])) % ODU2_POSITIONS) < cm_current[8 * g + m];
          end
        end
        if (payload_data[g][k]) begin
          c = 8 * g + k;
          value = stream_byte(c, stream_position[c]);
          stream_position[c]++;
        end else begin
          value = junk8();
        end
        if (moment >= fas_head_from) value = 8'hF6;
      end

      column++;
      if (column == ODU2_COLUMNS) begin
        column = 0;
        row++;
        if (row == 4) begin
          row = 0;
          source_mfas[g] = (source_mfas[g] + 1) & 255;
          source_frame[g]++;
        end
      end
      source_row[g] = row;
      source_column[g] = column;
      return value;
    endfunction

    // ODU4 FRAMER

    function void framer_begin();
      framer_on = 1'b1;
      framer_first = 1'b1;
      frame_omfi = framer_start_omfi;
      frame_row = 0;
      frame_word = 0;
      frames_begun = 0;
      pace_accumulator = 0;
      for (int g = 0; g < groups; g++) begin
        lane_byte[g] = 0;
        cm4_current[g] = 14651;
        group_remainder[g] = 0;
      end
    endfunction

    function bit pace_next();
      if (idle_owed > 0) begin
        idle_owed--;
        return 1'b0;
      end
      while (1) begin
        pace_accumulator += 3048;
        if (pace_accumulator >= 3293) begin
          pace_accumulator -= 3293;
          return 1'b1;
        end
        if (valid_owed > 0) begin
          valid_owed--;
          continue;
        end
        return 1'b0;
      end
      return 1'b0;
    endfunction

    function void lose_lock(longint moment);
      if (!lock4) return;
      lock4 = 1'b0;
      lom_count++;
      multiframe_clean = 1'b0;
      set_exact(F_ODU4_LOCK, 0, moment);
      add_field(F_LOM, 1, 0, moment);
      for (int g = 0; g < groups; g++) begin
        cm4_held[g] = 1'b0;
        cm4_pending_valid[g] = 1'b0;
        extracting[g] = 1'b0;
      end
    endfunction

    function void odu4_frame_begin(longint moment, bit accepted);
      int predicted;
      int g;
      int total;
      int cm;
      int cnd;
      int error;
      logic [7:0] jc1;
      logic [7:0] jc2;
      logic [7:0] jc4;
      logic [7:0] jc5;
      frames_begun++;

      // JC of the tributary that this frame carries
      g = frame_omfi - 70;
      if (g >= 0 && g < groups) begin
        error = jc4_error[g];
        jc4_error[g] = 0;
        jc6_error_now[g] = jc6_error[g];
        jc6_error[g] = 1'b0;
        total = group_remainder[g] + group_target[g];
        cm = total / 8;
        cnd = total % 8;
        if (error == 0) group_remainder[g] = cnd;
        if (jc4_cnd_force[g] >= 0) cnd = jc4_cnd_force[g];
        if (jc6_error_now[g]) cnd = (jc4_cnd[g] + 4) % 8;
        if (error == 2) cm = 14801;
        if (error == 3) cm = 14499;
        jc1 = {2'b00, 6'(cm >> 8)};
        jc2 = cm[7:0];

        // The reserved bits of JC4 and JC5 carry junk under a matching JC6,
        // which must not change the CnD, so the CRC is judged over all 16 bits.
        jc4 = {5'(junk8()), 3'(cnd)};
        jc5 = junk8();
        odu4_jc[g][0][0] = jc4;
        odu4_jc[g][0][1] = jc1;
        odu4_jc[g][1][0] = jc5;
        odu4_jc[g][1][1] = jc2;
        odu4_jc[g][2][0] = crc8(jc4, jc5) ^ (error == 4 || jc6_error_now[g] ? 8'h04 : 8'h00);
        odu4_jc[g][2][1] = crc8(jc1, jc2) ^ (error == 1 ? 8'h10 : 8'h00);
        jc4_cm[g] = cm;
        jc4_cnd[g] = cnd;
        jc4_error_now[g] = error;
      end

      if (!accepted) return;

      // frame spacing
      if (seen_sof) begin
        spacing_ok = words_since_sof == 1524;
        if (words_since_sof < 1524) begin
          good_frames = 0;
          lose_lock(moment);
        end
      end else begin
        spacing_ok = 1'b0;
      end
      seen_sof = 1'b1;
      words_since_sof = 0;

      // multiframe start
      predicted = seen_omfi ? (last_omfi + 1) % 80 : -1;
      if (lock4 && predicted == 0) begin
        if (multiframe_edge >= 0 && multiframe_clean) begin
          residue_change(-1, int'(saturate(12, moment - multiframe_edge - MF_CYCLES)), moment);
          set_exact(F_R4, int'(saturate(12, moment - multiframe_edge - MF_CYCLES)), moment);
        end
        multiframe_edge = moment;
        multiframe_clean = 1'b1;
        if (multiframes_begun < 16) multiframe_edges[multiframes_begun] = moment;
        if (multiframes_begun < 16 && extra_cycles[multiframes_begun] != 0) begin
          extra_sign = extra_cycles[multiframes_begun] > 0 ? 1 : -1;
          extra_remaining = extra_sign * extra_cycles[multiframes_begun];
          extra_interval = MF_VALID_WORDS / (extra_remaining + 1);
          extra_countdown = extra_interval;
        end
        multiframes_begun++;
        for (int group = 0; group < groups; group++) begin
          if (cm4_pending_valid[group]) begin
            cm4_current[group] = cm4_pending[group];
            cm4_held[group] = 1'b1;
          end
          cm4_pending_valid[group] = 1'b0;
          extracting[group] = cm4_held[group];
          if (extracting[group] && !source_on[group]) source_start(group, moment);
        end
      end
      if (predicted == 0) begin
        for (int group = 0; group < groups; group++) lane_byte[group] = 0;
      end
    endfunction

    function void odu4_jc_event(longint moment);
      int g;
      int predicted;
      predicted = seen_omfi ? (last_omfi + 1) % 80 : -1;
      g = predicted - 70;
      if (!lock4 || g < 0 || g >= groups) return;
      if (jc4_error_now[g] == 1) add_field(F_ODU4_CRC + g, 1, 0, moment);
      else if (jc4_error_now[g] == 2 || jc4_error_now[g] == 3) add_field(F_ODU4_RANGE + g, 1, 0, moment);
      else begin
        cm4_pending[g] = jc4_cm[g];
        cm4_pending_valid[g] = 1'b1;
      end
      if (jc4_error_now[g] == 4 || jc6_error_now[g]) begin
        add_field(F_ODU4_CRC + g, 0, 1, moment);
      end else begin
        residue_change(g, jc4_cnd[g], moment);
        set_exact(F_R2 + g, jc4_cnd[g], moment);
      end
    endfunction

    function void odu4_omfi_event(longint moment, int value);
      bit good;
      omfi_edges.push_back(moment);
      good = spacing_ok && seen_omfi && value == (last_omfi + 1) % 80;
      if (good) begin
        good_frames++;
        if (good_frames >= 2 && !lock4) begin
          lock4 = 1'b1;
          lock4_edge = moment;
          set_exact(F_ODU4_LOCK, 1, moment);
        end
      end else begin
        good_frames = 0;
        lose_lock(moment);
      end
      last_omfi = value;
      seen_omfi = 1'b1;
    endfunction

    function logic [7:0] group_byte(int g, longint moment);
      if ((lane_byte[g] & 7) == 0) begin
        entity_data[g] = (((lane_byte[g] / 8 + 1) * cm4_current[g]) % ODU4_ENTITIES) < cm4_current[g];
      end
      lane_byte[g]++;
      if (entity_data[g] && extracting[g] && source_on[g]) return source_byte(g, moment);
      return junk8();
    endfunction

    function void drive_odu4(longint moment, output logic [79:0] odu4_data, output logic odu4_valid, output logic odu4_sof);
      logic [79:0] data;
      bit valid;
      bit sof;
      bit accepted;
      int omfi_value;
      logic [7:0] value;
      if (!framer_on && moment == framer_start_edge) framer_begin();
      if (!framer_on) begin
        odu4_valid = 1'b0;
        odu4_sof = 1'b0;
        odu4_data = {junk32(), junk32(), junk32()};
        return;
      end
      valid = framer_first ? 1'b1 : pace_next();
      framer_first = 1'b0;

      // The gap is paid back at the next idle cycle, within the same row, so
      // the frame and multiframe timing stays that of the pacing.
      if (frame_word != 0) omfi_gap_sent = 1'b0;
      if (valid && omfi_gaps && frame_row == 3 && frame_word == 0 && !omfi_gap_sent) begin
        omfi_gap_sent = 1'b1;
        valid_owed++;
        valid = 1'b0;
      end
      if (!valid) begin
        odu4_valid = 1'b0;
        odu4_sof = 1'b0;
        odu4_data = {junk32(), junk32(), junk32()};
        return;
      end
      if (extra_remaining > 0) begin
        extra_countdown--;
        if (extra_countdown <= 0) begin
          extra_countdown = extra_interval;
          extra_remaining--;
          if (extra_sign > 0) idle_owed++;
          else valid_owed++;
        end
      end

      accepted = moment >= accept_edge;

      // Where a dropped SOF is due, a filler word comes first, so that the
      // frames without SOF run one word late.
      if (sof_drops > 0 && !sof_filler_sent && frame_row == 0 && frame_word == 0) begin
        sof_filler_sent = 1'b1;
        if (accepted) begin
          words_since_sof++;
          good_frames = 0;
          lose_lock(moment);
        end
        odu4_valid = 1'b1;
        odu4_sof = 1'b0;
        odu4_data = {junk32(), junk32(), junk32()};
        return;
      end

      sof = frame_row == 0 && frame_word == 0;
      if (sof) odu4_frame_begin(moment, accepted);

      // no frame begins for the line, and the first with SOF is not timed
      if (sof && sof_drops > 0) begin
        sof = 1'b0;
        spacing_ok = 1'b0;
        words_since_sof = 1524;
        sof_drops--;
        if (sof_drops == 0) sof_filler_sent = 1'b0;
      end
      if (accepted && !sof) words_since_sof++;
      if (accepted && sof) words_since_sof = 1;
      omfi_value = frame_omfi;
      if (frame_row == 3 && frame_word == 0 && inject_omfi_error) begin
        omfi_value = (frame_omfi + 5) % 80;
        inject_omfi_error = 1'b0;
      end
      if (accepted && frame_row == 2 && frame_word == 0) odu4_jc_event(moment);
      if (accepted && frame_row == 3 && frame_word == 0) odu4_omfi_event(moment, omfi_value);

      for (int b = 0; b < 10; b++) begin
        if (frame_word == 0 && b < 2) begin
          if (frame_row == 3) value = b == 1 ? 8'(omfi_value) : junk8();
          else if (frame_omfi >= 70 && frame_omfi - 70 < groups) value = odu4_jc[frame_omfi - 70][frame_row][b];
          else value = junk8();
        end else if (frame_word == 380 && b >= 2) begin
          value = junk8();
        end else begin
          value = group_byte((b + 8) % 10, moment);
        end
        data[79 - 8 * b -: 8] = value;
      end
      odu4_valid = 1'b1;
      odu4_sof = sof;
      odu4_data = data;

      frame_word++;
      if (frame_word == 381) begin
        frame_word = 0;
        frame_row++;
        if (frame_row == 4) begin
          frame_row = 0;
          frame_omfi = (frame_omfi + 1) % 80;
        end
      end
      if (inject_early_sof > 0 && frame_row * 381 + frame_word == inject_early_sof) begin
        inject_early_sof = 0;
        frame_row = 0;
        frame_word = 0;
        frame_omfi = (frame_omfi + 1) % 80;
      end
    endfunction

    // FREQUENCY CHECKER

    function void residue_candidates(int g, longint earliest, longint latest, ref int values [$]);
      change_t change;
      bit seen;
      values.delete();
      if (g < 0) begin
        for (int index = r4_changes.size() - 1; index >= 0; index--) begin
          change = r4_changes[index];
          if (change.stamp <= latest) begin
            seen = 0;
            foreach (values[v]) if (values[v] == change.value) seen = 1;
            if (!seen) values.push_back(change.value);
          end
          if (change.stamp <= earliest) break;
        end
      end else begin
        for (int index = r2_changes[g].size() - 1; index >= 0; index--) begin
          change = r2_changes[g][index];
          if (change.stamp <= latest) begin
            seen = 0;
            foreach (values[v]) if (values[v] == change.value) seen = 1;
            if (!seen) values.push_back(change.value);
          end
          if (change.stamp <= earliest) break;
        end
      end
      if (values.size() == 0) values.push_back(0);
    endfunction

    function void settings_candidates(longint earliest, longint latest, ref loop_settings_t values [$]);
      values.delete();
      for (int index = settings_changes.size() - 1; index >= 0; index--) begin
        if (settings_changes[index].stamp <= latest) values.push_back(settings_changes[index].settings);
        if (settings_changes[index].stamp <= earliest) break;
      end
      if (values.size() == 0) values.push_back(decode_loop(LOOP_RESET));
    endfunction

    function bit match_count(int c, count_entry_t entry, longint word, longint moment);
      int r2_values [$];
      int r4_values [$];
      loop_settings_t setting_values [$];
      loop_state_t start;
      loop_state_t state;
      longint result;
      longint first_result;
      bit matched;
      bit differ;
      trace_row_t row;
      residue_candidates(c / 8, entry.sent - residue_lead, moment, r2_values);
      residue_candidates(-1, entry.sent - residue_lead, moment, r4_values);
      settings_candidates(entry.sent - enable_window, moment, setting_values);
      start = loop_valid[c] ? loop_states[c] : initial_state();
      matched = 0;
      differ = 0;
      first_result = -1;
      foreach (setting_values[s]) begin
        foreach (r2_values[a]) begin
          foreach (r4_values[b]) begin
            state = start;
            result = loop_update(state, entry.cm, r2_values[a], r4_values[b], setting_values[s]);
            if (first_result < 0) first_result = result;
            else if (result != first_result) differ = 1;
            if (!matched && result == word) begin
              matched = 1;
              if (!loop_valid[c]) frequency_initial++;
              loop_states[c] = state;
              nco_word[c] = word;
              loop_valid[c] = 1'b1;
              if (entry.trace >= 0) begin
                row = trace_rows[entry.trace];
                if (row.r2 == r2_values[a] && row.r4 == r4_values[b] && same_settings(row.settings, setting_values[s])) begin
                  trace_compared++;
                  if (row.f != word) fail($sformatf("channel %0d update %0d: frequency word %0d, trace gives %0d", c, row.index, word, row.f));
                end else begin
                  trace_skipped++;
                  note($sformatf("trace row of channel %0d update %0d not reproduced: r2 %0d r4 %0d sent, trace has r2 %0d r4 %0d",
                                 c, row.index, r2_values[a], r4_values[b], row.r2, row.r4));
                end
              end
            end
          end
        end
      end
      if (matched && differ) frequency_ambiguous++;
      return matched;
    endfunction

    function void report_mismatch(int c, count_entry_t entry, longint word, longint moment);
      int r2_values [$];
      int r4_values [$];
      loop_settings_t setting_values [$];
      loop_state_t state;
      longint expected;
      residue_candidates(c / 8, entry.sent - residue_lead, moment, r2_values);
      residue_candidates(-1, entry.sent - residue_lead, moment, r4_values);
      settings_candidates(entry.sent - enable_window, moment, setting_values);
      state = loop_valid[c] ? loop_states[c] : initial_state();
      expected = loop_update(state, entry.cm, r2_values[0], r4_values[0], setting_values[0]);
      fail($sformatf("channel %0d frequency word %0d, expected %0d (Cm %0d, r2 %0d, r4 %0d, %0s state)",
                     c, word, expected, entry.cm, r2_values[0], r4_values[0], loop_valid[c] ? "running" : "initial"));
    endfunction

    function void check_frequency(int c, longint word, longint moment);
      count_entry_t first_tried;
      bit tried;
      count_entry_t entry;
      tried = 1'b0;
      frequency_total++;
      burst_edges.push_back(moment);
      while (burst_edges.size() > 0 && burst_edges[0] < moment - 80) void'(burst_edges.pop_front());
      if (burst_edges.size() > burst_largest) burst_largest = burst_edges.size();
      if (c >= channels) begin
        fail($sformatf("frequency word for channel %0d, which does not exist", c));
        return;
      end
      frequency_words[c]++;
      while (pending_counts[c].size() > 0) begin
        entry = pending_counts[c][0];
        if (moment - entry.sent > count_latency) begin
          if (!entry.optional) fail($sformatf("no frequency word for channel %0d's count %0d sent at %0.3f us", c, entry.cm, edge_us(entry.sent)));
          void'(pending_counts[c].pop_front());
          continue;
        end
        if (moment < entry.sent) break;
        if (match_count(c, entry, word, moment)) begin
          void'(pending_counts[c].pop_front());
          return;
        end
        if (entry.optional) begin
          if (!tried) first_tried = entry;
          tried = 1'b1;
          void'(pending_counts[c].pop_front());
          continue;
        end
        report_mismatch(c, entry, word, moment);
        void'(pending_counts[c].pop_front());
        loop_valid[c] = 1'b0;
        return;
      end
      if (tried) report_mismatch(c, first_tried, word, moment);
      else fail($sformatf("frequency word %0d for channel %0d without a count", word, c));
    endfunction

    function void sweep_counts(longint moment);
      for (int c = 0; c < channels; c++) begin
        while (pending_counts[c].size() > 0 && moment - pending_counts[c][0].sent > count_latency) begin
          if (!pending_counts[c][0].optional)
            fail($sformatf("no frequency word for channel %0d's count %0d sent at %0.3f us", c, pending_counts[c][0].cm, edge_us(pending_counts[c][0].sent)));
          void'(pending_counts[c].pop_front());
        end
      end
    endfunction

    // SLOT ROTATION
    // Each engine takes slot s of its five-slot rotation once every five
    // clk_d4 cycles, and a taken count always passes the same five stages, so
    // the words of one engine leave in a fixed phase of the rotation. Both
    // engines restart the rotation together after a line reset, and the
    // phase follows from edge A. An engine 1 word that follows an idle bus
    // cycle did not wait in the FIFO.
    function void check_rotation(int c, bit valid, longint moment);
      int half;
      int g;
      int engine;
      int slot;
      longint cycle;
      int phase;
      bit straight;
      straight = !bus_busy;
      bus_busy = valid;
      if (!valid || c >= channels) return;
      half = (groups + 1) / 2;
      g = c / 8;
      engine = g < half ? 0 : 1;
      slot = engine == 0 ? g : g - half;
      if (engine == 1 && !straight) return;
      cycle = (moment - line_a - 7) / 4;
      phase = int'(((cycle - longint'(slot)) % 5 + 5) % 5);
      rotation_words++;
      if (rotation_phase[engine] < 0) begin
        rotation_phase[engine] = phase;
        if (phase != ROTATION_PHASE)
          fail($sformatf("loop engine %0d: first word since the line reset, of channel %0d (slot %0d), left at clk edge A+%0d, in rotation phase %0d instead of %0d",
                         engine, c, slot, moment - line_a, phase, ROTATION_PHASE));
        if (rotation_phase[1 - engine] >= 0 && rotation_phase[1 - engine] != phase)
          fail($sformatf("loop engines 0 and 1 in rotation phases %0d and %0d since the line reset", rotation_phase[0], rotation_phase[1]));
      end else if (phase != rotation_phase[engine])
        fail($sformatf("loop engine %0d: word of channel %0d (slot %0d) left in rotation phase %0d, earlier words in phase %0d",
                       engine, c, slot, phase, rotation_phase[engine]));
    endfunction

    // COINCIDENT COUNTS
    // All groups of one loop engine send their JC3 in one ODU4 word. A count
    // captured at clk_d4 edge C is taken at the first edge of its slot after
    // C, at most five edges on, and the context write, the engine's output
    // register and the bus register follow in five more. With at most nine
    // edges from capture to context write, the words of counts captured
    // together leave between C+6 and C+10, within five cycles. A pair engine
    // serves its two ODU2 in alternate clk_d2 cycles, so the two counts of a
    // pair can also reach the engine one clk_d4 cycle apart, which allows a
    // sixth cycle.
    function void burst_sample(int c, bit valid, longint moment);
      int engine;
      if (!burst_watch) return;
      if (valid && c < channels) begin
        engine = c / 8 < (groups + 1) / 2 ? 0 : 1;
        burst_edges_seen[engine].push_back(moment);
        burst_channels[engine].push_back(c);
      end
      for (int e = 0; e < 2; e++)
        if (burst_edges_seen[e].size() > 0 && moment - burst_edges_seen[e][0] > 400) check_burst(e);
    endfunction

    function void check_burst(int engine);
      int half;
      int first_group;
      int last_group;
      int count;
      int g;
      longint jc;
      longint first_cycle;
      longint cycle;
      longint spread;
      int order [$];
      bit seen [MAX_GROUPS];
      bit judged;
      half = (groups + 1) / 2;
      first_group = engine == 0 ? 0 : half;
      last_group = engine == 0 ? half - 1 : groups - 1;
      count = burst_edges_seen[engine].size();

      // the JC3 word that this burst answers. Groups whose byte columns carry
      // overhead in the first word of a row get their JC3 up to two clk edges
      // later, so every group's JC3 must fall within one clk_d4 period of it.
      jc = -1;
      for (int index = burst_jc[first_group].size() - 1; index >= 0; index--) begin
        if (burst_jc[first_group][index] < burst_edges_seen[engine][0]) begin
          jc = burst_jc[first_group][index];
          break;
        end
      end
      judged = jc >= 0;
      for (int group = first_group + 1; group <= last_group && judged; group++) begin
        judged = 1'b0;
        foreach (burst_jc[group][index]) if (burst_jc[group][index] >= jc && burst_jc[group][index] < jc + 4) judged = 1'b1;
      end
      if (!judged) begin
        note($sformatf("burst of loop engine %0d at %0.3f us: its groups' certain JC3 were not within one clk_d4 period, not judged", engine,
                       edge_us(burst_edges_seen[engine][0])));
        burst_edges_seen[engine].delete();
        burst_channels[engine].delete();
        return;
      end

      foreach (seen[group]) seen[group] = 1'b0;
      first_cycle = (burst_edges_seen[engine][0] - line_a - 7) / 4;
      spread = 0;
      for (int index = 0; index < count; index++) begin
        g = burst_channels[engine][index] / 8;
        cycle = (burst_edges_seen[engine][index] - line_a - 7) / 4;
        if (seen[g]) begin
          fail($sformatf("burst of loop engine %0d at %0.3f us: second word of group %0d", engine, edge_us(burst_edges_seen[engine][0]), g));
          continue;
        end
        seen[g] = 1'b1;
        order.push_back(g - first_group);
        if (cycle - first_cycle > spread) spread = cycle - first_cycle;
        if (cycle - first_cycle > 5)
          fail($sformatf("burst of loop engine %0d at %0.3f us: word of channel %0d left %0d clk_d4 cycles after the burst's first, beyond the nine-cycle bound",
                         engine, edge_us(burst_edges_seen[engine][0]), burst_channels[engine][index], cycle - first_cycle));
      end
      for (int group = first_group; group <= last_group; group++)
        if (!seen[group]) fail($sformatf("burst of loop engine %0d at %0.3f us: no word of group %0d", engine, edge_us(burst_edges_seen[engine][0]), group));
      bursts_checked[engine]++;
      if (spread <= 4) bursts_together[engine]++;
      note($sformatf("CHECK burst of loop engine %0d at %0.3f us: %0d words within %0d cycles, slots %p, %0d to %0d clk cycles after the JC3 word",
                     engine, edge_us(burst_edges_seen[engine][0]), count, spread + 1, order,
                     burst_edges_seen[engine][0] - jc, burst_edges_seen[engine][count - 1] - jc));
      burst_edges_seen[engine].delete();
      burst_channels[engine].delete();
    endfunction

    // LANE CHECKER

    function void lane_accept(int c, int unsigned position, longint moment);
      for (int index = 0; index < multiframe_starts[c].size(); index++) begin
        if (multiframe_starts[c][index].delivered < 0 && multiframe_starts[c][index].position >= position
            && multiframe_starts[c][index].position < position + 4) multiframe_starts[c][index].delivered = moment;
      end
      lane_next[c] = position + 4;
      lane_words[c]++;
      if (lane_state[c] == LANE_DROPS && moment > lane_drop_until[c]) lane_state[c] = LANE_SYNCED;
    endfunction

    // where a wrong word sits in the channel's stream, for the failure message
    function string stream_offset_text(int c, int unsigned position, logic [31:0] data);
      int unsigned low;
      low = position > 40000 ? position - 40000 : 0;
      for (int unsigned index = low; index < position + 40000 && index + 4 <= stream_position[c]; index++) begin
        if (stream_half(c, index) == data) return $sformatf(" (the word at byte %0d)", index);
      end
      for (int other = 0; other < channels; other++) begin
        for (int unsigned index = 0; index + 4 <= stream_position[other]; index++) begin
          if (stream_half(other, index) == data) return $sformatf(" (channel %0d's word at byte %0d)", other, index);
        end
      end
      return " (in no stream)";
    endfunction

    // the first word of a multiframe sent since the line restarted the channel
    function bit restart_match(int g, int c, logic [31:0] data, longint moment);
      for (int index = 0; index < multiframe_starts[c].size(); index++) begin
        if (multiframe_starts[c][index].sent >= lane_restart_edge[c] && multiframe_starts[c][index].delivered < 0
            && data == stream_half(c, multiframe_starts[c][index].position)) begin
          lane_base[c] = multiframe_starts[c][index].position;
          lane_state[c] = LANE_SYNCED;
          lane_reframed[c] = 1'b0;
          lane_accept(c, lane_base[c], moment);
          if (reframe_deadline[c] >= 0 && reframe_first[c] < 0) begin
            reframe_first[c] = multiframe_starts[c][index].frame;
            if (reframe_first[c] > reframe_deadline[c])
              fail($sformatf("lane %0d channel %0d: first word after the reframe starts the multiframe of frame %0d, the relock allows frame %0d",
                             g, c, reframe_first[c], reframe_deadline[c]));
          end
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void check_lane_word(int g, int k, logic [31:0] data, longint moment);
      int c;
      int unsigned position;
      int unsigned last;
      c = 8 * g + k;
      lane_total++;
      nco_count[c]++;
      if (drain_recording && drain_channel[c]) drain_edges[c].push_back((moment - line_a - 7) / 4);
      last_sender[g] = k;
      if (order_recording) begin
        order_cycles[g].push_back((moment - line_a - 7) / 4);
        order_chans[g].push_back(k);
      end
      if (moment >= lane_window_from && moment <= lane_window_until) lane_window_words++;
      if (!en_value[c] && moment - en_changed[c] > enable_window) begin
        fail($sformatf("lane %0d sent channel %0d, which is disabled", g, c));
        return;
      end
      if (lane_state[c] == LANE_SYNCED || lane_state[c] == LANE_DROPS) begin
        if (data == stream_half(c, lane_next[c])) begin
          lane_accept(c, lane_next[c], moment);
          return;
        end
        if (lane_reframed[c] && restart_match(g, c, data, moment)) return;
        if (lane_state[c] == LANE_DROPS) begin
          position = lane_next[c] + ((lane_base[c] - lane_next[c]) & 7);
          if (position < lane_minimum[c]) position = position + ((lane_minimum[c] - position + 7) & ~32'd7);
          while (position + 4 <= stream_position[c]) begin
            if (data == stream_half(c, position)) begin
              lane_resyncs[g]++;
              if (lane_overflows[c]) begin
                if (((lane_next[c] - lane_base[c]) & 7) != 0)
                  fail($sformatf("lane %0d channel %0d lost the second half of the word at byte %0d", g, c, lane_next[c] - 4));
                lane_dropped[g] += (position - lane_next[c]) / 8;
              end
              lane_accept(c, position, moment);
              return;
            end
            position += 8;
          end
        end
        fail($sformatf("lane %0d channel %0d sent %08h, expected %08h at byte %0d%0s", g, c, data, stream_half(c, lane_next[c]), lane_next[c],
                       stream_offset_text(c, lane_next[c], data)));
        lane_state[c] = LANE_ANY;
        return;
      end
      if (lane_state[c] == LANE_RESTART) begin
        if (restart_match(g, c, data, moment)) return;
        fail($sformatf("lane %0d channel %0d: first word %08h is not the first byte of a multiframe", g, c, data));
        lane_state[c] = LANE_ANY;
        return;
      end
      // position unknown: search back through what the source has sent
      last = stream_position[c] > 40000 ? stream_position[c] - 40000 : 0;
      for (position = stream_position[c] >= 4 ? stream_position[c] - 4 : 0; position >= last && position > 0; position--) begin
        if (data == stream_half(c, position)) begin
          if (position < lane_minimum[c]) fail($sformatf("lane %0d channel %0d resumed at byte %0d, older than its disable", g, c, position));
          lane_base[c] = position;
          lane_state[c] = LANE_SYNCED;
          lane_accept(c, position, moment);
          return;
        end
      end
      fail($sformatf("lane %0d channel %0d sent %08h, which is nowhere in its stream", g, c, data));
    endfunction

    // LANE DRAIN
    // A channel alone in its lane empties its buffer while no word arrives,
    // so the fill, and with it every NCO increment, follows from the
    // half-words already sent. Only the accumulator's start value is unknown,
    // so the carries are counted from zero and from full. The first
    // half-word's due comes from a carry before the count starts, so the
    // later ones need exactly as many carries: none may leave ahead of its
    // carry, and no carry may stay unserved while the buffer holds data. The
    // count runs on to the end of the drain, so a channel whose increment
    // saturates at zero must send nothing more once its dues are served.
    function longint nco_increment(longint word, int fill, int target, int shift);
      longint sum;
      sum = word + (longint'(fill - target) <<< shift);
      if (sum < 0) return 0;
      if (sum > WORD_MAX) return WORD_MAX;
      return sum;
    endfunction

    function void check_drain(string label, int c, int target, int shift, int fill, int first, int count, longint last_cycle);
      int sent;
      int lead;
      int lag;
      int backlog;
      int lowest;
      int carries_low;
      int carries_high;
      longint word;
      longint increment;
      longint accumulator_low;
      longint accumulator_high;
      longint cycle;
      if (frequency_words[c] != drain_frequency_words[c]) begin
        fail($sformatf("drain of channel %0d: a frequency word arrived during the drain, so its NCO rate is not known", c));
        return;
      end
      if (count < 2) begin
        fail($sformatf("%s drain of channel %0d: %0d half-words from fill %0d", label, c, count, fill));
        return;
      end
      word = nco_word[c];
      accumulator_low = 0;
      accumulator_high = WORD_MAX;
      carries_low = 0;
      carries_high = 0;
      sent = first;
      lead = 0;
      backlog = 0;
      for (cycle = drain_edges[c][first]; cycle <= last_cycle; cycle++) begin
        while (sent < first + count && drain_edges[c][sent] < cycle) sent++;
        if (sent < first + count && drain_edges[c][sent] == cycle && sent - first - carries_high > lead) lead = sent - first - carries_high;
        if (carries_low - (sent - first) > backlog) backlog = carries_low - (sent - first);
        increment = nco_increment(word, fill - (sent - first), target, shift);
        accumulator_low += increment;
        accumulator_high += increment;
        if (accumulator_low > WORD_MAX) begin
          carries_low++;
          accumulator_low -= WORD_MAX + 1;
        end
        if (accumulator_high > WORD_MAX) begin
          carries_high++;
          accumulator_high -= WORD_MAX + 1;
        end
      end
      lag = carries_low - (count - 1);
      lowest = fill - count + 1;
      if (lead > 0 || lag < -1 || lag > 1)
        fail($sformatf("%s drain of channel %0d: %0d half-words after the first, from fill %0d to %0d, against %0d to %0d carries, up to %0d ahead of them",
                       label, c, count - 1, fill, lowest, carries_low, carries_high, lead));
      else note($sformatf("CHECK %s drain of channel %0d: %0d half-words after the first, from fill %0d to %0d, against %0d to %0d carries, backlog up to %0d, increment %0d at fill %0d",
                          label, c, count - 1, fill, lowest, carries_low, carries_high, backlog, nco_increment(word, lowest - 1, target, shift), lowest - 1));
    endfunction

    // LANE ORDER
    // Channels with full buffers, zero accumulators and an increment that
    // saturates at every fill they reach become due in one cycle after an
    // idle lane. From then on one leaves per cycle in round-robin order from
    // the channel after the last one that sent, as long as each has a fill of
    // 3 or more when it sends. Every cycle then has a sender that takes the
    // fetch, so no other channel can be staged, and none may leave.
    function void check_order(int g, bit full [8], int last, longint from_cycle);
      int order [$];
      int sent [8];
      int first;
      int expected;
      int step;
      int judged;
      string text;
      text = "";
      for (int offset = 1; offset <= 8; offset++) begin
        if (full[(last + offset) % 8]) begin
          order.push_back((last + offset) % 8);
          text = {text, $sformatf("%0d", (last + offset) % 8)};
        end
      end
      first = -1;
      for (int index = 0; index < order_cycles[g].size() && first < 0; index++) if (order_cycles[g][index] >= from_cycle) first = index;
      if (first < 0) begin
        fail($sformatf("lane %0d sent nothing after its increments saturated", g));
        return;
      end
      sent = '{default: 0};
      judged = 0;
      for (int index = first; index < order_chans[g].size(); index++) begin
        step = index - first;
        expected = order[step % order.size()];
        if (sent[expected] >= 30) break;
        if (order_chans[g][index] != expected || order_cycles[g][index] != order_cycles[g][first] + step) begin
          fail($sformatf("lane %0d, round robin %s after channel %0d: channel %0d sent %0d cycles after the first, expected channel %0d %0d cycles after it",
                         g, text, last, order_chans[g][index], order_cycles[g][index] - order_cycles[g][first], expected, step));
          return;
        end
        sent[expected]++;
        judged++;
      end
      if (judged < 30 * order.size()) fail($sformatf("lane %0d, round robin %s: only %0d half-words recorded", g, text, judged));
      else note($sformatf("CHECK lane %0d round robin %s after channel %0d: %0d half-words, one per cycle", g, text, last, judged));
    endfunction

    // LINE OUTPUTS

    logic [MAX_GROUPS-1:0] reset_busy_lanes = '0;   // lanes seen sending as rst_n fell
    logic [32*MAX_GROUPS-1:0] previous_lane_data;
    logic [3*MAX_GROUPS-1:0] previous_lane_chan;
    logic [MAX_GROUPS-1:0] previous_lane_valid;
    logic [6:0] previous_freq_chan;
    logic [31:0] previous_freq_word;
    logic previous_freq_valid;

    function void sample_outputs(longint moment, logic [32*MAX_GROUPS-1:0] lane_data, logic [3*MAX_GROUPS-1:0] lane_chan,
                                 logic [MAX_GROUPS-1:0] lane_valid, logic [6:0] freq_chan, logic [31:0] freq_word, logic freq_valid);
      bit changed;
      bit reset_window;
      bit clk_d4_edge;
      bit lane_high;
      logic [MAX_GROUPS-1:0] lane_raw;

      // Lanes above the PARAM count are undriven on a smaller top.
      lane_high = 1'b0;
      lane_raw = lane_valid;
      for (int g = 0; g < MAX_GROUPS; g++) begin
        if (lane_valid[g] === 1'b1 || (g < groups && lane_valid[g] !== 1'b0)) lane_high = 1'b1;
        if (lane_valid[g] === 1'b1 && moment >= reset_start && moment < reset_start + 13) reset_busy_lanes[g] = 1'b1;
      end
      for (int g = groups; g < MAX_GROUPS; g++) begin
        lane_valid[g] = 1'b0;
        lane_data[32 * g +: 32] = '0;
        lane_chan[3 * g +: 3] = '0;
      end
      changed = lane_data !== previous_lane_data || lane_chan !== previous_lane_chan || lane_valid !== previous_lane_valid
                || freq_chan !== previous_freq_chan || freq_word !== previous_freq_word || freq_valid !== previous_freq_valid;
      previous_lane_data = lane_data;
      previous_lane_chan = lane_chan;
      previous_lane_valid = lane_valid;
      previous_freq_chan = freq_chan;
      previous_freq_word = freq_word;
      previous_freq_valid = freq_valid;
      reset_window = moment >= reset_start && moment < reset_start + reset_length + 8;
      if (reset_window) begin
        if (moment >= reset_start + 13 && (lane_high || freq_valid !== 1'b0))
          fail($sformatf("lane_valid %b freq_valid %b at %0d clk cycles into the line reset", lane_raw, freq_valid, moment - reset_start));
        return;
      end
      if (moment < line_a + 8) return;
      clk_d4_edge = ((moment - line_a - 7) % 4) == 0;
      if (changed && !clk_d4_edge) fail($sformatf("east outputs changed after clk edge A+%0d, not on a clk_d4 edge", moment - line_a));
      if (!clk_d4_edge) return;
      if (nco_measuring) begin
        for (int c = 0; c < channels; c++) nco_expected[c] += real'(nco_word[c]) / 4294967296.0;
      end
      if ($isunknown(lane_valid) || $isunknown(freq_valid)) begin
        fail("lane_valid or freq_valid unknown after reset");
        return;
      end
      if (moment >= quiet_from && moment <= quiet_until && (lane_valid != '0 || freq_valid)) begin
        fail($sformatf("output word %0.3f us after the line lost its input", edge_us(moment - quiet_from)));
      end
      for (int g = 0; g < groups; g++) begin
        if (lane_valid[g]) check_lane_word(g, int'(lane_chan[3 * g +: 3]), lane_data[32 * g +: 32], moment);
        else if (lane_data[32 * g +: 32] != '0 || lane_chan[3 * g +: 3] != '0) fail($sformatf("lane %0d data or channel not zero while not valid", g));
      end
      check_rotation(int'(freq_chan), freq_valid, moment);
      burst_sample(int'(freq_chan), freq_valid, moment);
      if (freq_valid) check_frequency(int'(freq_chan), longint'(freq_word), moment);
      else if (freq_chan != '0 || freq_word != '0) fail("freq_chan or freq_word not zero while not valid");
    endfunction

    function int register_kind(logic [11:0] address, output int index);
      int word;
      word = int'(address) & 12'hFFC;
      index = 0;
      case (word)
        12'h000: return R_ID;
        12'h004: return R_PARAM;
        12'h010, 12'h014, 12'h018: begin
          index = (word - 12'h010) / 4;
          return R_CHAN_EN;
        end
        12'h020: return R_LOOP;
        12'h024: return R_LANE;
        12'h030: return R_LINE_STATUS;
        12'h034: return R_RESIDUE;
        12'h038: return R_ODU2_LOCK;
        default: ;
      endcase
      if (word >= 12'h040 && word < 12'h080) begin
        index = (word - 12'h040) / 4;
        return index < groups ? R_ODU4_ERR : R_INVALID;
      end
      if (word >= 12'h080 && word < 12'h0C0) begin
        index = (word - 12'h080) / 4;
        return index < groups ? R_ODU2_ERR : R_INVALID;
      end
      if (word >= 12'h0C0 && word < 12'h100) begin
        index = (word - 12'h0C0) / 4;
        return index < groups ? R_LANE_ERR : R_INVALID;
      end
      if (word >= 12'h100 && word < 12'h300) begin
        index = (word - 12'h100) / 4;
        return index < channels ? R_COUNT : R_INVALID;
      end
      return R_INVALID;
    endfunction

    function logic [31:0] chan_en_word(int index);
      logic [31:0] value;
      value = '0;
      for (int b = 0; b < 32; b++) begin
        if (32 * index + b < channels) value[b] = model_chan_en[32 * index + b];
      end
      return value;
    endfunction

    function void check_status_word(int kind, int index, logic [31:0] data, longint now);
      if (data == 0 && now <= status_zero_until) return;
      case (kind)
        R_LINE_STATUS: begin
          if (data[15:2] != 0) fail($sformatf("LINE_STATUS reserved bits %08h", data));
          check_field("LINE_STATUS out of reset", F_OUT_OF_RESET, int'(data[0]), 1, now);
          check_field("LINE_STATUS ODU4 lock", F_ODU4_LOCK, int'(data[1]), 1, now);
          check_field("LINE_STATUS losses of multiframe", F_LOM, int'(data[31:16]), 65535, now);
        end
        R_RESIDUE: begin
          if (data[31:12] != 0) fail($sformatf("RESIDUE reserved bits %08h", data));
          check_field("RESIDUE", F_R4, int'($signed(data[11:0])), 4095, now);
        end
        R_ODU2_LOCK: begin
          if (data[15:10] != 0 || data[31:26] != 0) fail($sformatf("ODU2_LOCK reserved bits %08h", data));
          joint_begin();
          for (int g = 0; g < groups; g++) begin
            check_field($sformatf("ODU2_LOCK frame lock %0d", g), F_FRAME_LOCK + g, int'(data[g]), 1, now);
            check_field($sformatf("ODU2_LOCK multiframe lock %0d", g), F_MF_LOCK + g, int'(data[16 + g]), 1, now);
            joint_add(F_FRAME_LOCK + g, int'(data[g]), 1);
            joint_add(F_MF_LOCK + g, int'(data[16 + g]), 1);
          end
          check_joint("ODU2_LOCK", data, now, snapshot_skew);
        end
        R_ODU4_ERR: begin
          if (data[31:19] != 0) fail($sformatf("ODU4_ERR[%0d] reserved bits %08h", index, data));
          check_field($sformatf("ODU4_ERR[%0d] CRC errors", index), F_ODU4_CRC + index, int'(data[7:0]), 255, now);
          check_field($sformatf("ODU4_ERR[%0d] range errors", index), F_ODU4_RANGE + index, int'(data[15:8]), 255, now);
          check_field($sformatf("ODU4_ERR[%0d] ODU2 residue", index), F_R2 + index, int'(data[18:16]), 7, now);
          joint_begin();
          joint_add(F_ODU4_CRC + index, int'(data[7:0]), 255);
          joint_add(F_ODU4_RANGE + index, int'(data[15:8]), 255);
          joint_add(F_R2 + index, int'(data[18:16]), 7);
          check_joint($sformatf("ODU4_ERR[%0d]", index), data, now, 0);
        end
        R_ODU2_ERR: begin
          if (data[31:24] != 0) fail($sformatf("ODU2_ERR[%0d] reserved bits %08h", index, data));
          check_field($sformatf("ODU2_ERR[%0d] losses of frame", index), F_LOF + index, int'(data[7:0]), 255, now);
          check_field($sformatf("ODU2_ERR[%0d] CRC errors", index), F_ODU2_CRC + index, int'(data[15:8]), 255, now);
          check_field($sformatf("ODU2_ERR[%0d] range errors", index), F_ODU2_RANGE + index, int'(data[23:16]), 255, now);
          joint_begin();
          joint_add(F_LOF + index, int'(data[7:0]), 255);
          joint_add(F_ODU2_CRC + index, int'(data[15:8]), 255);
          joint_add(F_ODU2_RANGE + index, int'(data[23:16]), 255);
          check_joint($sformatf("ODU2_ERR[%0d]", index), data, now, 0);
        end
        R_LANE_ERR: begin
          check_field($sformatf("LANE_ERR[%0d] overflows", index), F_OVERFLOW + index, int'(data[15:0]), 65535, now);
          check_field($sformatf("LANE_ERR[%0d] underflows", index), F_UNDERFLOW + index, int'(data[31:16]), 65535, now);
          joint_begin();
          joint_add(F_OVERFLOW + index, int'(data[15:0]), 65535);
          joint_add(F_UNDERFLOW + index, int'(data[31:16]), 65535);
          check_joint($sformatf("LANE_ERR[%0d]", index), data, now, 0);
        end
        R_COUNT: begin
          if (data[30:14] != 0) fail($sformatf("COUNT[%0d] reserved bits %08h", index, data));
          check_field($sformatf("COUNT[%0d] Cm", index), F_COUNT_CM + index, int'(data[13:0]), 16383, now);
          check_field($sformatf("COUNT[%0d] seen", index), F_COUNT_SEEN + index, int'(data[31]), 1, now);
          joint_begin();
          joint_add(F_COUNT_CM + index, int'(data[13:0]), 16383);
          joint_add(F_COUNT_SEEN + index, int'(data[31]), 1);
          check_joint($sformatf("COUNT[%0d]", index), data, now, 0);
        end
        default: ;
      endcase
    endfunction

    function int slowest_frame(int first, int last);
      int lowest;
      lowest = 1000000;
      for (int g = first; g <= last; g++) begin
        if (!source_on[g]) return -1;
        if (source_frame[g] < lowest) lowest = source_frame[g];
      end
      return lowest;
    endfunction

    function longint frame_edge(int g, int frame);
      if (frame < frame_edges[g].size()) return frame_edges[g][frame];
      return NEVER;
    endfunction

    // the ODU2 MFAS of frame F0, so that frame F3 carries this MFAS[2:0]
    function int mfas_for(int phase);
      return 64 + 8 * random_range(0, 12) + ((phase + 5) & 7);
    endfunction

    function void report_totals();
      longint channels_with_data;
      longint channels_with_words;
      channels_with_data = 0;
      channels_with_words = 0;
      for (int c = 0; c < channels; c++) begin
        if (lane_words[c] > 0) channels_with_data++;
        if (frequency_words[c] > 0) channels_with_words++;
      end
      note($sformatf("CHECK totals: %0d lane words on %0d channels, %0d frequency words on %0d channels (%0d from the initial state, %0d with two residue candidates), %0d register accesses",
                     lane_total, channels_with_data, frequency_total, channels_with_words, frequency_initial, frequency_ambiguous, register_accesses));
      note($sformatf("CHECK rotation: %0d frequency words against their engine's slot phase", rotation_words));
      note($sformatf("CHECK snapshot: %0d status reads judged as one snapshot, %0d with a field changing, largest skew %0d clk cycles (limit %0d across ODU2_LOCK, 0 within a group's word)",
                     joint_reads, joint_near, joint_largest, snapshot_skew));
    endfunction

    function void final_sweep(longint clk_edges);
      for (int c = 0; c < channels; c++) begin
        for (int index = 0; index < pending_counts[c].size(); index++) begin
          if (!pending_counts[c][index].optional && clk_edges - pending_counts[c][index].sent > count_latency)
            fail($sformatf("no frequency word for channel %0d's count sent at %0.3f us", c, edge_us(pending_counts[c][index].sent)));
        end
      end
    endfunction

    // the lowest lane rate over whole ODU2 multiframes, in Gb/s
    function real lane_gbps(output bit complete);
      real lowest;
      real lane_rate;
      multiframe_start_t first;
      multiframe_start_t second;
      bit found;
      lowest = 1.0e9;
      complete = 1'b1;
      for (int g = 0; g < groups; g++) begin
        lane_rate = 0.0;
        for (int k = 0; k < 8; k++) begin
          found = 1'b0;
          for (int index = multiframe_starts[8 * g + k].size() - 1; index > 0 && !found; index--) begin
            first = multiframe_starts[8 * g + k][index - 1];
            second = multiframe_starts[8 * g + k][index];
            if (first.delivered >= 0 && second.delivered > first.delivered) found = 1'b1;
          end
          if (!found && complete) begin
          note($sformatf("channel %0d has no whole multiframe delivered:", 8 * g + k));
          for (int index = 0; index < multiframe_starts[8 * g + k].size(); index++)
            note($sformatf("  multiframe at byte %0d sent %0.3f us, delivered %0.3f us", multiframe_starts[8 * g + k][index].position,
                           edge_us(multiframe_starts[8 * g + k][index].sent), edge_us(multiframe_starts[8 * g + k][index].delivered)));
        end
        if (!found) complete = 1'b0;
          else lane_rate += real'(second.position - first.position) * 8.0 / (real'(second.delivered - first.delivered) * clk_period_ns);
        end
        if (lane_rate < lowest) lowest = lane_rate;
      end
      return lowest;
    endfunction

    // JC3 of a group's frame set near a residue change, by the group's prefix
    function int prefix_for(int byte_index);
      int value;
      value = byte_index - 2 * ODU2_COLUMNS - 15;
      while (value >= ODU2_FRAME) value -= ODU2_FRAME;
      return value;
    endfunction

    function bit read_trace(string path, int file);
      int fd;
      string line;
      int fields;
      int count;
      trace_row_t row;
      fd = $fopen(path, "r");
      if (fd == 0) begin
        fail($sformatf("cannot open %s", path));
        return 0;
      end
      count = 0;
      while (!$feof(fd)) begin
        line = "";
        if ($fgets(line, fd) == 0) break;
        for (int n = 0; n < line.len(); n++) begin
          if (line[n] == "#") begin
            line = line.substr(0, n - 1);
            break;
          end
        end
        fields = $sscanf(line, "%d %d %d %d %d %d %d %d %d %d %d %d", row.channel, row.index, row.cm, row.r2, row.r4,
                         row.settings.kp, row.settings.ki, row.settings.w2, row.settings.w4, row.p, row.i, row.f);
        if (fields <= 0) continue;
        if (fields != 12) begin
          fail($sformatf("%s: malformed line '%s'", path, line));
          continue;
        end
        row.file = file;
        trace_rows.push_back(row);
        count++;
      end
      $fclose(fd);
      if (count == 0) fail($sformatf("%s holds no update", path));
      return count > 0;
    endfunction

    // the bench's own loop model against every row of the traces
    function void check_trace_model();
      loop_state_t state [QUEUE_CHANNELS][2];
      bit started [QUEUE_CHANNELS][2];
      trace_row_t row;
      longint word;
      int earlier_failures;
      earlier_failures = failures;
      foreach (trace_rows[index]) begin
        row = trace_rows[index];
        if (row.channel < 0 || row.channel >= MAX_CHANNELS) begin
          fail($sformatf("trace row %0d: channel %0d", index, row.channel));
          continue;
        end
        if (!started[row.channel][row.file]) state[row.channel][row.file] = initial_state();
        started[row.channel][row.file] = 1'b1;
        word = loop_update(state[row.channel][row.file], row.cm, row.r2, row.r4, row.settings);
        if (word != row.f || state[row.channel][row.file].p != row.p || state[row.channel][row.file].i != row.i)
          fail($sformatf("loop model differs from trace row %0d (channel %0d update %0d): f %0d p %0d i %0d", index, row.channel,
                         row.index, word, state[row.channel][row.file].p, state[row.channel][row.file].i));
      end
      note($sformatf("CHECK loop model: %0d trace rows %0s", trace_rows.size(), failures == earlier_failures ? "match" : "differ"));
    endfunction

    function void register_access(logic [11:0] address, bit write, logic [31:0] data, logic [31:0] read_data, bit error, longint now);
      int kind;
      int index;
      logic [MAX_CHANNELS-1:0] enables;
      register_accesses++;
      kind = register_kind(address, index);
      if (write) begin
        if (error != (kind != R_CHAN_EN && kind != R_LOOP && kind != R_LANE)) fail($sformatf("write to %03h: pslverr %0d", address, error));
        if (error) return;
        case (kind)
          R_CHAN_EN: begin
            enables = model_chan_en;
            for (int b = 0; b < 32; b++) if (32 * index + b < channels) enables[32 * index + b] = data[b];
            model_chan_en = enables;
            for (int c = 0; c < channels; c++) enable_change(c, enables[c], now);
          end
          R_LOOP: begin
            model_loop = data & LOOP_MASK;
            settings_change(decode_loop(model_loop), now);
          end
          R_LANE: model_lane = data & LANE_MASK;
          default: ;
        endcase
        return;
      end
      if (error != (kind == R_INVALID)) fail($sformatf("read of %03h: pslverr %0d", address, error));
      case (kind)
        R_INVALID: if (read_data != 0) fail($sformatf("refused read of %03h returned %08h", address, read_data));
        R_ID: if (read_data != ID_VALUE) fail($sformatf("ID reads %08h", read_data));
        R_PARAM: if (read_data != 32'(groups)) fail($sformatf("PARAM reads %08h", read_data));
        R_CHAN_EN: if (read_data != chan_en_word(index)) fail($sformatf("CHAN_EN%0d reads %08h, expected %08h", index, read_data, chan_en_word(index)));
        R_LOOP: if (read_data != model_loop) fail($sformatf("LOOP_CFG reads %08h, expected %08h", read_data, model_loop));
        R_LANE: if (read_data != model_lane) fail($sformatf("LANE_CFG reads %08h, expected %08h", read_data, model_lane));
        default: check_status_word(kind, index, read_data, now);
      endcase
    endfunction

    function void apb_reset_begin(longint fall_pedge);
      preset_fall_pedge = fall_pedge;
      preset_rise_pedge = NEVER;
      model_chan_en = '0;
      model_loop = LOOP_RESET;
      model_lane = LANE_RESET;
    endfunction

    // the defaults reach the line within 1 us of presetn rising
    function void apb_reset_end(longint rise_pedge, longint now);
      preset_rise_pedge = rise_pedge;
      for (int c = 0; c < channels; c++) enable_change(c, 1'b0, now);
      settings_change(decode_loop(LOOP_RESET), now);
      status_zero_until = now + status_age + 2 * longint'(10.0 / clk_period_ns);
    endfunction

  endclass

endpackage

// The design file of a derivative names its top here, and its size if the
// bench must not take the size from PARAM alone.
`ifndef DESYNC_TOP
`define DESYNC_TOP desync
`endif

module desync_tb;
  import desync_tb_pkg::*;

  desync_bench bench = new();

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [79:0] odu4_data = '0;
  logic odu4_valid = 1'b0;
  logic odu4_sof = 1'b0;
  wire [32*MAX_GROUPS-1:0] lane_data;
  wire [3*MAX_GROUPS-1:0] lane_chan;
  wire [MAX_GROUPS-1:0] lane_valid;
  wire [6:0] freq_chan;
  wire [31:0] freq_word;
  wire freq_valid;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  `DESYNC_TOP dut (
    .clk(clk),
    .rst_n(rst_n),
    .odu4_data(odu4_data),
    .odu4_valid(odu4_valid),
    .odu4_sof(odu4_sof),
    .lane_data(lane_data),
    .lane_chan(lane_chan),
    .lane_valid(lane_valid),
    .freq_chan(freq_chan),
    .freq_word(freq_word),
    .freq_valid(freq_valid),
    .pclk(pclk),
    .presetn(presetn),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  longint clk_edges = 0;    // rising clk edges so far
  longint pclk_edges = 0;   // rising pclk edges so far
  real drive_lead_ns = 0.177;

  initial begin
    real high_ns;
    real low_ns;
    int period_ps;
    if (!$value$plusargs("period_ns=%f", bench.clk_period_ns)) bench.clk_period_ns = 0.709;
    period_ps = int'(bench.clk_period_ns * 1000.0);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    drive_lead_ns = real'((period_ps - period_ps / 2) / 2) / 1000.0;
    bench.cycles_per_us = longint'(1000.0 / bench.clk_period_ns);
    bench.status_age = bench.cycles_per_us + 1000;
    bench.enable_window = bench.cycles_per_us + 800;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    #3.1;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  realtime clk_edge_time;    // time of the last rising clk edge

  always @(posedge clk) clk_edges <= clk_edges + 1;
  always @(posedge clk) clk_edge_time = $realtime;
  always @(posedge pclk) pclk_edges <= pclk_edges + 1;

  // DESIGN ASSERTIONS
  // They start once both power-up resets have reached every unit. From a
  // random start state (gate simulation of one level with the other as RTL)
  // their invariants do not hold before that, and in reset they are off.
  initial begin
    $assertoff;
    wait (clk_edges >= 16 && pclk_edges >= 2);
    $asserton;
  end

  // Inputs change midway between the falling and the rising edge, so that
  // none changes at an edge of clk.
  always @(negedge clk) begin
    longint next;
    if (!bench.run_finished) begin
      next = clk_edges + 1;
      bench.sample_outputs(clk_edges, lane_data, lane_chan, lane_valid, freq_chan, freq_word, freq_valid);
      #(drive_lead_ns);
      if (next == bench.reset_start && next > 1) bench.line_reset_begin(next);
      rst_n = !(next >= bench.reset_start && next < bench.reset_start + bench.reset_length);
      if (next == bench.reset_start + bench.reset_length) bench.line_reset_end(next);
      bench.drive_odu4(next, odu4_data, odu4_valid, odu4_sof);
      if ((clk_edges & 1023) == 0) bench.sweep_counts(clk_edges);
    end
  end

  // APB

  longint apb_sample_edge;    // clk edge at which the last transfer's response was taken
  logic [31:0] last_read_data = '0;
  bit last_setup_read;

  // prdata changes only when a read's setup phase loads it, or in reset
  always @(negedge pclk) begin
    if (presetn && pclk_edges > bench.preset_rise_pedge + 1 && prdata !== last_read_data && !last_setup_read)
      bench.fail("prdata changed without a read");
    last_read_data = prdata;
    last_setup_read = psel && !penable && !pwrite;
    if (pclk_edges >= bench.preset_fall_pedge && pclk_edges <= bench.preset_rise_pedge + 1 && pclk_edges > 0)
      if (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== '0) bench.fail("pready, pslverr or prdata not low during the APB reset");
  end

  // one APB master serves every transfer, so the transfer and its checks
  // are compiled once
  logic [11:0] request_address;
  bit request_write;
  logic [31:0] request_data;
  bit request_check;
  bit request_pending = 1'b0;
  logic [31:0] response_data;
  bit response_error;

  initial begin
    int waits;
    forever begin
      wait (request_pending);
      @(negedge pclk);
      psel = 1'b1;
      penable = 1'b0;
      pwrite = request_write;
      paddr = request_address;
      pwdata = request_write ? request_data : bench.junk32();
      @(negedge pclk);
      penable = 1'b1;
      waits = 0;
      while (pready !== 1'b1 && waits <= 6 && presetn) begin
        waits++;
        @(negedge pclk);
      end
      if (presetn && waits > 6) bench.fail($sformatf("APB transfer to %03h got no pready", request_address));
      else if (presetn && waits > 0) bench.fail($sformatf("APB transfer to %03h took %0d wait states", request_address, waits));
      response_data = prdata;
      response_error = pslverr;
      apb_sample_edge = clk_edges;
      @(posedge pclk);
      if (presetn && request_check) bench.register_access(request_address, request_write, request_data, response_data, response_error, apb_sample_edge);
      #1.0;
      psel = 1'b0;
      penable = 1'b0;
      request_pending = 1'b0;
    end
  end

  task automatic apb_transfer(input logic [11:0] address, input bit write, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, input bit check = 1'b0);
    request_address = address;
    request_write = write;
    request_data = data;
    request_check = check;
    request_pending = 1'b1;
    wait (!request_pending);
    read_data = response_data;
    error = response_error;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    apb_transfer(address, 1'b1, data, read_data, error, 1'b1);
  endtask

  // reads a register and checks every field the bench can predict
  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_transfer(address, 1'b0, 32'h0, data, error, 1'b1);
  endtask

  task automatic check_registers(string label);
    logic [31:0] data;
    int earlier_failures;
    earlier_failures = bench.failures;
    reg_read(12'h000, data);
    reg_read(12'h004, data);
    for (int index = 0; index < 3; index++) reg_read(12'h010 + 12'(4 * index), data);
    reg_read(12'h020, data);
    reg_read(12'h024, data);
    reg_read(12'h030, data);
    reg_read(12'h034, data);
    reg_read(12'h038, data);
    for (int g = 0; g < bench.groups; g++) begin
      reg_read(12'h040 + 12'(4 * g), data);
      reg_read(12'h080 + 12'(4 * g), data);
      reg_read(12'h0C0 + 12'(4 * g), data);
    end
    for (int c = 0; c < bench.channels; c++) reg_read(12'h100 + 12'(4 * c), data);
    bench.note($sformatf("CHECK registers %s: %0s", label, bench.failures == earlier_failures ? "as modelled" : "mismatch"));
  endtask

  // presetn low for this many pclk edges; the next transfer's setup is at P+2
  task automatic apb_reset(int edges);
    @(negedge pclk);
    presetn = 1'b0;
    bench.apb_reset_begin(pclk_edges + 1);
    repeat (edges) @(negedge pclk);
    presetn = 1'b1;
    bench.apb_reset_end(pclk_edges + 1, clk_edges);
    @(negedge pclk);
  endtask

  // presetn low for four pclk edges, then a read whose setup phase is
  // sampled at P+1. pready must stay low while the master waits, and the
  // master gives up through a second APB reset.
  task automatic early_setup_after_reset();
    @(negedge pclk);
    presetn = 1'b0;
    bench.apb_reset_begin(pclk_edges + 1);
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    bench.apb_reset_end(pclk_edges + 1, clk_edges);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'h024;
    @(negedge pclk);
    penable = 1'b1;
    repeat (4) begin
      if (pready !== 1'b0) bench.fail("a transfer whose setup phase was sampled at P+1 was answered");
      @(negedge pclk);
    end
    presetn = 1'b0;
    bench.apb_reset_begin(pclk_edges + 1);
    psel = 1'b0;
    penable = 1'b0;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    bench.apb_reset_end(pclk_edges + 1, clk_edges);
    @(negedge pclk);
  endtask

  // ABANDONED SETUP PHASES
  // A setup phase without its access phase changes nothing and has no read
  // side effect. pready, pslverr and prdata may still move in the cycle
  // after it, so they are judged only in access phases.
  task automatic setup_only(logic [11:0] address, bit write, logic [31:0] data);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : bench.junk32();
  endtask

  // setup and access phase from the setup already on the bus
  task automatic access_now(logic [11:0] address, bit write, logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    setup_only(address, write, data);
    @(negedge pclk);
    penable = 1'b1;
    if (pready !== 1'b1) bench.fail($sformatf("transfer to %03h after an abandoned setup phase got no pready", address));
    read_data = prdata;
    error = pslverr;
    @(posedge pclk);
    bench.register_access(address, write, data, read_data, error, clk_edges);
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic idle_bus();
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic abandoned_setups();
    logic [31:0] data;
    logic [31:0] other_shift;
    int earlier_failures;
    earlier_failures = bench.failures;
    reg_write(12'h024, 32'h0012_0F12);
    other_shift = 32'h0012_1B12;

    // psel drops after the setup phase
    setup_only(12'h024, 1'b1, other_shift);
    idle_bus();
    reg_read(12'h024, data);

    // a new setup phase follows at once, for a read and for writes
    setup_only(12'h024, 1'b1, other_shift);
    access_now(12'h020, 1'b0, 32'h0);
    reg_read(12'h024, data);
    setup_only(12'h010, 1'b1, 32'hFFFF_FFFF);
    access_now(12'h020, 1'b1, 32'h0031_2A05);
    reg_read(12'h010, data);
    setup_only(12'h024, 1'b1, other_shift);
    access_now(12'h024, 1'b1, 32'h0011_0C13);
    reg_read(12'h024, data);

    // refused and status reads left in their setup phase
    setup_only(12'h7FC, 1'b1, 32'hFFFF_FFFF);
    setup_only(12'h030, 1'b0, 32'h0);
    setup_only(12'h100, 1'b0, 32'h0);
    idle_bus();
    reg_write(12'h024, LANE_RESET);
    reg_write(12'h020, LOOP_RESET);
    check_registers("after abandoned setup phases");
    bench.note($sformatf("CHECK abandoned setup phases: %0s", bench.failures == earlier_failures ? "pass" : "fail"));
  endtask

  // TEST STEPS

  task automatic wait_edges(longint count);
    longint target;
    target = clk_edges + count;
    if (count > 16) #(real'(count - 8) * bench.clk_period_ns);
    while (clk_edges < target) @(posedge clk);
  endtask

  task automatic wait_us(real us);
    wait_edges(longint'(us * real'(bench.cycles_per_us)));
  endtask

  task automatic wait_until(longint moment);
    if (moment > clk_edges) wait_edges(moment - clk_edges);
  endtask

  // waits until every source of the groups has begun the frame
  task automatic wait_frame(int frame, int first = 0, int last = -1);
    if (last < 0) last = bench.groups - 1;
    while (bench.slowest_frame(first, last) < frame) #(200.0);
  endtask

  task automatic plan_groups(int phase, bit random_prefix);
    for (int g = 0; g < bench.groups; g++) begin
      bench.plan_mfas[g] = bench.mfas_for(phase);
      bench.plan_prefix[g] = random_prefix ? bench.random_range(0, 63) : 0;
    end
  endtask

  // releases presetn after the power-up reset and learns the group count
  task automatic start_apb();
    logic [31:0] data;
    bit error;
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    bench.preset_rise_pedge = pclk_edges + 1;
    @(negedge pclk);
    reg_read(12'h000, data);
    apb_transfer(12'h004, 1'b0, 32'h0, data, error);
    if (error || data[31:4] != 0 || data[3:0] < 4 || data[3:0] > MAX_GROUPS) bench.fail($sformatf("PARAM reads %08h", data));
`ifdef DESYNC_GROUPS
    else if (data != `DESYNC_GROUPS) bench.fail($sformatf("PARAM reads %08h on a top with %0d groups", data, `DESYNC_GROUPS));
`endif
    else begin
      bench.groups = int'(data[3:0]);
      bench.channels = 8 * bench.groups;
    end
  endtask

  task automatic write_enables(logic [MAX_CHANNELS-1:0] enables);
    reg_write(12'h010, enables[31:0]);
    reg_write(12'h014, enables[63:32]);
    reg_write(12'h018, {16'h0000, enables[79:64]});
  endtask

  task automatic configure(logic [MAX_CHANNELS-1:0] enables, logic [31:0] loop_value = LOOP_RESET);
    write_enables(enables);
    if (loop_value != LOOP_RESET) reg_write(12'h020, loop_value);
  endtask

  // schedules rst_n low for the given edges and the framer's restart
  task automatic line_reset(longint start, int length, int framer_delay);
    bench.reset_start = start;
    bench.reset_length = length;
    bench.framer_start_edge = start + length + framer_delay;
    bench.framer_start_omfi = 67;
    wait_until(start + length + 1);
  endtask

  // polls LINE_STATUS over the first frames after a line reset and judges
  // every read against the OMFI word of the frame that must bring the lock
  task automatic check_lock_timing(string label, int lock_frame);
    logic [31:0] data;
    bit error;
    longint read_edges [$];
    bit read_locks [$];
    longint lock_edge;
    bit seen_lock;
    int earlier_failures;
    earlier_failures = bench.failures;
    lock_edge = NEVER;
    while (clk_edges < lock_edge + 2 * bench.cycles_per_us && clk_edges < bench.reset_start + 10 * bench.cycles_per_us) begin
      apb_transfer(12'h030, 1'b0, 32'h0, data, error);
      read_edges.push_back(apb_sample_edge);
      read_locks.push_back(data[1]);
      if (bench.omfi_edges.size() > lock_frame) lock_edge = bench.omfi_edges[lock_frame];
    end
    if (lock_edge == NEVER) bench.fail($sformatf("%s: bench sent no lock frame", label));
    if (bench.lock4_edge != lock_edge) bench.fail($sformatf("%s: bench model locks at %0.3f us, not at frame %0d", label, bench.edge_us(bench.lock4_edge), lock_frame));
    seen_lock = 0;
    foreach (read_edges[index]) begin
      if (read_edges[index] < bench.status_barrier) continue;
      if (read_edges[index] < lock_edge && read_locks[index])
        bench.fail($sformatf("%s: ODU4 lock shown %0d clk cycles before the frame that gives it", label, lock_edge - read_edges[index]));
      if (read_edges[index] > lock_edge + bench.cycles_per_us + 70 && !read_locks[index])
        bench.fail($sformatf("%s: no ODU4 lock %0d clk cycles after the frame that gives it", label, read_edges[index] - lock_edge));
      if (read_locks[index]) seen_lock = 1;
    end
    if (!seen_lock) bench.fail($sformatf("%s: ODU4 lock never shown", label));
    bench.note($sformatf("CHECK %s: ODU4 lock follows frame %0d, %0d reads: %0s", label, lock_frame + 1, read_edges.size(),
                         bench.failures == earlier_failures ? "pass" : "fail"));
  endtask

  // LINE_STATUS is polled after a loss of multiframe in traffic until well
  // after the lock returns. Once the snapshot from before the loss has aged
  // out, a read shows the lock only from the frame on which the bench model
  // locks, so a frame that began out of place never counts towards it.
  task automatic check_relock_timing(string label, longint loss_edge);
    logic [31:0] data;
    bit error;
    longint read_edges [$];
    bit read_locks [$];
    longint lock_edge;
    int earlier_failures;
    earlier_failures = bench.failures;
    while ((!bench.lock4 || clk_edges < bench.lock4_edge + 2 * bench.cycles_per_us) && clk_edges < loss_edge + 10 * bench.cycles_per_us) begin
      apb_transfer(12'h030, 1'b0, 32'h0, data, error);
      read_edges.push_back(apb_sample_edge);
      read_locks.push_back(data[1]);
    end
    lock_edge = bench.lock4 ? bench.lock4_edge : NEVER;
    if (lock_edge == NEVER) bench.fail($sformatf("%s: bench model did not lock again", label));
    foreach (read_edges[index]) begin
      if (read_edges[index] < loss_edge + bench.status_age) continue;
      if (read_edges[index] < lock_edge && read_locks[index])
        bench.fail($sformatf("%s: ODU4 lock shown %0d clk cycles before the frame that gives it", label, lock_edge - read_edges[index]));
      if (read_edges[index] > lock_edge + bench.cycles_per_us + 70 && !read_locks[index])
        bench.fail($sformatf("%s: no ODU4 lock %0d clk cycles after the frame that gives it", label, read_edges[index] - lock_edge));
    end
    bench.note($sformatf("CHECK %s: ODU4 lock %0d clk cycles after the loss, %0d reads: %0s", label, lock_edge - loss_edge, read_edges.size(),
                         bench.failures == earlier_failures ? "pass" : "fail"));
  endtask

  // TESTS

  task automatic test_workload();
    logic [31:0] data;
    bit error;
    logic [15:0] underflows [MAX_GROUPS];
    bit complete;
    real rate;
    int earlier_failures;
    int half;
    plan_groups(0, 1'b1);

    // Engine 1's groups copy the frame timing of engine 0's, so both engines
    // take counts in the same slot and cycle and engine 1's words wait in
    // the FIFO of the frequency bus.
    half = (bench.groups + 1) / 2;
    for (int g = half; g < bench.groups; g++) begin
      bench.plan_prefix[g] = bench.plan_prefix[g - half];
      bench.group_target[g] = bench.group_target[g - half];
    end
    configure('1);

    // underflow counts may not grow once every channel sends
    wait_frame(13);
    for (int g = 0; g < bench.groups; g++) begin
      apb_transfer(12'h0C0 + 12'(4 * g), 1'b0, 32'h0, data, error);
      underflows[g] = data[31:16];
    end
    wait_frame(19);
    earlier_failures = bench.failures;
    repeat (40) begin
      rate = bench.lane_gbps(complete);
      if (complete) break;
      wait_us(1.0);
    end
    if (!complete) bench.fail("lanes did not deliver a whole ODU2 multiframe on every channel");
    check_registers("after the workload");
    for (int g = 0; g < bench.groups; g++) begin
      apb_transfer(12'h0C0 + 12'(4 * g), 1'b0, 32'h0, data, error);
      if (data[31:16] != underflows[g]) bench.fail($sformatf("lane %0d underflows grew from %0d to %0d while every channel sent", g, underflows[g], data[31:16]));
    end
    bench.final_sweep(clk_edges);
    for (int c = 0; c < bench.channels; c++) begin
      if (bench.lane_words[c] == 0) bench.fail($sformatf("channel %0d delivered no data", c));
      if (bench.frequency_words[c] == 0) bench.fail($sformatf("channel %0d had no frequency word", c));
    end
    bench.note($sformatf("CHECK burst: up to %0d frequency words within 20 clk_d4 cycles", bench.burst_largest));
    bench.note($sformatf("CHECK workload: every byte and frequency word of %0d channels, lowest lane %0.4f Gb/s", bench.channels, rate));
    if (complete && rate < 9.95) bench.fail($sformatf("lowest lane delivers %0.4f Gb/s, below 9.95", rate));
    $display("FIGURE lane_gbps %0.4f", rate);
  endtask

  // Each read's snapshot is up to 1 us old, so the counts span the clk
  // edges between the reads within 1 us either way, and each of the eight
  // NCOs carries once or not at all at either end.
  function automatic void check_underflow_rate(int g, int first, int last, longint edges);
    real per_cycle;
    real low;
    real high;
    per_cycle = 8.0 * real'(F0) / 4294967296.0;
    low = real'(edges - bench.cycles_per_us) / 4.0 * per_cycle - 8.0;
    high = real'(edges + bench.cycles_per_us) / 4.0 * per_cycle + 8.0;
    if (real'(last - first) < low || real'(last - first) > high)
      bench.fail($sformatf("lane %0d counted %0d underflows with empty buffers, expected %0.0f to %0.0f", g, last - first, low, high));
    else bench.note($sformatf("CHECK lane %0d: %0d underflows with empty buffers, %0.0f to %0.0f expected", g, last - first, low, high));
  endfunction

  // An NCO starts from zero when its channel is enabled. TARGET 56 and
  // SHIFT 23 give a channel with fill 0 on F0 an increment of 3,964,928, so
  // with START 0 its first carry, and with it the first underflow, comes
  // 1,084 clk_d4 cycles after the enable. Every window on that setting is
  // shorter, framed by increment 0 (TARGET 63, SHIFT 31) and a new enable,
  // so no lane may count an underflow. An accumulator that kept its value
  // across the disables would carry within a few windows.
  task automatic nco_start_windows();
    logic [31:0] data;
    bit error;
    logic [15:0] underflows [MAX_GROUPS];
    longint window_start;
    longint longest;
    int earlier_failures;
    earlier_failures = bench.failures;
    longest = 0;
    reg_write(12'h024, 32'h0000_1F3F);
    wait_edges(bench.enable_window + bench.status_age);
    for (int g = 0; g < bench.groups; g++) begin
      apb_transfer(12'h0C0 + 12'(4 * g), 1'b0, 32'h0, data, error);
      underflows[g] = data[31:16];
    end

    repeat (8) begin
      write_enables('1);
      reg_write(12'h024, 32'h0000_1738);
      window_start = apb_sample_edge;
      wait_until(window_start + 1700);
      reg_write(12'h024, 32'h0000_1F3F);
      if (apb_sample_edge - window_start > longest) longest = apb_sample_edge - window_start;
      write_enables('0);
      wait_edges(bench.enable_window);
    end
    if ((longest + bench.enable_window) / 4 >= 1084) bench.fail($sformatf("bench: NCO start window of %0d clk cycles reaches the first carry", longest));

    wait_edges(bench.status_age);
    for (int g = 0; g < bench.groups; g++) begin
      apb_transfer(12'h0C0 + 12'(4 * g), 1'b0, 32'h0, data, error);
      if (data[31:16] != underflows[g])
        bench.fail($sformatf("lane %0d counted %0d underflows in enable windows shorter than the first carry", g, data[31:16] - underflows[g]));
    end
    reg_write(12'h024, LANE_RESET);
    bench.note($sformatf("CHECK NCO start: eight enable windows of at most %0d clk_d4 cycles on increment 3964928: %0s",
                         (longest + bench.enable_window) / 4, bench.failures == earlier_failures ? "pass" : "fail"));
  endtask

  // Channel 0 of every lane runs on F0 with an empty buffer for a window of
  // 3 us between its enable and its disable. Each write takes effect within
  // 1 us, so the window lasts 2 to 4 us in the line and every lane counts
  // about 50 to 180 underflows, a count that lies in the low byte and is
  // judged exactly from two still counts.
  task automatic underflow_window();
    logic [31:0] data;
    bit error;
    logic [15:0] underflows [MAX_GROUPS];
    logic [MAX_CHANNELS-1:0] enables;
    longint enable_first;
    longint enable_last;
    longint disable_first;
    longint disable_last;
    real per_cycle;
    real low;
    real high;
    int earlier_failures;
    earlier_failures = bench.failures;
    reg_write(12'h024, 32'h0000_0010);
    wait_edges(bench.enable_window + bench.status_age);
    for (int g = 0; g < bench.groups; g++) begin
      apb_transfer(12'h0C0 + 12'(4 * g), 1'b0, 32'h0, data, error);
      underflows[g] = data[31:16];
    end

    enables = '0;
    for (int g = 0; g < bench.groups; g++) enables[8 * g] = 1'b1;
    enable_first = clk_edges;
    write_enables(enables);
    enable_last = apb_sample_edge;
    wait_us(3.0);
    disable_first = clk_edges;
    write_enables('0);
    disable_last = apb_sample_edge;
    wait_edges(bench.enable_window + bench.status_age);

    per_cycle = real'(F0 - 16) / 4294967296.0;
    low = real'(disable_first - enable_last - bench.enable_window) / 4.0 * per_cycle - 1.0;
    high = real'(disable_last - enable_first + bench.enable_window) / 4.0 * per_cycle + 1.0;
    for (int g = 0; g < bench.groups; g++) begin
      apb_transfer(12'h0C0 + 12'(4 * g), 1'b0, 32'h0, data, error);
      if (real'(16'(data[31:16] - underflows[g])) < low || real'(16'(data[31:16] - underflows[g])) > high)
        bench.fail($sformatf("lane %0d counted %0d underflows in a window of one channel, expected %0.0f to %0.0f", g, 16'(data[31:16] - underflows[g]), low, high));
    end
    reg_write(12'h024, LANE_RESET);
    bench.note($sformatf("CHECK underflow window: one channel per lane, %0.0f to %0.0f underflows: %0s", low, high,
                         bench.failures == earlier_failures ? "pass" : "fail"));
  endtask

  // LINE_STATUS reads around a line reset that starts at edge start. Until
  // edge A+39, the earliest snapshot after the release, every read returns
  // the status from before the reset or zero, and zero from five pclk
  // cycles after rst_n falls. From A+39 a read is zero or the first
  // snapshot after the reset.
  task automatic judge_status_reads(longint start, logic [31:0] previous, longint edges [$], logic [31:0] values [$], ref int mixed);
    longint sampled;

    // the setup phase was sampled half a pclk cycle before the response
    foreach (edges[index]) begin
      sampled = edges[index] - longint'(5.0 / bench.clk_period_ns);
      if (sampled < start) begin
        if (values[index] != previous) bench.fail($sformatf("LINE_STATUS reads %08h before the line reset, expected %08h", values[index], previous));
      end else if (sampled < bench.line_a + 39) begin
        if (values[index] != previous && values[index] != 0) begin
          mixed++;
          bench.fail($sformatf("LINE_STATUS reads %08h %0d clk cycles into the line reset, neither the snapshot from before it (%08h) nor zero",
                               values[index], sampled - start, previous));
        end else if (values[index] != 0 && sampled - start > 5 * longint'(10.0 / bench.clk_period_ns))
          bench.fail($sformatf("LINE_STATUS reads %08h %0d clk cycles after rst_n fell, more than five pclk cycles", values[index], sampled - start));
      end else if (values[index] != 0 && values[index] != 32'h0000_0001) begin
        bench.fail($sformatf("LINE_STATUS reads %08h at A+%0d, expected zero or the first snapshot after the reset", values[index], sampled - bench.line_a));
      end
    end
  endtask

  // LINE_STATUS is read back to back from before a line reset of minimum
  // length until well after its release. A snapshot taken before the reset
  // stays still until the pclk side has copied it, and the first snapshot
  // after the release is out of reset with no lock and no loss counted.
  // The handshake can't be seen at the ports, so the reset falls at a
  // different point of the pclk cycle and of the handshake on each call.
  task automatic status_around_line_reset(int position, ref int mixed);
    logic [31:0] data;
    logic [31:0] locked;
    bit error;
    longint start;
    longint edges [$];
    logic [31:0] values [$];
    int earlier_failures;
    earlier_failures = bench.failures;
    while (!bench.lock4 || clk_edges < bench.lock4_edge + bench.status_age) #(200.0);
    locked = 32'h0000_0003;
    @(posedge pclk);
    start = clk_edges + 60 + 6 * position;
    bench.reset_start = start;
    bench.reset_length = 32;
    bench.framer_start_edge = start + 32 + 32;
    bench.framer_start_omfi = 67;
    while (clk_edges < start + 32 + 39 + bench.cycles_per_us) begin
      apb_transfer(12'h030, 1'b0, 32'h0, data, error);
      edges.push_back(apb_sample_edge);
      values.push_back(data);
    end

    judge_status_reads(start, locked, edges, values, mixed);
    bench.note($sformatf("CHECK status around a line reset at offset %0d: %0d reads from %0d clk cycles before to A+%0d: %0s", position, edges.size(),
                         start - edges[0], edges[$] - bench.line_a, bench.failures == earlier_failures ? "pass" : "fail"));
  endtask

  // A line reset that follows another one closely meets the first capture
  // after the release at edge A+39, whose timing no longer follows the pclk
  // edge of the request. The second reset starts at edge A+39+offset, so
  // rst_clk rises in the clk_d4 cycle of that capture (offset -4 to -1), of
  // its bank write (0 to 3) or of its acknowledge (4 to 7). The first
  // release is placed so that a pclk edge falls one clk cycle after the
  // acknowledge would rise at A+47, before line_ready falls, and a read's
  // setup phase three pclk edges later, where a snapshot taken into the
  // second reset would first read as valid. None may be acknowledged, so
  // status reads zero from the first reset until the first snapshot after
  // the second.
  task automatic status_around_capture(int offset, ref int mixed);
    logic [31:0] data;
    bit error;
    longint first_start;
    longint first_release;
    longint second_start;
    longint pclk_count;
    longint ack_pedge;
    longint read_edge = -1;
    bit aimed;
    real phase_ns;
    real ahead;
    longint edges [$];
    logic [31:0] values [$];
    int earlier_failures;
    earlier_failures = bench.failures;

    // first reset, held until its release is placed
    @(posedge pclk);
    first_start = clk_edges + 20;
    bench.reset_start = first_start;
    bench.reset_length = 1000;
    bench.framer_start_edge = NEVER;
    wait_until(first_start + 100);

    // release at A so that the first pclk edge after A+47 is the next but one clk edge
    @(posedge pclk);
    #1.0;
    pclk_count = pclk_edges;
    phase_ns = $realtime - 1.0 - clk_edge_time;
    for (int m = 8; m < 40; m++) begin
      ahead = (phase_ns + 10.0 * m) / bench.clk_period_ns;
      if (ahead - $floor(ahead) < 0.2 || ahead - $floor(ahead) > 0.8) continue;
      first_release = clk_edges + longint'($floor(ahead)) - 48;
      if (first_release < first_start + 150) continue;
      ack_pedge = pclk_count + m;
      break;
    end
    bench.reset_length = int'(first_release - first_start);
    second_start = first_release + 39 + offset;
    fork
      begin
        wait_until(first_release + 1);
        bench.reset_start = second_start;
        bench.reset_length = 32;
        bench.framer_start_edge = second_start + 32 + 32;
        bench.framer_start_omfi = 67;
      end
    join_none

    // reads two pclk cycles apart, one with its setup phase at ack_pedge + 3
    wait_until(first_release - 100);
    do begin
      @(posedge pclk);
      #1.0;
    end while ((ack_pedge + 2 - pclk_edges) % 2 != 0);
    while (clk_edges < second_start + 32 + 39 + bench.cycles_per_us) begin
      aimed = pclk_edges + 1 == ack_pedge + 3;
      apb_transfer(12'h030, 1'b0, 32'h0, data, error);
      if (aimed) read_edge = apb_sample_edge - longint'(5.0 / bench.clk_period_ns);
      edges.push_back(apb_sample_edge);
      values.push_back(data);
    end
    if (read_edge < 0) bench.fail($sformatf("status around a capture at offset %0d: no read had its setup phase at the pclk edge after the acknowledge", offset));

    judge_status_reads(second_start, 32'h0, edges, values, mixed);
    bench.note($sformatf("CHECK status around a capture at offset %0d: second reset at A+%0d, %0d reads from A-%0d of the first reset, aimed read at A+%0d: %0s",
                         offset, 39 + offset, edges.size(), first_release - edges[0], read_edge - first_release,
                         bench.failures == earlier_failures ? "pass" : "fail"));
  endtask

  task automatic test_apb();
    logic [31:0] data;
    logic [31:0] value;
    bit error;
    logic [15:0] underflows [MAX_GROUPS];
    longint first_edge;
    logic [11:0] address;
    int earlier_failures;
    logic [11:0] refused [$];
    logic [11:0] read_only [$];
    logic [31:0] patterns [5];
    int mixed;
    plan_groups(7, 1'b1);
    configure('0);
    earlier_failures = bench.failures;

    // defaults and the whole map
    check_registers("after reset");

    // read-write registers
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0123_4567};
    foreach (patterns[n]) begin
      value = patterns[n];
      reg_write(12'h010, value);
      reg_write(12'h014, ~value);
      reg_write(12'h018, value);
      reg_write(12'h020, value);
      reg_write(12'h024, ~value);
      reg_read(12'h010, data);
      reg_read(12'h014, data);
      reg_read(12'h018, data);
      reg_read(12'h020, data);
      reg_read(12'h024, data);
    end

    // address bits 1 and 0 are ignored
    reg_write(12'h023, 32'h0012_3456);
    reg_read(12'h021, data);
    reg_write(12'h016, 32'h8000_0001);
    reg_read(12'h017, data);

    // refused transfers change nothing and read zero
    refused = '{12'h008, 12'h00C, 12'h01C, 12'h028, 12'h02C, 12'h03C, 12'h040 + 12'(4 * bench.groups), 12'h07C,
                12'h080 + 12'(4 * bench.groups), 12'h0BC, 12'h0C0 + 12'(4 * bench.groups), 12'h0FC, 12'h100 + 12'(4 * bench.channels),
                12'h2FC, 12'h300, 12'h7FC, 12'hFFC};
    read_only = '{12'h000, 12'h004, 12'h030, 12'h034, 12'h038, 12'h040, 12'h064, 12'h080, 12'h0A4, 12'h0C0,
                  12'h0E4, 12'h100, 12'h23C};
    foreach (refused[index]) begin
      reg_read(refused[index], data);
      reg_write(refused[index], 32'hFFFF_FFFF);
    end
    foreach (read_only[index]) reg_write(read_only[index], 32'hFFFF_FFFF);
    check_registers("after refused writes");

    // random accesses over the whole address space
    repeat (300) begin
      address = 12'(bench.random32());
      if (bench.random_range(0, 3) == 0) address = 12'h010 + 12'(4 * bench.random_range(0, 5));
      if (bench.random_range(0, 1) == 0) reg_write(address, bench.random32());
      else reg_read(address, data);
    end

    // back to the defaults and status with no traffic
    reg_write(12'h020, LOOP_RESET);
    reg_write(12'h024, LANE_RESET);
    check_registers("after random accesses");

    // With START 0 and no ODU0 word in the lanes yet, every due finds an
    // empty buffer. Each lane then counts one underflow per NCO carry of its
    // eight channels, which run on F0 with SHIFT 0.
    reg_write(12'h024, 32'h0000_0010);
    write_enables('1);
    wait_us(2.0);
    for (int g = 0; g < bench.groups; g++) begin
      apb_transfer(12'h0C0 + 12'(4 * g), 1'b0, 32'h0, data, error);
      underflows[g] = data[31:16];
    end
    first_edge = apb_sample_edge;
    wait_us(16.0);
    for (int g = 0; g < bench.groups; g++) begin
      apb_transfer(12'h0C0 + 12'(4 * g), 1'b0, 32'h0, data, error);
      check_underflow_rate(g, underflows[g], data[31:16], apb_sample_edge - first_edge);
    end
    write_enables('0);
    reg_write(12'h024, LANE_RESET);
    nco_start_windows();
    underflow_window();

    abandoned_setups();

    // status reads across line resets at twelve points of the handshake
    mixed = 0;
    for (int position = 0; position < 12; position++) status_around_line_reset(position, mixed);
    for (int offset = -4; offset < 8; offset++) status_around_capture(offset, mixed);
    if (mixed > 0) bench.fail($sformatf("%0d status reads mixed a snapshot with the line reset", mixed));
    check_registers("after the line resets");

    // a setup phase sampled at P+1, one edge early, is not answered, and
    // the master leaves it through another APB reset
    reg_write(12'h024, 32'h0012_0F12);
    early_setup_after_reset();
    check_registers("after the early setup phase");
    bench.note($sformatf("CHECK apb: map, defaults, masks, refused transfers: %0s", bench.failures == earlier_failures ? "pass" : "fail"));
  endtask

  task automatic test_reset_line();
    logic [31:0] data;
    longint start;
    longint words_before [MAX_CHANNELS];
    int jc_seen [MAX_GROUPS];
    int jc_group;
    int delay;
    int length;
    int restarted;
    int earlier_failures;
    int rank;
    int lock_reads;
    int count_reads;
    int count_group;
    int next_group;
    int earlier_skew;
    longint last_lock;
    loop_settings_t settings;
    plan_groups(7, 1'b1);
    settings.kp = 2;
    settings.ki = 12;
    settings.w2 = 20;
    settings.w4 = -6;
    configure('1, encode_loop(settings));
    reg_write(12'h024, 32'h0012_0F12);
    bench.jc_error[1 * 8 + 1] = 1;
    bench.jc_error[2 * 8 + 2] = 2;

    // every channel flows from frame 12, so every lane sends
    wait_frame(13);
    wait_us(2.0);
    check_registers("before the line reset");

    // rst_n alone in full traffic, words from A+31: the frame at A+31 must
    // be ignored, and every lane that sends as rst_n falls must stop within
    // 13 clk cycles
    earlier_failures = bench.failures;
    start = clk_edges + 50;
    bench.reset_busy_lanes = '0;
    line_reset(start, 32, 31);
    for (int g = 0; g < bench.groups; g++)
      if (!bench.reset_busy_lanes[g]) bench.fail($sformatf("lane %0d sent nothing as rst_n fell in traffic, so its reset bound went unjudged", g));
    bench.note($sformatf("CHECK reset bound: lanes %b sending as rst_n fell, then none from 13 clk cycles on: %0s", bench.reset_busy_lanes,
                         bench.failures == earlier_failures ? "pass" : "fail"));
    reg_read(12'h010, data);
    reg_read(12'h020, data);
    reg_read(12'h024, data);
    check_lock_timing("word at A+31 ignored", 3);

    // rst_n alone again, a frame from A+32
    start = clk_edges + 50;
    line_reset(start, 32, 32);
    check_lock_timing("word at A+32 taken", 2);
    check_registers("after the line reset");

    // traffic again from the initial loop state, with the held settings,
    // then rst_n alone while frame 4's counts are in the loop pipeline, held
    // for a random length that is no whole number of rotations
    wait_frame(4);
    bench.final_sweep(clk_edges);
    for (int c = 0; c < bench.channels; c++) words_before[c] = bench.frequency_words[c];
    for (int g = 0; g < bench.groups; g++) jc_seen[g] = bench.jc_edges[g].size();
    jc_group = -1;
    while (jc_group < 0) begin
      @(posedge clk);
      for (int g = 0; g < bench.groups; g++) if (bench.jc_edges[g].size() > jc_seen[g]) jc_group = g;
    end

    // Every ODU2 stream ends in F6 bytes before this reset and starts with
    // 28 28 28 after it. The two halves make no frame alignment signal,
    // since the bytes before the reset are gone.
    bench.fas_head_from = clk_edges;
    bench.prefix_fas_tail = 1'b1;
    bench.lock_exact = 1'b1;

    // After this reset the streams gain frame lock, and later multiframe
    // lock, one after another and alternating between the pairs. The
    // prefixes space them LOCK_STAGGER bytes apart, more than twice the
    // skew that one snapshot allows and less than the time between two
    // snapshots, so a pair read from an older or newer snapshot than the
    // rest shows in ODU2_LOCK.
    rank = 0;
    for (int parity = 0; parity < 2; parity++) begin
      for (int g = parity; g < bench.groups; g += 2) begin
        bench.plan_prefix[g] = 3 + LOCK_STAGGER * rank;
        rank++;
      end
    end

    delay = bench.random_range(30, 60);
    length = bench.random_range(33, 120);
    if (length % 20 == 0) length++;
    start = bench.jc_edges[jc_group][$] + delay;
    line_reset(start, length, 32);
    bench.fas_head_from = NEVER;
    bench.note($sformatf("CHECK line reset %0d clk cycles after group %0d's JC3, %0d cycles long", delay, jc_group, length));

    // ODU2_LOCK back to back from the release until every stream has held
    // multiframe lock for 2 us, so no frame lock shows before the second
    // frame alignment signal and every read is judged as one snapshot. For
    // 400 clk cycles after a group's JC the COUNT word of its channel is
    // read in turn instead, because the first count that the line must take
    // sets Cm and the seen bit together.
    lock_reads = 0;
    count_reads = 0;
    next_group = 0;
    earlier_skew = bench.joint_largest;
    bench.joint_largest = 0;
    last_lock = NEVER;
    while (last_lock == NEVER || clk_edges < last_lock + 2 * bench.cycles_per_us) begin
      count_group = -1;
      for (int step = 0; step < bench.groups && count_group < 0; step++) begin
        jc_group = (next_group + step) % bench.groups;
        if (bench.jc_edges[jc_group].size() > 0 && clk_edges - bench.jc_edges[jc_group][$] < 400) count_group = jc_group;
      end
      if (count_group >= 0) begin
        next_group = (count_group + 1) % bench.groups;
        reg_read(12'h100 + 12'(4 * bench.source_jc_channel[count_group]), data);
        count_reads++;
        continue;
      end
      reg_read(12'h038, data);
      lock_reads++;
      if (last_lock == NEVER && bench.slowest_frame(0, bench.groups - 1) >= 4) begin
        last_lock = 0;
        for (int g = 0; g < bench.groups; g++) if (bench.frame_edge(g, 4) > last_lock) last_lock = bench.frame_edge(g, 4);
      end
    end
    bench.lock_exact = 1'b0;
    bench.note($sformatf("CHECK ODU2_LOCK and COUNT as one snapshot: %0d and %0d reads while the streams locked %0d bytes apart, largest skew %0d clk cycles (limit %0d across ODU2_LOCK)",
                         lock_reads, count_reads, LOCK_STAGGER, bench.joint_largest, bench.snapshot_skew));
    if (earlier_skew > bench.joint_largest) bench.joint_largest = earlier_skew;
    check_registers("after the reset in traffic");
    bench.final_sweep(clk_edges);
    restarted = 0;
    for (int c = 0; c < bench.channels; c++) if (words_before[c] > 0 && bench.frequency_words[c] > words_before[c]) restarted++;
    if (restarted < 2) bench.fail($sformatf("only %0d channels updated both before and after the reset in traffic", restarted));
    for (int engine = 0; engine < 2; engine++)
      if (bench.rotation_phase[engine] < 0) bench.fail($sformatf("no word of loop engine %0d judged for its rotation after the reset in traffic", engine));
    bench.note($sformatf("CHECK reset in traffic: %0d channels updated before it start again from the initial loop state, rotation phases %0d and %0d",
                         restarted, bench.rotation_phase[0], bench.rotation_phase[1]));
    bench.note($sformatf("CHECK reset_line: %0s", bench.failures == earlier_failures ? "pass" : "fail"));
  endtask

  task automatic test_reset_apb();
    logic [31:0] data;
    longint fall_edge;
    longint rise_edge;
    longint words_before;
    int earlier_failures;
    loop_settings_t settings;
    plan_groups(7, 1'b1);
    settings.kp = 4;
    settings.ki = 10;
    settings.w2 = 40;
    settings.w4 = -2;
    configure('1, encode_loop(settings));
    wait_frame(5);
    wait_us(3.0);
    earlier_failures = bench.failures;

    // presetn alone, mid-traffic, first transfer at P+2
    bench.lane_window_from = clk_edges;
    bench.lane_window_words = 0;
    fall_edge = clk_edges;
    apb_reset(4);
    rise_edge = clk_edges;
    reg_read(12'h010, data);
    bench.lane_window_until = rise_edge + 20;
    if (bench.lane_window_words == 0) bench.fail("lanes stopped during the APB reset");
    reg_read(12'h020, data);
    reg_read(12'h024, data);
    reg_read(12'h000, data);
    bench.quiet_from = rise_edge + bench.enable_window;
    wait_us(3.0);
    bench.quiet_until = clk_edges;
    check_registers("after the APB reset");

    // enabled again: data resumes at a later word, loop from the initial state
    reg_write(12'h010, 32'hFFFF_FFFF);
    reg_write(12'h014, 32'hFFFF_FFFF);
    reg_write(12'h018, 32'h0000_FFFF);
    reg_write(12'h020, encode_loop(settings));
    wait_frame(8);
    wait_us(4.0);
    check_registers("after enabling again");
    bench.final_sweep(clk_edges);
    bench.note($sformatf("CHECK reset_apb: %0s", bench.failures == earlier_failures ? "pass" : "fail"));
  endtask

  task automatic test_reset_both();
    logic [31:0] data;
    bit error;
    longint start;
    int phase;
    int earlier_failures;
    real delay [8];
    int omfi [8];
    loop_settings_t settings;
    delay = '{0.05, 0.17, 0.29, 0.41, 0.53, 0.67, 0.79, 0.91};
    omfi = '{0, 1, 79, 2, 40, 78, 66, 67};
    plan_groups(7, 1'b1);
    configure('1);
    earlier_failures = bench.failures;
    for (int pulse = 0; pulse < 8; pulse++) begin
      settings.kp = pulse % 8;
      settings.ki = 4 + pulse;
      settings.w2 = 10 * pulse - 30;
      settings.w4 = 3 - pulse;
      reg_write(12'h020, encode_loop(settings));
      reg_write(12'h014, 32'h0F0F_0000 | 32'(pulse));
      wait_us(delay[pulse]);

      // both resets at their minimum, starting on each phase of clk_d4
      phase = pulse % 4;
      start = clk_edges + 40;
      while (((start - bench.line_a - 7) % 4 + 4) % 4 != phase) start++;
      bench.reset_start = start;
      bench.reset_length = 32;
      bench.framer_start_edge = start + 32 + 32;
      bench.framer_start_omfi = omfi[pulse];
      wait_until(start - 8);
      apb_reset(4);
      reg_read(12'h020, data);
      reg_read(12'h014, data);
      check_lock_timing($sformatf("pulse %0d from OMFI %0d", pulse, omfi[pulse]), 2);
      reg_read(12'h010, data);
    end

    // presetn falling in the setup phase, then in the access phase, of a write
    for (int phase_of_write = 0; phase_of_write < 2; phase_of_write++) begin
      fork
        reg_write(12'h020, 32'h0055_0011);
        begin
          wait (request_pending);
          if (phase_of_write == 1) wait (psel);
          apb_reset(4);
        end
      join
      reg_read(12'h020, data);
      reg_read(12'h010, data);
    end
    bench.note($sformatf("CHECK reset_both pulses: %0s", bench.failures == earlier_failures ? "pass" : "fail"));

    // traffic after the last pulse with settings written after it
    settings.kp = 1;
    settings.ki = 9;
    settings.w2 = 56;
    settings.w4 = -12;
    reg_write(12'h020, encode_loop(settings));
    reg_write(12'h010, 32'hFFFF_FFFF);
    reg_write(12'h014, 32'hFFFF_FFFF);
    reg_write(12'h018, 32'h0000_FFFF);
    wait_frame(5);
    wait_us(4.0);
    check_registers("after traffic");
    bench.final_sweep(clk_edges);
    bench.note($sformatf("CHECK reset_both: %0s", bench.failures == earlier_failures ? "pass" : "fail"));
  endtask

  task automatic test_errors();
    logic [31:0] data;
    longint lom_edge;
    int earlier_failures;
    plan_groups(7, 1'b1);
    bench.omfi_gaps = 1'b1;
    configure('1);
    earlier_failures = bench.failures;

    // ODU2 level: CRC and both range errors in the first ODU2 multiframe
    bench.jc_error[1 * 8 + 0] = 1;
    bench.jc_error[2 * 8 + 1] = 2;
    bench.jc_error[3 * 8 + 2] = 3;

    // Group 3's range count is already 1 when group 2's range error comes,
    // so a count that steps from the other stream's value shows.
    bench.jc_error[3 * 8 + 0] = 2;

    // ODU4 level on every group, in the second OPU4 multiframe
    while (bench.multiframes_begun < 1) #(200.0);
    for (int g = 0; g < bench.groups; g++) bench.jc4_error[g] = (bench.groups - 1 - g) % 4 + 1;

    // buffer overflow: a fill target that can't be reached slows every NCO
    wait_frame(5);
    wait_us(2.0);
    for (int c = 0; c < bench.channels; c++) begin
      if (bench.lane_state[c] == LANE_SYNCED) begin
        bench.lane_state[c] = LANE_DROPS;
        bench.lane_drop_until[c] = NEVER;
        bench.lane_overflows[c] = 1'b1;
      end
    end
    for (int g = 0; g < bench.groups; g++) bench.set_field(F_OVERFLOW + g, 0, UNKNOWN, clk_edges);
    reg_write(12'h024, 32'h0010_143F);
    wait_us(14.0);
    for (int g = 0; g < bench.groups; g++) begin
      bench.set_field(F_OVERFLOW + g, 1, UNKNOWN, clk_edges);
      bench.set_field(F_UNDERFLOW + g, 0, UNKNOWN, clk_edges);
    end
    for (int g = 0; g < bench.groups; g++) reg_read(12'h0C0 + 12'(4 * g), data);

    // buffer underflow: a fill target of zero speeds every NCO up
    reg_write(12'h024, 32'h0010_1800);
    for (int c = 0; c < bench.channels; c++) if (bench.lane_state[c] == LANE_DROPS) bench.lane_drop_until[c] = clk_edges + bench.enable_window;
    wait_us(10.0);
    for (int g = 0; g < bench.groups; g++) begin
      bench.set_field(F_UNDERFLOW + g, 1, UNKNOWN, clk_edges);
      bench.set_exact(F_OVERFLOW + g, bench.lane_dropped[g], clk_edges - 2 * bench.status_age);
      if (bench.lane_dropped[g] == 0) bench.fail($sformatf("lane %0d dropped no word in overflow", g));
    end
    for (int c = 0; c < MAX_CHANNELS; c++) bench.lane_overflows[c] = 1'b0;
    for (int g = 0; g < bench.groups; g++) reg_read(12'h0C0 + 12'(4 * g), data);
    reg_write(12'h024, LANE_RESET);
    bench.note($sformatf("CHECK lane overflow and underflow: %0s", bench.failures == earlier_failures ? "pass" : "fail"));

    // JC errors at both levels in the registers
    while (bench.multiframes_begun < 2) #(500.0);
    wait_us(3.0);
    check_registers("after JC errors");
    bench.note($sformatf("CHECK JC CRC and range errors: %0s", bench.failures == earlier_failures ? "pass" : "fail"));

    // loss of ODU4 multiframe by an early frame start while every tributary
    // extracts, then by a wrong OMFI after the lock returns
    bench.inject_early_sof = 1300;
    while (bench.inject_early_sof != 0) #(100.0);
    lom_edge = clk_edges;
    bench.quiet_from = lom_edge + 4 * bench.cycles_per_us;
    bench.quiet_until = NEVER;
    for (int g = 0; g < bench.groups; g++) bench.set_field(F_UNDERFLOW + g, 0, UNKNOWN, clk_edges);
    check_relock_timing("relock after an early frame start", lom_edge);
    wait_us(1.5);
    reg_read(12'h030, data);
    bench.inject_omfi_error = 1'b1;
    while (bench.inject_omfi_error) #(100.0);
    wait_us(1.5);
    reg_read(12'h030, data);

    // Then a missing SOF, and the next frame without one too. Their OMFI
    // words still count on, but no frame is good without its SOF, so lock
    // must wait for two good frames after the SOF returns.
    while (!bench.lock4) #(200.0);
    wait_us(1.5);
    bench.sof_drops = 2;
    while (bench.sof_drops > 0) #(100.0);
    wait_us(1.5);
    reg_read(12'h030, data);
    while (!bench.lock4) #(200.0);
    wait_us(1.5);
    reg_read(12'h030, data);
    wait_until(lom_edge + 17 * bench.cycles_per_us);
    check_registers("after losses of multiframe");
    if (bench.lom_count != 3) bench.fail($sformatf("bench: %0d losses of multiframe instead of three", bench.lom_count));

    // ODU4 level again in the next multiframe, a JC3 CRC error on every
    // group that had none and a range error on those that had, so that the
    // CRC count of every tributary and its range count (JC6 aside) step.
    // JC6 is wrong as well and JC4 carries a CnD four from the last, so
    // every r2 must hold its value.
    for (int g = 0; g < bench.groups; g++) bench.jc4_error[g] = (bench.groups - 1 - g) % 4 == 0 ? 3 : 1;
    for (int g = 0; g < bench.groups; g++) bench.jc6_error[g] = 1'b1;
    for (int g = 0; g < bench.groups; g++) while (bench.jc4_error[g] != 0) #(500.0);
    wait_us(3.0);
    check_registers("after the second JC errors");
    bench.final_sweep(clk_edges);
    bench.note($sformatf("CHECK errors: %0s", bench.failures == earlier_failures ? "pass" : "fail"));
  endtask

  // words of full buffers are dropped, so the streams resume at later words
  task automatic allow_drops();
    for (int c = 0; c < bench.channels; c++) begin
      if (bench.lane_state[c] == LANE_SYNCED || bench.lane_state[c] == LANE_DROPS) begin
        bench.lane_state[c] = LANE_DROPS;
        bench.lane_drop_until[c] = NEVER;
      end
    end
  endtask

  // Increment 0 at every fill (TARGET 63, SHIFT 31) stops the lanes, and
  // channel 4 of each lane then sends alone on saturated increments (TARGET
  // 0, SHIFT 31), so that it is the last to send. Every channel is disabled,
  // and all but channel 0 of each lane are enabled again with increment 0,
  // so their accumulators stay at zero while the buffers fill. Saturated
  // increments then make every full channel of a lane due in the same cycle.
  // Channel 0 is enabled once the lanes send again, and its first words
  // must wait for a fetch until the others run low.
  task automatic lane_order();
    logic [MAX_CHANNELS-1:0] enables;
    int unsigned filled [MAX_CHANNELS];
    int last [MAX_GROUPS];
    bit full [8];
    bit judged;
    int count;
    bit started;
    longint from_cycle;
    longint deadline;
    for (int g = 0; g < bench.groups; g++) bench.set_field(F_OVERFLOW + g, 0, UNKNOWN, clk_edges);
    allow_drops();
    reg_write(12'h024, 32'h0000_1F3F);
    wait_edges(bench.enable_window);
    enables = '0;
    for (int g = 0; g < bench.groups; g++) enables[8 * g + 4] = 1'b1;
    write_enables(enables);
    allow_drops();
    wait_edges(bench.enable_window);
    for (int g = 0; g < bench.groups; g++) bench.last_sender[g] = -1;
    reg_write(12'h024, 32'h0000_1F00);
    wait_us(1.0);
    reg_write(12'h024, 32'h0000_1F3F);
    wait_edges(bench.enable_window + 400);

    // zero accumulators, full buffers
    write_enables('0);
    wait_edges(bench.enable_window);
    enables = '1;
    for (int g = 0; g < bench.groups; g++) enables[8 * g] = 1'b0;
    write_enables(enables);
    allow_drops();
    wait_edges(bench.enable_window);
    for (int c = 0; c < bench.channels; c++) filled[c] = bench.stream_position[c];
    wait_us(4.0);

    // all due at once
    for (int c = 0; c < bench.channels; c++) filled[c] = bench.stream_position[c] - filled[c];
    for (int g = 0; g < bench.groups; g++) last[g] = bench.last_sender[g];
    bench.order_recording = 1'b1;
    reg_write(12'h024, 32'h0000_1F00);
    from_cycle = (apb_sample_edge - bench.line_a - 7) / 4;
    deadline = apb_sample_edge + 2 * bench.enable_window;
    started = 1'b0;
    while (!started && clk_edges < deadline) begin
      @(posedge clk);
      for (int g = 0; g < bench.groups; g++) if (bench.order_cycles[g].size() > 0 && bench.order_cycles[g][$] >= from_cycle) started = 1'b1;
    end
    write_enables('1);
    allow_drops();
    wait_us(2.0);
    bench.order_recording = 1'b0;
    reg_write(12'h024, LANE_RESET);

    for (int g = 0; g < bench.groups; g++) begin
      judged = 1'b1;
      full = '{default: 1'b0};
      for (int k = 1; k < 8; k++) begin
        if (filled[8 * g + k] >= 400) full[k] = 1'b1;
        else if (filled[8 * g + k] > 0) judged = 1'b0;
      end
      count = 0;
      foreach (full[k]) count += int'(full[k]);
      if (judged && count >= 2 && last[g] >= 0) bench.check_order(g, full, last[g], from_cycle);
      else bench.note($sformatf("CHECK lane %0d round robin: not judged, last sender %0d, %0d full channels", g, last[g], count));
    end
    wait_edges(bench.enable_window);
    for (int c = 0; c < bench.channels; c++) if (bench.lane_state[c] == LANE_DROPS) bench.lane_drop_until[c] = clk_edges + bench.enable_window;
  endtask

  task automatic test_enables();
    logic [MAX_CHANNELS-1:0] enables;
    int judged;
    int earlier_failures;
    plan_groups(7, 1'b1);
    configure('1);
    earlier_failures = bench.failures;
    enables = '1;

    // channel 17 off across its first count, whose JC3 leaves about 6 us
    // into frame 5, and four frames with a wrong FAS on every group, one
    // fewer than the loss of frame takes
    wait_frame(2);
    for (int g = 0; g < bench.groups; g++) bench.fas_error_frames[g] = 4;
    enables[17] = 1'b0;
    write_enables(enables);
    wait_frame(5);
    wait_us(9.0);
    enables[17] = 1'b1;
    write_enables(enables);

    // mid-traffic: off after their first updates and with data flowing, and
    // the last group off across its frame 6 count
    wait_us(2.0);
    enables[7] = 1'b0;
    enables[8] = 1'b0;
    enables[15] = 1'b0;
    enables[23] = 1'b0;
    for (int c = bench.channels - 8; c < bench.channels; c++) enables[c] = 1'b0;
    write_enables(enables);

    // a wrong MFAS on group 3 while its ODU0 7 flows
    bench.mfas_error_next[3] = 1'b1;
    wait_frame(6);
    wait_us(9.0);
    enables[7] = 1'b1;
    enables[8] = 1'b1;
    for (int c = bench.channels - 8; c < bench.channels; c++) enables[c] = 1'b1;
    write_enables(enables);

    // next counts start from the initial state, channels 15 and 23 stay silent
    wait_frame(12);
    wait_us(9.0);
    check_registers("after enables");
    bench.final_sweep(clk_edges);
    if (bench.frequency_words[17] != 0) bench.fail("channel 17 sent a frequency word for a count taken while disabled");
    if (bench.frequency_words[8] < 2 || bench.frequency_words[7] < 2) bench.fail("no update of channels 7 and 8 after they were enabled again");
    judged = 0;
    for (int c = 24; c < 32; c++) begin
      if (bench.frame_edge(3, bench.reframe_deadline[c]) > clk_edges - 4 * bench.cycles_per_us) continue;
      judged++;
      if (bench.reframe_first[c] < 0) bench.fail($sformatf("channel %0d sent nothing after the multiframe relock", c));
    end
    bench.note($sformatf("CHECK enables: wrong MFAS on group 3 at frame %0d, %0d of its ODU0 due again by now", bench.mfas_error_frame[3], judged));
    lane_order();
    bench.note($sformatf("CHECK enables: %0s", bench.failures == earlier_failures ? "pass" : "fail"));
  endtask

  function automatic longint abs_edges(longint value);
    return value < 0 ? -value : value;
  endfunction

  task automatic test_residue();
    int delta [MAX_GROUPS];
    int half;
    longint change_edge;
    longint nearest;
    longint lane_offset;
    int data_bytes;
    int earlier_failures;
    logic [31:0] data;
    delta = '{-300, -100, -20, 0, 40, -200, -40, 0, 20, 100};
    half = (bench.groups + 1) / 2;
    plan_groups(7, 1'b0);
    for (int g = 0; g < bench.groups; g++) bench.group_target[g] = 117208;
    for (int g = 0; g < bench.groups; g++) bench.jc4_cnd_force[g] = 1;
    bench.extra_cycles[0] = 2500;

    // a count near the r4 change at the second multiframe, on the first half
    for (int g = 0; g < half; g++) bench.plan_prefix[g] = bench.prefix_for(8 * 14651 + delta[g]);

    // a count near the group's own r2 change in the first multiframe, on the rest
    for (int g = half; g < bench.groups; g++) begin
      lane_offset = (70 + g) * 1520 + 760;
      data_bytes = 8 * int'((lane_offset / 8) * 14651 / ODU4_ENTITIES);
      bench.plan_prefix[g] = bench.prefix_for(data_bytes + delta[g + MAX_GROUPS - bench.groups]);
    end
    configure('1);
    earlier_failures = bench.failures;
    while (bench.multiframes_begun < 1) #(200.0);
    for (int g = 0; g < bench.groups; g++) bench.jc4_cnd_force[g] = 6;
    while (bench.multiframes_begun < 2) #(200.0);
    wait_us(6.0);
    for (int g = 0; g < bench.groups; g++) begin
      change_edge = bench.multiframe_edges[1];
      if (g >= half) begin
        for (int index = 0; index < bench.r2_changes[g].size(); index++) if (bench.r2_changes[g][index].value == 6) change_edge = bench.r2_changes[g][index].stamp;
      end
      nearest = NEVER;
      for (int index = 0; index < bench.jc_edges[g].size(); index++) begin
        if (nearest == NEVER || abs_edges(bench.jc_edges[g][index] - change_edge) < abs_edges(nearest))
          nearest = bench.jc_edges[g][index] - change_edge;
      end
      bench.note($sformatf("CHECK residue: group %0d sends a count %0d clk cycles after its %0s change", g, nearest, g < half ? "r4" : "r2"));
    end
    reg_read(12'h034, data);
    if (data[11:0] != 12'h7FF) bench.fail($sformatf("RESIDUE reads %03h, expected the saturated 7FF", data[11:0]));
    check_registers("after residue changes");
    bench.final_sweep(clk_edges);
    bench.note($sformatf("CHECK residue: %0s", bench.failures == earlier_failures ? "pass" : "fail"));
  endtask

  // With LANE_CFG SHIFT 0 the fill adds next to nothing, so a channel that
  // always has data sends its frequency word / 2^32 half-words per cycle.
  // Cm 15,232 and 15,104 with kp 0 move the word 0.42% from F0, so every lane
  // that carries such a channel shows whether its NCOs follow the words.
  task automatic nco_window_begin();
    bench.nco_measuring = 1'b1;
    for (int c = 0; c < MAX_CHANNELS; c++) begin
      bench.nco_expected[c] = 0.0;
      bench.nco_count[c] = 0;
    end
  endtask

  task automatic nco_window_end();
    int checked;
    real deviation;
    real largest;
    bench.nco_measuring = 1'b0;
    checked = 0;
    largest = 0.0;
    for (int c = 0; c < bench.channels; c++) begin
      if (bench.lane_state[c] != LANE_SYNCED || bench.nco_count[c] < 1000) continue;
      checked++;
      deviation = real'(bench.nco_count[c]) - bench.nco_expected[c];
      if (deviation < 0.0) deviation = -deviation;
      if (deviation > largest) largest = deviation;
      if (deviation > 4.0) bench.fail($sformatf("channel %0d sent %0d half-words where its frequency words give %0.1f", c, bench.nco_count[c], bench.nco_expected[c]));
    end
    if (checked < 2) bench.fail("NCO window: too few channels sent throughout");
    bench.note($sformatf("CHECK NCO rate: %0d channels within %0.1f half-words of their frequency words", checked, largest));
  endtask

  // Group 1 is live, with frame and multiframe lock and ODU0 7's data
  // flowing, when its far end reframes at a new byte offset drawn from the
  // seed. Its ODU0 must start again at the multiframe that their first JC
  // after the relock controls, while the other groups carry on. The last
  // group reframes before any of its data flows.
  task automatic test_offsets();
    int earlier_failures;
    bit other_sending;
    logic [15:0] underflows [MAX_GROUPS];
    logic [31:0] data;
    bit error;
    int last;
    int junk;
    int judged;
    int offset;
    longint words_before [MAX_CHANNELS];
    loop_settings_t settings;
    plan_groups(7, 1'b1);
    last = bench.groups - 1;
    bench.plan_mfas[last] = bench.mfas_for(6);
    settings = decode_loop(LOOP_RESET);
    settings.kp = 0;
    for (int g = 0; g < bench.groups; g++) begin
      if (g != 1 && g != last) bench.cm_force[8 * g + 7] = g % 2 == 0 ? 15232 : 15104;
    end

    // The other channels of the even groups sit at the ends of the Cm range
    // too, whose values have bit 7 set, so every channel position of every
    // pair engine takes a Cm that uses the top bit of its 8-bit gap. The ends
    // alternate from one such group to the next, so that no two lanes of an
    // engine get the same frequency words.
    for (int g = 0; g < bench.groups; g += 2) begin
      if (g == last) continue;
      for (int k = 0; k < 7; k++) bench.cm_force[8 * g + k] = (k + g / 2) % 2 == 0 ? 15232 : 15101;
    end

    // ODU0 3 and 4 carry data from frame 12: the largest gap on group 0, and
    // on group 3 a rate that overflows START 24 within 50 us at F0
    bench.cm_force[3] = 15100;
    bench.cm_force[8 * 3 + 4] = 15232;

    // a JC CRC error on group 4's ODU0 4 keeps it idle, though enabled, for
    // a multiframe while ODU0 0 of the lane already sends
    bench.jc_error[8 * 4 + 4] = 1;
    configure('1, encode_loop(settings));
    reg_write(12'h024, 32'h0018_0018);
    earlier_failures = bench.failures;
    wait_frame(4, last, last);
    bench.source_reframe[last] = 2501;

    // group 1 after one frame of ODU0 7's data
    wait_frame(4, 1, 1);
    offset = bench.plan_prefix[1] % 8;
    junk = 8 * bench.random_range(0, 400);
    junk += bench.random_range(1, 7);
    bench.source_reframe[1] = junk;
    while (bench.source_reframe[1] != 0) #(100.0);
    for (int c = 0; c < bench.channels; c++) words_before[c] = bench.lane_words[c];
    bench.note($sformatf("CHECK offsets: group 1 reframes at frame %0d after %0d junk bytes, byte offset %0d to %0d", bench.reframe_frame[1], junk,
                         offset, (offset + junk) % 8));

    wait_frame(5);
    wait_us(4.0);
    bench.jc4_error[1] = 3;
    nco_window_begin();

    // START above any fill for 10 us: only ODU0 7 has data yet, and every
    // channel that runs must go on sending
    reg_write(12'h024, 32'h003F_0018);
    wait_us(10.0);
    reg_write(12'h024, 32'h0018_0018);
    wait_frame(7, 1, 1);
    wait_us(2.0);
    check_registers("during the reframe");
    wait_frame(10);
    nco_window_end();
    wait_us(2.0);
    check_registers("after the reframe");

    // START 1 for 4 us once group 1 sends again on some ODU0 but not yet on
    // ODU0 0: a channel with no data must not start while its lane fetches
    // for another, so no lane counts an underflow
    other_sending = 1'b0;
    while (!other_sending && bench.reframe_first[8 * 1] < 0) begin
      #(200.0);
      for (int k = 1; k < 8; k++) if (bench.reframe_first[8 * 1 + k] >= 0) other_sending = 1'b1;
    end
    if (bench.reframe_first[8 * 1] < 0) begin
      for (int g = 0; g < bench.groups; g++) begin
        apb_transfer(12'h0C0 + 12'(4 * g), 1'b0, 32'h0, data, error);
        underflows[g] = data[31:16];
      end
      reg_write(12'h024, 32'h0001_1018);
      wait_us(4.0);
      reg_write(12'h024, 32'h0018_0018);
      wait_edges(bench.enable_window + bench.status_age);
      for (int g = 0; g < bench.groups; g++) begin
        apb_transfer(12'h0C0 + 12'(4 * g), 1'b0, 32'h0, data, error);
        if (data[31:16] != underflows[g])
          bench.fail($sformatf("lane %0d counted %0d underflows under START 1 with a channel that has no data", g, 16'(data[31:16] - underflows[g])));
      end
      bench.note("CHECK offsets: START 1 judged with ODU0 0 of group 1 still empty");
    end else begin
      bench.note("CHECK offsets: START 1 not judged, ODU0 0 of group 1 sent first");
    end

    // every ODU0 whose relock multiframe was sent at least 4 us ago
    wait_frame(bench.reframe_deadline[8 * 1 + 7], 1, 1);
    wait_us(4.0);
    foreach (bench.reframe_frame[g]) begin
      if (g != 1 && g != last) continue;
      judged = 0;
      for (int k = 0; k < 8; k++) begin
        if (bench.frame_edge(g, bench.reframe_deadline[8 * g + k]) > clk_edges - 4 * bench.cycles_per_us) continue;
        judged++;
        if (bench.reframe_first[8 * g + k] < 0)
          bench.fail($sformatf("channel %0d sent nothing after the reframe, though the multiframe of frame %0d began %0.1f us ago", 8 * g + k,
                               bench.reframe_deadline[8 * g + k], bench.edge_us(clk_edges - bench.frame_edge(g, bench.reframe_deadline[8 * g + k]))));
      end
      bench.note($sformatf("CHECK offsets: group %0d reframed at frame %0d, %0d of its ODU0 due again by now", g, bench.reframe_frame[g], judged));
      if (g == 1 && judged < 4) bench.fail($sformatf("only %0d ODU0 of group 1 judged after the reframe", judged));
    end

    // the other groups kept their streams
    for (int c = 0; c < bench.channels; c++) begin
      if (c / 8 == 1 || c / 8 == last) continue;
      if (bench.lane_state[c] != LANE_SYNCED || bench.lane_words[c] <= words_before[c])
        bench.fail($sformatf("channel %0d of a group that did not reframe: %0d words since the reframe, lane state %0d", c,
                             bench.lane_words[c] - words_before[c], bench.lane_state[c]));
    end
    for (int g = 0; g < bench.groups; g++) if (bench.lane_resyncs[g] != 0) bench.fail($sformatf("lane %0d resumed at a later word", g));

    bench.final_sweep(clk_edges);
    bench.note($sformatf("CHECK offsets: %0s", bench.failures == earlier_failures ? "pass" : "fail"));
  endtask

  // One ODU0 per lane, a different one in each, holds its first sixteen
  // words behind a START above any fill. The ODU4 then loses its multiframe,
  // so no word arrives, and START 0 lets every lane empty its buffer in two
  // steps. First TARGET 28 and SHIFT 31 saturate the NCO sum at fills 30 to
  // 32, give 0.61 and 0.11 carries per cycle at fills 29 and 28 and a
  // negative sum below, where the channel must stop. Then TARGET 9 and
  // SHIFT 27 take it on from 0.61 carries per cycle down to 0.02 at fill 6,
  // and it must stop again at fill 5. Carries pile up at both tops, so they
  // meet sends.
  task automatic test_drain();
    logic [MAX_CHANNELS-1:0] enables;
    int watched [$];
    int c;
    int split [MAX_CHANNELS];
    longint switch_edge;
    longint second_edge;
    int earlier_failures;
    plan_groups(7, 1'b1);
    enables = '0;
    for (int g = 0; g < bench.groups; g++) begin
      c = 8 * g + (5 * g + 1) % 8;
      enables[c] = 1'b1;
      bench.drain_channel[c] = 1'b1;
      watched.push_back(c);
    end
    reg_write(12'h024, 32'h003F_1B09);
    configure(enables);
    bench.drain_recording = 1'b1;
    earlier_failures = bench.failures;

    // every watched buffer full, a few words after the first multiframe
    // that the line extracts
    wait_frame(13);
    wait_us(3.0);

    // no more arrivals
    bench.inject_early_sof = 1300;
    while (bench.inject_early_sof != 0) #(100.0);
    wait_us(6.0);
    foreach (watched[index]) bench.drain_frequency_words[watched[index]] = bench.frequency_words[watched[index]];
    reg_write(12'h024, 32'h0000_1F1C);
    switch_edge = apb_sample_edge;
    wait_us(4.0);
    foreach (watched[index]) split[watched[index]] = bench.drain_edges[watched[index]].size();
    reg_write(12'h024, 32'h0000_1B09);
    second_edge = apb_sample_edge;
    wait_us(5.0);
    bench.drain_recording = 1'b0;
    foreach (watched[index]) begin
      c = watched[index];
      if (bench.drain_edges[c].size() > 0 && bench.drain_edges[c][0] * 4 + bench.line_a + 7 < switch_edge)
        bench.fail($sformatf("channel %0d sent before START was lowered", c));
      if (split[c] < bench.drain_edges[c].size() && bench.drain_edges[c][split[c]] * 4 + bench.line_a + 7 < second_edge)
        bench.fail($sformatf("channel %0d sent between the two drains", c));
      bench.check_drain("first", c, 28, 31, 32, 0, split[c], (second_edge - bench.line_a - 7) / 4);
      bench.check_drain("second", c, 9, 27, 32 - split[c], split[c], bench.drain_edges[c].size() - split[c], (clk_edges - bench.line_a - 7) / 4);
    end
    bench.final_sweep(clk_edges);
    bench.note($sformatf("CHECK drain: %0s", bench.failures == earlier_failures ? "pass" : "fail"));
  endtask

  // The groups of each loop engine share one ODU2 prefix and one ODU4 Cm,
  // so from the third frame on every frame brings one count to every group
  // of the engine in one ODU4 word. Engine 1's groups run half a frame
  // behind engine 0's, so that its words go straight to the bus too.
  task automatic test_burst();
    loop_settings_t settings;
    int prefix;
    int half;
    int earlier_failures;
    plan_groups(7, 1'b0);
    half = (bench.groups + 1) / 2;
    prefix = bench.random_range(0, 63);
    for (int g = 0; g < bench.groups; g++) begin
      bench.plan_prefix[g] = g < half ? prefix : prefix + ODU2_FRAME / 2;
      bench.group_target[g] = 117209;
    end

    // NCO rates on lanes 1 and 3
    bench.cm_force[8 * 1 + 7] = 15232;
    bench.cm_force[8 * 3 + 7] = 15232;
    settings = decode_loop(LOOP_RESET);
    settings.kp = 0;
    configure('1, encode_loop(settings));
    reg_write(12'h024, 32'h0018_0018);
    bench.burst_watch = 1'b1;
    earlier_failures = bench.failures;
    wait_frame(5);
    wait_us(4.0);
    nco_window_begin();
    wait_frame(9);
    nco_window_end();
    wait_us(2.0);
    bench.burst_watch = 1'b0;
    for (int engine = 0; engine < 2; engine++) begin
      if (bench.bursts_checked[engine] < 5)
        bench.fail($sformatf("loop engine %0d: only %0d bursts of coincident counts judged", engine, bench.bursts_checked[engine]));
    end
    check_registers("after the bursts");
    bench.final_sweep(clk_edges);
    bench.note($sformatf("CHECK burst: %0d and %0d bursts judged, %0d and %0d within five cycles: %0s", bench.bursts_checked[0], bench.bursts_checked[1],
                         bench.bursts_together[0], bench.bursts_together[1], bench.failures == earlier_failures ? "pass" : "fail"));
  endtask

  // first updates of the first file on loop engine 0's groups and of the
  // second file on engine 1's, each in an OPU4 multiframe with the file's r4
  task automatic test_loop_trace();
    int first_row [QUEUE_CHANNELS][2];
    int half;
    int r4_value [2];
    int r2_value [MAX_GROUPS];
    longint target;
    int earlier_failures;
    int file;
    int data_bytes;
    half = (bench.groups + 1) / 2;
    for (int c = 0; c < MAX_CHANNELS; c++) begin
      first_row[c][0] = -1;
      first_row[c][1] = -1;
    end
    void'(bench.read_trace({bench.trace_folder, "/loop_trace.txt"}, 0));
    void'(bench.read_trace({bench.trace_folder, "/loop_trace_settings.txt"}, 1));
    bench.check_trace_model();
    foreach (bench.trace_rows[index]) begin
      if (bench.trace_rows[index].index == 0 && first_row[bench.trace_rows[index].channel][bench.trace_rows[index].file] < 0)
        first_row[bench.trace_rows[index].channel][bench.trace_rows[index].file] = index;
    end

    // residues of each file's first round
    r4_value = '{0, 0};
    for (int g = 0; g < bench.groups; g++) begin
      file = g < half ? 0 : 1;
      r2_value[g] = 4;
      for (int k = 0; k < 8; k++) begin
        if (first_row[8 * g + k][file] >= 0) begin
          r2_value[g] = bench.trace_rows[first_row[8 * g + k][file]].r2;
          r4_value[file] = bench.trace_rows[first_row[8 * g + k][file]].r4;
          bench.trace_queue[8 * g + k].push_back(first_row[8 * g + k][file]);
        end
      end
      bench.jc4_cnd_force[g] = r2_value[g];
    end
    bench.extra_cycles[0] = r4_value[0];
    bench.extra_cycles[1] = r4_value[1];
    bench.extra_cycles[2] = r4_value[1];
    bench.trace_replay = 1'b1;

    // aligned groups: frame 3 just after the multiframe that brings the r4
    for (int g = 0; g < bench.groups; g++) begin
      bench.plan_mfas[g] = bench.mfas_for(0);
      target = g < half ? 1 : 2;
      data_bytes = int'((target * MF_CYCLES + (target == 1 ? 2500 : 5600)) * bench.group_target[g] / MF_CYCLES);
      bench.plan_prefix[g] = data_bytes - 3 * ODU2_FRAME - 2 * ODU2_COLUMNS - 15;
    end
    configure('1);
    earlier_failures = bench.failures;
    wait_frame(10, 0, half - 1);
    wait_us(8.0);
    reg_write(12'h020, encode_loop(bench.trace_rows[first_row[8 * (bench.groups - 1)][1]].settings));
    wait_frame(11, half, bench.groups - 1);
    wait_us(4.0);
    check_registers("after the trace");
    bench.final_sweep(clk_edges);
    if (bench.trace_compared == 0) bench.fail("no trace update was reproduced");
    bench.note($sformatf("CHECK burst: up to %0d frequency words within 20 clk_d4 cycles", bench.burst_largest));
    bench.note($sformatf("CHECK loop_trace: %0d updates equal the traces, %0d sent with other residues: %0s", bench.trace_compared, bench.trace_skipped,
                   bench.failures == earlier_failures ? "pass" : "fail"));
  endtask

  // MAIN

  initial begin
    real limit_us;
    void'($value$plusargs("test=%s", bench.test_name));
    void'($value$plusargs("seed=%d", bench.seed));
    void'($value$plusargs("trace_folder=%s", bench.trace_folder));
    bench.random_state = bench.random_state ^ (bench.seed * 32'h9E3779B9);
    if (bench.random_state == 0) bench.random_state = 1;
    bench.junk_state = bench.junk_state ^ (bench.seed * 32'h85EBCA6B);
    if (bench.junk_state == 0) bench.junk_state = 1;
    for (int g = 0; g < MAX_GROUPS; g++) begin
      bench.group_target[g] = 117209 + g;
      bench.jc4_cnd_force[g] = -1;
      bench.jc4_error[g] = 0;
      bench.plan_prefix[g] = 0;
      bench.plan_mfas[g] = 64;
      bench.lane_resyncs[g] = 0;
      bench.lane_dropped[g] = 0;
    end
    for (int c = 0; c < MAX_CHANNELS; c++) begin
      bench.stream_position[c] = 0;
      bench.sigma_accumulator[c] = 0;
      bench.jc_error[c] = 0;
      bench.en_value[c] = 1'b0;
      bench.en_previous[c] = 1'b0;
      bench.en_changed[c] = 0;
      bench.disable_position[c] = 0;
      bench.lane_minimum[c] = 0;
      bench.lane_words[c] = 0;
      bench.frequency_words[c] = 0;
      bench.lane_drop_until[c] = NEVER;
      bench.reframe_deadline[c] = -1;
      bench.reframe_first[c] = -1;
      bench.lane_reframed[c] = 1'b0;
    end
    for (int m = 0; m < 16; m++) bench.extra_cycles[m] = 0;
    bench.settings_change(decode_loop(LOOP_RESET), 0);
    bench.line_reset_begin(1);
    bench.line_reset_end(33);
    bench.preset_fall_pedge = 2;
    bench.preset_rise_pedge = 5;
    limit_us = bench.test_name == "workload" || bench.test_name == "loop_trace" || bench.test_name == "offsets" ? 320.0 : bench.test_name == "reset_line" ? 420.0 : 260.0;
    fork
      begin
        #(limit_us * 1000.0);
        bench.fail($sformatf("watchdog: %s still running after %0.0f us", bench.test_name, limit_us));
        bench.finish_run();
      end
    join_none
    start_apb();
    case (bench.test_name)
      "workload": test_workload();
      "apb": test_apb();
      "reset_line": test_reset_line();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      "errors": test_errors();
      "enables": test_enables();
      "residue": test_residue();
      "offsets": test_offsets();
      "loop_trace": test_loop_trace();
      "drain": test_drain();
      "burst": test_burst();
      default: bench.fail($sformatf("unknown test %s", bench.test_name));
    endcase
    bench.finish_run();
  end

endmodule
