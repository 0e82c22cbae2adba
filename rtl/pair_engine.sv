// Pair engine: demaps the ODU0 of two ODU2 streams on one time-shared datapath.
module pair_engine
  import desync_pkg::*;
#(
  parameter int unsigned TWO = 1
) (
  input  logic                        clk,
  input  logic                        rst,

  // ODU2 words from the clk domain
  input  logic [64*(TWO+1)-1:0]       odu2_word,
  input  logic [TWO:0]                odu2_toggle,

  // ODU0 words to the lanes
  output logic [64*(TWO+1)-1:0]       odu0_word,
  output logic [3*(TWO+1)-1:0]        odu0_chan,
  output logic [TWO:0]                odu0_toggle,

  // counts to the loop engines
  output logic [14*(TWO+1)-1:0]       count_cm,
  output logic [3*(TWO+1)-1:0]        count_chan,
  output logic [TWO:0]                count_toggle,

  // status
  output logic [TWO:0]                odu2_frame_lock,
  output logic [TWO:0]                odu2_mframe_lock,
  output logic [8*(TWO+1)-1:0]        odu2_lof_count,
  output logic [8*(TWO+1)-1:0]        odu2_crc_count,
  output logic [8*(TWO+1)-1:0]        odu2_range_count,
  output logic [14*8*(TWO+1)-1:0]     last_cm,
  output logic [8*(TWO+1)-1:0]        cm_seen
);

  localparam int unsigned STREAMS = TWO + 1;
  localparam logic [13:0] POSITIONS = 14'(ODU2_POSITIONS);

  initial begin
    assert (TWO < 2);
  end

  // RESET
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // SLOT
  // Stream 0 owns the even cycles and stream 1 the odd ones, for the buffer
  // ports and for the output queue alike.
  logic slot;
  logic stream;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      slot <= 1'b0;
    end else begin
      slot <= ~slot;
    end
  end

  assign stream = TWO != 0 ? slot : 1'b0;

  // CROSSING CAPTURE
  logic [63:0]        capture_word [STREAMS];
  logic [STREAMS-1:0] capture_toggle;
  logic [STREAMS-1:0] seen_toggle;

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      capture_word[s] <= odu2_word[64*s +: 64];
    end
    capture_toggle <= odu2_toggle;
  end

  // ODU2 BUFFER
  logic [5:0]  write_pointer [STREAMS];
  logic [5:0]  read_pointer [STREAMS];
  logic        slot_owned;
  logic        write_enable;
  logic        read_enable;
  logic [63:0] read_data;

  assign slot_owned = TWO != 0 || !slot;
  assign write_enable = slot_owned && !rst_q && (capture_toggle[stream] != seen_toggle[stream]);
  assign read_enable = slot_owned && !rst_q && (read_pointer[stream] != write_pointer[stream]);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      seen_toggle <= capture_toggle;
      for (int s = 0; s < STREAMS; s++) begin
        write_pointer[s] <= 6'd0;
        read_pointer[s] <= 6'd0;
      end
    end else begin
      if (write_enable) begin
        seen_toggle[stream] <= capture_toggle[stream];
        write_pointer[stream] <= write_pointer[stream] + 6'd1;
      end
      if (read_enable) begin
        read_pointer[stream] <= read_pointer[stream] + 6'd1;
      end
    end
  end

  sram_128x64 u_buffer (
    .clk   (clk),
    .ren   (read_enable),
    .raddr ({stream, read_pointer[stream]}),
    .rdata (read_data),
    .wen   (write_enable),
    .waddr ({stream, write_pointer[stream]}),
    .wdata (capture_word[stream]),
    .wmask ({64{1'b1}})
  );

  // Reads drain each half twice as fast as the clk side can fill it.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      assert (!(write_enable && write_pointer[stream] + 6'd1 == read_pointer[stream]));
    end
  end

  // BYTE ALIGNERS
  logic               read_valid;
  logic               read_stream;
  logic [63:0]        aligned_word [STREAMS];
  logic [STREAMS-1:0] aligned_lock;
  logic [STREAMS-1:0] aligned_start;
  logic [1:0]         aligned_row [STREAMS];
  logic [8:0]         aligned_column [STREAMS];
  logic [STREAMS-1:0] aligned_loss;
  logic [STREAMS-1:0] frame_lock;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_stream <= stream;
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_aligner
    byte_aligner u_aligner (
      .clk        (clk),
      .rst        (rst_q),
      .in_valid   (read_valid && read_stream == 1'(s)),
      .in_word    (read_data),
      .out_word   (aligned_word[s]),
      .out_lock   (aligned_lock[s]),
      .out_start  (aligned_start[s]),
      .out_row    (aligned_row[s]),
      .out_column (aligned_column[s]),
      .out_loss   (aligned_loss[s]),
      .frame_lock (frame_lock[s])
    );
  end

  // ALIGNED WORD
  logic        word_valid;
  logic        word_stream;
  logic [63:0] word;
  logic        word_lock;
  logic        word_start;
  logic [1:0]  word_row;
  logic [8:0]  word_column;
  logic        word_loss;
  logic [7:0]  word_mfas;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      word_valid <= 1'b0;
      word_loss <= 1'b0;
    end else begin
      word_valid <= read_valid;
      word_loss <= read_valid && aligned_loss[read_stream];
    end
  end

  always_ff @(posedge clk) begin
    word_stream <= read_stream;
    word <= aligned_word[read_stream];
    word_lock <= aligned_lock[read_stream];
    word_start <= aligned_start[read_stream];
    word_row <= aligned_row[read_stream];
    word_column <= aligned_column[read_stream];
  end

  assign word_mfas = word[15:8];

  // MULTIFRAME ALIGNMENT
  logic [7:0]         mfas_previous [STREAMS];
  logic [2:0]         mfas_current [STREAMS];
  logic [STREAMS-1:0] mfas_good;
  logic [STREAMS-1:0] mframe_lock;
  logic               start_good;
  logic               locked;
  logic               multiframe_start;
  logic               payload;

  assign start_good = word_lock && word_mfas == mfas_previous[word_stream] + 8'd1;

  always_comb begin
    if (word_start) begin
      locked = start_good && mfas_good[word_stream];
    end else begin
      locked = word_lock && mframe_lock[word_stream];
    end
  end

  assign multiframe_start = word_valid && word_start && locked && word_mfas[2:0] == 3'd0;
  assign payload = word_valid && locked && word_column >= 9'd2;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      mfas_good <= '0;
      mframe_lock <= '0;
      for (int s = 0; s < STREAMS; s++) begin
        mfas_previous[s] <= 8'd0;
        mfas_current[s] <= 3'd0;
      end
    end else if (word_valid) begin
      mframe_lock[word_stream] <= locked;
      if (word_start) begin
        mfas_good[word_stream] <= start_good;
        mfas_previous[word_stream] <= word_mfas;
        mfas_current[word_stream] <= word_mfas[2:0];
      end else if (!word_lock) begin
        mfas_good[word_stream] <= 1'b0;
      end
    end
  end

  // JUSTIFICATION CONTROL
  // Column 16 of rows 1 to 3 is byte 7 of word 1, and the frame's MFAS names
  // the ODU0 that it belongs to.
  logic [7:0]  jc1 [STREAMS];
  logic [7:0]  jc2 [STREAMS];
  logic [7:0]  jc_crc;
  logic        jc_valid;
  logic        jc_stream;
  logic [2:0]  jc_channel;
  logic [13:0] jc_cm;
  logic        jc_crc_good;

  byte_crc8 u_jc_crc (
    .data ({jc1[word_stream], jc2[word_stream]}),
    .crc  (jc_crc)
  );

  always_ff @(posedge clk) begin
    if (word_valid && locked && word_column == 9'd1) begin
      if (word_row == 2'd0) begin
        jc1[word_stream] <= word[7:0];
      end
      if (word_row == 2'd1) begin
        jc2[word_stream] <= word[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      jc_valid <= 1'b0;
    end else begin
      jc_valid <= word_valid && locked && word_column == 9'd1 && word_row == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    jc_stream <= word_stream;
    jc_channel <= mfas_current[word_stream];
    jc_cm <= {jc1[word_stream][5:0], jc2[word_stream]};
    jc_crc_good <= jc_crc == word[7:0];
  end

  logic jc_in_range;
  logic jc_accept;

  assign jc_in_range = jc_cm >= 14'(ODU2_CM_MIN) && jc_cm <= 14'(ODU2_CM_MAX);
  assign jc_accept = jc_valid && jc_crc_good && jc_in_range;

  // COUNTS AND ERRORS
  logic [7:0] lof_count [STREAMS];
  logic [7:0] crc_count [STREAMS];
  logic [7:0] range_count [STREAMS];

  always_ff @(posedge clk) begin
    if (rst_q) begin
      count_toggle <= '0;
      cm_seen <= '0;
      for (int s = 0; s < STREAMS; s++) begin
        count_cm[14*s +: 14] <= 14'd0;
        count_chan[3*s +: 3] <= 3'd0;
        lof_count[s] <= 8'd0;
        crc_count[s] <= 8'd0;
        range_count[s] <= 8'd0;
      end
    end else begin
      // Write each stream's ports at a constant offset. A variable offset is
      // written out by one netlist writer as a part-select with a negative
      // base, and simulation then reads stream 1's value as zero.
      for (int s = 0; s < STREAMS; s++) begin
        if (jc_accept && jc_stream == 1'(s)) begin
          count_cm[14*s +: 14] <= jc_cm;
          count_chan[3*s +: 3] <= jc_channel;
          count_toggle[s] <= ~count_toggle[s];
        end
      end
      if (jc_accept) begin
        cm_seen[8*jc_stream + 32'(jc_channel)] <= 1'b1;
      end
      if (jc_valid && !jc_crc_good && crc_count[jc_stream] != 8'hFF) begin
        crc_count[jc_stream] <= crc_count[jc_stream] + 8'd1;
      end
      if (jc_valid && jc_crc_good && !jc_in_range && range_count[jc_stream] != 8'hFF) begin
        range_count[jc_stream] <= range_count[jc_stream] + 8'd1;
      end
      if (word_loss && lof_count[word_stream] != 8'hFF) begin
        lof_count[word_stream] <= lof_count[word_stream] + 8'd1;
      end
    end
  end

  // ODU0 DEMAPPING
  // Each ODU0 keeps its gap 15232 - Cm (0 to 132) in place of Cm. Position j
  // is data when the accumulator (j - 1) * Cm mod 15232 is at least the gap.
  logic [13:0] cm_last [STREAMS][8];
  logic [7:0]  cm_last_valid [STREAMS];
  logic [7:0]  gap [STREAMS][8];
  logic [7:0]  gap_valid [STREAMS];
  logic [13:0] accumulator [STREAMS][8];
  logic [7:0]  data_position;
  logic [13:0] next_accumulator [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      data_position[k] = gap_valid[word_stream][k] && accumulator[word_stream][k] >= {6'd0, gap[word_stream][k]};
      if (accumulator[word_stream][k] >= {6'd0, gap[word_stream][k]}) begin
        next_accumulator[k] = accumulator[word_stream][k] - {6'd0, gap[word_stream][k]};
      end else begin
        next_accumulator[k] = POSITIONS - {6'd0, gap[word_stream][k] - accumulator[word_stream][k][7:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      for (int s = 0; s < STREAMS; s++) begin
        cm_last_valid[s] <= 8'd0;
        gap_valid[s] <= 8'd0;
        for (int k = 0; k < 8; k++) begin
          cm_last[s][k] <= 14'd0;
        end
      end
    end else begin
      if (word_valid && !locked) begin
        cm_last_valid[word_stream] <= 8'd0;
        gap_valid[word_stream] <= 8'd0;
      end else if (multiframe_start) begin
        gap_valid[word_stream] <= cm_last_valid[word_stream];
      end
      if (jc_accept) begin
        cm_last[jc_stream][jc_channel] <= jc_cm;
        cm_last_valid[jc_stream][jc_channel] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (multiframe_start) begin
      for (int k = 0; k < 8; k++) begin
        gap[word_stream][k] <= 8'(POSITIONS - cm_last[word_stream][k]);
        accumulator[word_stream][k] <= 14'd0;
      end
    end else if (payload) begin
      for (int k = 0; k < 8; k++) begin
        accumulator[word_stream][k] <= next_accumulator[k];
      end
    end
  end

  // ODU0 PACKING
  logic        pack_valid;
  logic        pack_forget;
  logic        pack_stream;
  logic [63:0] pack_word;
  logic [7:0]  pack_data;
  logic [2:0]  fill [STREAMS][8];
  logic [55:0] assembly [STREAMS][8];
  logic [63:0] hold [STREAMS][8];
  logic [7:0]  hold_full [STREAMS];
  logic [7:0]  complete;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      pack_valid <= 1'b0;
      pack_forget <= 1'b0;
    end else begin
      pack_valid <= payload;
      pack_forget <= word_valid && !locked;
    end
  end

  always_ff @(posedge clk) begin
    pack_stream <= word_stream;
    pack_word <= word;
    pack_data <= data_position;
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      complete[k] = pack_valid && pack_data[k] && fill[pack_stream][k] == 3'd7;
    end
  end

  // A stream that loses its Cm restarts on a word boundary.
  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      for (int k = 0; k < 8; k++) begin
        if (rst_q || (pack_forget && pack_stream == 1'(s))) begin
          fill[s][k] <= 3'd0;
        end else if (pack_valid && pack_stream == 1'(s) && pack_data[k]) begin
          fill[s][k] <= fill[s][k] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      for (int k = 0; k < 8; k++) begin
        if (pack_valid && pack_stream == 1'(s) && pack_data[k]) begin
          assembly[s][k] <= {assembly[s][k][47:0], pack_word[63-8*k -: 8]};
        end
        if (complete[k] && pack_stream == 1'(s)) begin
          hold[s][k] <= {assembly[s][k], pack_word[63-8*k -: 8]};
        end
      end
    end
  end

  // OUTPUT QUEUE
  // Each stream sends from its own slot, so a word stays two cycles on the
  // port and clk_d4 takes it exactly once.
  logic       send;
  logic [2:0] send_channel;

  always_comb begin
    send = 1'b0;
    send_channel = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (hold_full[stream][k]) begin
        send = slot_owned;
        send_channel = 3'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      odu0_toggle <= '0;
      for (int s = 0; s < STREAMS; s++) begin
        hold_full[s] <= 8'd0;
        odu0_chan[3*s +: 3] <= 3'd0;
        odu0_word[64*s +: 64] <= 64'd0;
      end
    end else begin
      if (send) begin
        hold_full[stream][send_channel] <= 1'b0;
      end
      for (int s = 0; s < STREAMS; s++) begin
        if (send && stream == 1'(s)) begin
          odu0_word[64*s +: 64] <= hold[s][send_channel];
          odu0_chan[3*s +: 3] <= send_channel;
          odu0_toggle[s] <= ~odu0_toggle[s];
        end
      end
      for (int k = 0; k < 8; k++) begin
        if (complete[k]) begin
          hold_full[pack_stream][k] <= 1'b1;
        end
      end
    end
  end

  // An ODU0 completes a word at most every eighth payload word, and the
  // queue sends all eight within sixteen cycles, so no hold is overwritten.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      for (int k = 0; k < 8; k++) begin
        assert (!(complete[k] && hold_full[pack_stream][k] && !(send && stream == pack_stream && send_channel == 3'(k))));
      end
    end
  end

  // STATUS
  // Frame lock is reported one cycle after the aligner's state, so that a
  // loss of frame clears it at the same edge as the multiframe lock and the
  // loss count, which follow from the aligned-word stage. A snapshot taken
  // between the two edges would otherwise hold multiframe lock without frame
  // lock, or a loss of frame not yet counted.
  logic [STREAMS-1:0] status_frame_lock;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      status_frame_lock <= '0;
    end else begin
      status_frame_lock <= frame_lock;
    end
  end

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      odu2_frame_lock[s] = status_frame_lock[s];
      odu2_mframe_lock[s] = mframe_lock[s];
      odu2_lof_count[8*s +: 8] = lof_count[s];
      odu2_crc_count[8*s +: 8] = crc_count[s];
      odu2_range_count[8*s +: 8] = range_count[s];
      for (int k = 0; k < 8; k++) begin
        last_cm[14*(8*s+k) +: 14] = cm_last[s][k];
      end
    end
  end

endmodule
