// Common front of the ODU4 stage: frame position, multiframe lock, justification control and the ODU4 residue.
module odu4_front
  import desync_pkg::*;
#(
  parameter int unsigned GROUPS = 10
) (
  input  logic                 clk,
  input  logic                 rst,

  // ODU4 input
  input  logic [79:0]          odu4_data,
  input  logic                 odu4_valid,
  input  logic                 odu4_sof,

  // OPU4 bytes and position
  output logic [8*GROUPS-1:0]  odu2_byte,      // byte lane (g+2) mod 10 for group g
  output logic                 present_low,    // byte lanes 2 to 9, groups 0 to 7
  output logic                 present_high,   // byte lanes 0 and 1, groups 8 and 9
  output logic [2:0]           index_low,
  output logic [2:0]           index_high,
  output logic                 extract,
  output logic                 multiframe_start,

  // justification control
  output logic [GROUPS-1:0]    jc_select,
  output logic                 jc_cm_good,
  output logic                 jc_cm_in_range,
  output logic [9:0]           jc_gap,
  output logic                 jc_cnd_good,
  output logic [2:0]           jc_r2,

  // residue and status
  output logic [11:0]          r4,
  output logic                 odu4_lock,
  output logic [15:0]          odu4_lom_count
);

  localparam logic [8:0] LAST_COLUMN = 9'(ODU4_ROW_WORDS - 1);
  localparam logic [13:0] ENTITIES = 14'(ODU4_ENTITIES);
  localparam logic signed [18:0] MF_START_COUNT = 19'(1 - int'(ODU4_MF_CYCLES));
  localparam logic [6:0] FIRST_JC_OMFI = 7'd70;

  initial begin
    assert (GROUPS >= 4 && GROUPS <= 10);
    assert (ODU4_FRAME_WORDS == 4 * ODU4_ROW_WORDS);
  end

  // RESET
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // INPUT REGISTERS
  // The ports go straight into these flops, and a word counts only when the
  // reset was already low before the edge that sampled it.
  logic [79:0] in_data;
  logic        in_valid;
  logic        in_sof;
  logic        in_accept;
  logic        word_valid;

  always_ff @(posedge clk) begin
    in_data <= odu4_data;
    in_valid <= odu4_valid;
    in_sof <= odu4_sof;
    in_accept <= !rst_q;
  end

  assign word_valid = in_valid && in_accept;

  // FRAME POSITION
  logic [8:0] column;
  logic [1:0] row;
  logic       synced;
  logic       at_end;
  logic       frame_begins;
  logic       placed;
  logic       first_word;
  logic       last_word;
  logic [1:0] word_row;

  assign at_end = synced && column == LAST_COLUMN && row == 2'd3;
  assign frame_begins = word_valid && in_sof;
  assign placed = in_sof || (synced && !at_end);
  assign first_word = in_sof || column == LAST_COLUMN;
  assign last_word = !in_sof && column == LAST_COLUMN - 9'd1;

  always_comb begin
    if (in_sof) begin
      word_row = 2'd0;
    end else if (column == LAST_COLUMN) begin
      word_row = row + 2'd1;
    end else begin
      word_row = row;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      synced <= 1'b0;
      column <= 9'd0;
      row <= 2'd0;
    end else if (word_valid) begin
      if (in_sof) begin
        synced <= 1'b1;
        column <= 9'd0;
        row <= 2'd0;
      end else if (at_end) begin
        synced <= 1'b0;
      end else if (column == LAST_COLUMN) begin
        column <= 9'd0;
        row <= row + 2'd1;
      end else begin
        column <= column + 9'd1;
      end
    end
  end

  // WORD FLAGS
  logic        lock;
  logic [6:0]  omfi_expected;
  logic [15:0] word_head;       // byte lanes 0 and 1
  logic        overhead;
  logic [1:0]  overhead_row;
  logic        start;
  logic        start_timed;
  logic        bad;

  always_ff @(posedge clk) begin
    word_head <= in_data[79:64];
    overhead_row <= word_row;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      present_low <= 1'b0;
      present_high <= 1'b0;
      overhead <= 1'b0;
      start <= 1'b0;
      start_timed <= 1'b0;
      bad <= 1'b0;
      multiframe_start <= 1'b0;
    end else begin
      present_low <= word_valid && placed && !last_word;
      present_high <= word_valid && placed && !first_word;
      overhead <= word_valid && placed && first_word;
      start <= frame_begins;
      start_timed <= frame_begins && at_end;
      bad <= word_valid && synced && (in_sof != at_end);
      multiframe_start <= frame_begins && at_end && lock && omfi_expected == 7'd0;
    end
  end

  // MULTIFRAME ALIGNMENT
  logic       frame_timed;
  logic       omfi_seen;
  logic       previous_seen;
  logic       previous_good;
  logic       omfi_word;
  logic [7:0] omfi;
  logic       frame_good;
  logic       lock_next;

  assign omfi_word = overhead && overhead_row == 2'd3;
  assign omfi = word_head[7:0];
  assign frame_good = frame_timed && previous_seen && omfi == {1'b0, omfi_expected};

  always_comb begin
    if (bad) begin
      lock_next = 1'b0;
    end else if (omfi_word) begin
      lock_next = frame_good && previous_good;
    end else begin
      lock_next = lock;
    end
  end

  assign extract = lock && !bad;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      lock <= 1'b0;
      previous_good <= 1'b0;
      frame_timed <= 1'b0;
      omfi_seen <= 1'b0;
      previous_seen <= 1'b0;
      omfi_expected <= 7'd0;
      odu4_lom_count <= 16'd0;
    end else begin
      lock <= lock_next;
      if (lock && !lock_next && odu4_lom_count != 16'hFFFF) begin
        odu4_lom_count <= odu4_lom_count + 16'd1;
      end
      if (bad) begin
        previous_good <= 1'b0;
      end else if (omfi_word) begin
        previous_good <= frame_good;
      end
      if (start) begin
        frame_timed <= start_timed;
        previous_seen <= omfi_seen;
        omfi_seen <= 1'b0;
      end else if (omfi_word) begin
        omfi_seen <= omfi < 8'd80;
        omfi_expected <= omfi == 8'd79 ? 7'd0 : omfi[6:0] + 7'd1;
      end
    end
  end

  assign odu4_lock = lock;

  // JUSTIFICATION CONTROL
  // Column 15 of rows 1 to 3 holds JC4 to JC6 and column 16 holds JC1 to JC3.
  logic [7:0]  jc_low [3];
  logic [7:0]  jc_high [3];
  logic [7:0]  cm_crc;
  logic [7:0]  cnd_crc;
  logic [13:0] jc_cm;
  logic        jc_apply;
  logic [3:0]  jc_group;

  always_ff @(posedge clk) begin
    if (overhead && overhead_row != 2'd3) begin
      jc_low[overhead_row] <= word_head[15:8];
      jc_high[overhead_row] <= word_head[7:0];
    end
  end

  byte_crc8 u_cm_crc (
    .data ({jc_high[0], jc_high[1]}),
    .crc  (cm_crc)
  );

  byte_crc8 u_cnd_crc (
    .data ({jc_low[0], jc_low[1]}),
    .crc  (cnd_crc)
  );

  always_ff @(posedge clk) begin
    jc_cm_good <= cm_crc == jc_high[2];
    jc_cnd_good <= cnd_crc == jc_low[2];
    jc_cm <= {jc_high[0][5:0], jc_high[1]};
    jc_gap <= 10'(ENTITIES - jc_cm);
    jc_cm_in_range <= jc_cm >= 14'(ODU4_CM_MIN) && jc_cm <= 14'(ODU4_CM_MAX);
    jc_group <= 4'(omfi[6:0] - FIRST_JC_OMFI);
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      jc_apply <= 1'b0;
    end else begin
      jc_apply <= omfi_word && lock_next && omfi >= 8'(FIRST_JC_OMFI) && omfi < 8'(FIRST_JC_OMFI) + 8'(GROUPS);
    end
  end

  // ODU4 RESIDUE
  logic signed [18:0] mf_count;
  logic               mf_marked;
  logic [11:0]        pending;
  logic               pending_valid;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      mf_count <= 19'sd0;
      mf_marked <= 1'b0;
      pending <= 12'd0;
      pending_valid <= 1'b0;
      r4 <= 12'd0;
    end else begin
      if (multiframe_start) begin
        mf_count <= MF_START_COUNT;
      end else if (mf_count != 19'sd2047) begin
        mf_count <= mf_count + 19'sd1;
      end

      if (!lock) begin
        mf_marked <= 1'b0;
        pending_valid <= 1'b0;
      end else if (multiframe_start) begin
        mf_marked <= 1'b1;
        pending_valid <= mf_marked;
        if (mf_count < -19'sd2048) begin
          pending <= 12'h800;
        end else begin
          pending <= mf_count[11:0];
        end
      end else if (omfi_word && pending_valid) begin
        pending_valid <= 1'b0;
        if (lock_next) begin
          r4 <= pending;
        end
      end
    end
  end

  // ENTITY POSITION
  logic [2:0] position_low;
  logic [2:0] position_high;

  assign index_low = multiframe_start ? 3'd0 : position_low;
  assign index_high = position_high;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      position_low <= 3'd0;
      position_high <= 3'd0;
    end else begin
      if (multiframe_start) begin
        position_low <= 3'd1;
        position_high <= 3'd0;
      end else begin
        if (present_low) begin
          position_low <= position_low + 3'd1;
        end
        if (present_high) begin
          position_high <= position_high + 3'd1;
        end
      end
    end
  end

  // BYTES AND SELECTS
  // Lanes 0 and 1 come from the head register, the others have their own.
  assign jc_r2 = jc_low[0][2:0];

  if (GROUPS < 8) begin : g_absent
    logic [63-8*GROUPS:0] unused_lanes;

    assign unused_lanes = in_data[63-8*GROUPS:0];
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int unsigned LANE = (g + 2) % 10;

    if (LANE < 2) begin : g_head
      assign odu2_byte[8*g +: 8] = word_head[15 - 8*LANE -: 8];
    end else begin : g_lane
      logic [7:0] data_byte;

      always_ff @(posedge clk) begin
        data_byte <= in_data[79 - 8*LANE -: 8];
      end

      assign odu2_byte[8*g +: 8] = data_byte;
    end

    assign jc_select[g] = jc_apply && jc_group == 4'(g);
  end

endmodule
