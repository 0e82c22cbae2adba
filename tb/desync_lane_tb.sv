`timescale 1ns/1ps

// The design file of a derivative names its top and size here.
`ifndef DESYNC_TOP
`define DESYNC_TOP desync
`endif
`ifndef DESYNC_GROUPS
`define DESYNC_GROUPS 6
`endif

module desync_lane_tb;

  // STREAM CONSTANTS
  localparam int GROUPS = `DESYNC_GROUPS;
  localparam int LANES = 10;                   // the widest top
  localparam int ODU2_COLUMNS = 3824;
  localparam int ODU2_FRAME = 15296;
  localparam int ODU4_ENTITIES = 15200;
  localparam int MF_CYCLES = 131720;
  localparam int MF_VALID_WORDS = 121920;
  localparam int CM4 = 14651;                  // ODU2 rate at which Cm 15,168 is exactly F0
  localparam int CM2 = 15168;
  localparam int CND = 4;                      // ODU2 residue with no weight in the loop
  localparam int IDLE = 4;                     // the ODU0 of every group that never gets a Cm
  localparam int FIRST_MFAS = 254;             // frame 2, the first JC read, has MFAS 0
  localparam longint FRAMER_START = 80;
  localparam int FIRST_OMFI = 66;
  localparam longint LINE_A = 33;              // first clk edge that samples rst_n high
  localparam longint F0 = 473726976;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [79:0] odu4_data = '0;
  logic odu4_valid = 1'b0;
  logic odu4_sof = 1'b0;
  wire [32*LANES-1:0] lane_data;
  wire [3*LANES-1:0] lane_chan;
  wire [LANES-1:0] lane_valid;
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

  // RESULTS
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 8) $display("FAIL %0.3f us: %s", $realtime / 1000.0, message);
  endfunction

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

  // CLOCKS
  real period_ns = 0.709;
  real lead_ns;
  longint clk_edges = 0;

  initial begin
    real high_ns;
    real low_ns;
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.709;
    period_ps = int'(period_ns * 1000.0);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    lead_ns = real'((period_ps - period_ps / 2) / 2) / 1000.0;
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

  always @(posedge clk) clk_edges <= clk_edges + 1;

  // The design's assertions start once both power-up resets have reached
  // every unit, since from a random start state they do not hold before.
  initial begin
    $assertoff;
    repeat (16) @(posedge clk);
    wait (presetn);
    repeat (2) @(posedge pclk);
    $asserton;
  end

  // ODU2 SOURCES
  // Every group keeps frame and multiframe lock. Each ODU0 gets Cm 15,168
  // in the frame of its slot, except ODU0 4, whose JC always carries a CRC
  // error, so it never extracts a byte. The payload is zero.
  int unsigned source_index [GROUPS];
  int source_frame [GROUPS];
  int cm_errors [GROUPS];

  // WRONG FRAME ALIGNMENT SIGNALS
  // A loss asked for starts at a frame start a few frames on, most often
  // the next, and takes five frames in a row that each have one bit of one
  // FAS byte inverted.
  bit loss_request [GROUPS];
  int wrong_left [GROUPS];             // wrong frames still to send
  int wrong_column [GROUPS];           // FAS byte inverted in this frame, -1 for none
  logic [7:0] wrong_mask [GROUPS];
  int losses_sent [GROUPS];            // fifth wrong signals sent
  int loss_sent_frame [GROUPS];

  function automatic void next_frame(int g);
    wrong_column[g] = -1;
    if (wrong_left[g] == 0 && loss_request[g] && $urandom_range(3, 0) != 0) begin
      loss_request[g] = 1'b0;
      wrong_left[g] = 5;
    end
    if (wrong_left[g] > 0) begin
      wrong_column[g] = int'($urandom_range(5, 0));
      wrong_mask[g] = 8'h01 << $urandom_range(7, 0);
      wrong_left[g]--;
    end
  endfunction

  function automatic logic [7:0] odu2_byte(int g);
    int unsigned row;
    int unsigned column;
    int mfas;
    logic [7:0] jc [3];
    logic [7:0] value;
    if (source_index[g] == 0) next_frame(g);
    row = source_index[g] / ODU2_COLUMNS;
    column = source_index[g] % ODU2_COLUMNS;
    mfas = (FIRST_MFAS + source_frame[g]) % 256;
    jc[0] = {2'b00, 6'(CM2 >> 8)};
    jc[1] = 8'(CM2);
    jc[2] = crc8(jc[0], jc[1]) ^ (mfas % 8 == IDLE ? 8'h40 : 8'h00);
    value = 8'h00;
    if (row == 0 && column < 3) value = 8'hF6;
    else if (row == 0 && column < 6) value = 8'h28;
    else if (row == 0 && column == 6) value = 8'(mfas);
    else if (column == 15 && row < 3) value = jc[row];
    if (row == 0 && int'(column) == wrong_column[g]) value ^= wrong_mask[g];
    if (row == 0 && column == 5 && wrong_column[g] >= 0 && wrong_left[g] == 0) begin
      losses_sent[g]++;
      loss_sent_frame[g] = source_frame[g];
    end
    if (column == 15 && row == 2 && mfas % 8 == IDLE) cm_errors[g]++;
    source_index[g]++;
    if (source_index[g] == ODU2_FRAME) begin
      source_index[g] = 0;
      source_frame[g]++;
    end
    return value;
  endfunction

  // ODU4 FRAMER
  // Paced to 121,920 valid words in every 131,720 clk cycles, so the ODU4
  // residue is zero. Lock comes with the OMFI of the third frame, so every
  // group's ODU4 JC is taken and extraction starts at OMFI 0.
  int frame_omfi = FIRST_OMFI;
  int frame_row = 0;
  int frame_word = 0;
  int pace = 0;
  bit extracting = 1'b0;
  int lane_byte [GROUPS];
  bit entity_data [GROUPS];

  function automatic logic [7:0] group_byte(int g);
    if (lane_byte[g] % 8 == 0) entity_data[g] = ((lane_byte[g] / 8 + 1) * CM4) % ODU4_ENTITIES < CM4;
    lane_byte[g]++;
    if (!extracting || !entity_data[g]) return 8'h00;
    return odu2_byte(g);
  endfunction

  function automatic logic [7:0] overhead_byte(int lane);
    logic [7:0] jc [6];
    int g;
    if (frame_row == 3) return lane == 1 ? 8'(frame_omfi) : 8'h00;
    g = frame_omfi - 70;
    if (g < 0 || g >= GROUPS) return 8'h00;
    jc[0] = {2'b00, 6'(CM4 >> 8)};
    jc[1] = 8'(CM4);
    jc[2] = crc8(jc[0], jc[1]);
    jc[3] = 8'(CND);
    jc[4] = 8'h00;
    jc[5] = crc8(jc[3], jc[4]);
    return lane == 1 ? jc[frame_row] : jc[3 + frame_row];
  endfunction

  function automatic void drive_word();
    logic [79:0] data;
    int g;
    pace += MF_VALID_WORDS;
    if (pace < MF_CYCLES) begin
      odu4_valid = 1'b0;
      odu4_sof = 1'b0;
      return;
    end
    pace -= MF_CYCLES;
    if (frame_row == 0 && frame_word == 0 && frame_omfi == 0) begin
      extracting = 1'b1;
      for (int group = 0; group < GROUPS; group++) lane_byte[group] = 0;
    end
    for (int lane = 0; lane < 10; lane++) begin
      g = (lane + 8) % 10;
      if (frame_word == 0 && lane < 2) data[79 - 8 * lane -: 8] = overhead_byte(lane);
      else if (frame_word == 380 && lane >= 2) data[79 - 8 * lane -: 8] = 8'h00;
      else if (g < GROUPS) data[79 - 8 * lane -: 8] = group_byte(g);
      else data[79 - 8 * lane -: 8] = 8'h00;
    end
    odu4_data = data;
    odu4_valid = 1'b1;
    odu4_sof = frame_row == 0 && frame_word == 0;
    frame_word++;
    if (frame_word == 381) begin
      frame_word = 0;
      frame_row++;
      if (frame_row == 4) begin
        frame_row = 0;
        frame_omfi = (frame_omfi + 1) % 80;
      end
    end
  endfunction

  // Inputs change midway between the falling and the rising edge.
  bit framer_on = 1'b0;
  longint reset_from = 0;              // a later line reset, edges that sample rst_n low
  longint reset_until = 0;

  always @(negedge clk) begin
    longint next;
    #(lead_ns);
    next = clk_edges + 1;
    rst_n = next >= LINE_A && !(next >= reset_from && next < reset_until);
    if (framer_on && next >= FRAMER_START) drive_word();
  end

  // OUTPUT MONITOR
  // East outputs change at clk_d4 edges (A+3+4n), so they are taken once
  // per clk_d4 cycle. In the window every channel's sends are counted
  // against the carries that its frequency words give.
  longint frequency [8*GROUPS];
  longint sends [8*GROUPS];
  real expected [8*GROUPS];
  bit measuring = 1'b0;
  int wrong_words = 0;

  always @(negedge clk) begin
    if (clk_edges >= LINE_A + 8 && (clk_edges - LINE_A - 7) % 4 == 0) begin
      if (freq_valid === 1'b1) begin
        if (freq_chan >= 8 * GROUPS || freq_chan % 8 == IDLE || freq_word != 32'(F0)) wrong_words++;
        if (freq_chan < 8 * GROUPS) frequency[freq_chan] = longint'(freq_word);
      end
      if (measuring) begin
        for (int c = 0; c < 8 * GROUPS; c++) expected[c] += real'(frequency[c]) / 4294967296.0;
        for (int l = 0; l < GROUPS; l++) begin
          if (lane_valid[l] === 1'b1) sends[8 * l + int'(lane_chan[3 * l +: 3])]++;
        end
      end
    end
  end

  // APB
  task automatic apb_transfer(logic [11:0] address, bit write, logic [31:0] value, output logic [31:0] data);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = value;
    @(negedge pclk);
    penable = 1'b1;
    @(posedge pclk);
    if (pready !== 1'b1 || pslverr !== 1'b0) fail($sformatf("transfer to %03h: pready %b, pslverr %b", address, pready, pslverr));
    data = prdata;
    #1.0;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] data;
    apb_transfer(address, 1'b1, value, data);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    apb_transfer(address, 1'b0, 32'h0, data);
  endtask

  task automatic wait_frame(int frame);
    for (int g = 0; g < GROUPS; g++) while (source_frame[g] < frame) #(500.0);
  endtask

  // ALIGNED DUES
  // Every NCO of every lane starts from zero in one cycle and stays on F0,
  // so all running channels of a lane are due in the same cycle. Channel 4
  // is enabled but never runs, and the round robin serves channels 0 to 3
  // ahead of 5 in every burst, so each due of channel 5 waits four cycles
  // in its backlog. Every channel must still send exactly its carries.
  task automatic enable_all();
    logic [31:0] data;
    for (int r = 0; r < 3; r++) begin
      data = '0;
      for (int b = 0; b < 32; b++) if (32 * r + b < 8 * GROUPS) data[b] = 1'b1;
      if (32 * r < 8 * GROUPS) reg_write(12'h010 + 12'(4 * r), data);
    end
  endtask

  task automatic test_aligned_dues();
    logic [31:0] data;
    longint deviation;
    longint largest;
    int checked;
    enable_all();
    reg_write(12'h024, 32'h0010_0010);
    framer_on = 1'b1;

    // data from frame 10, the multiframe after the last JC
    wait_frame(11);
    for (int c = 0; c < 8 * GROUPS; c++) begin
      sends[c] = 0;
      expected[c] = 0.0;
    end
    measuring = 1'b1;
    #(20.0 * 1000.0);
    measuring = 1'b0;

    checked = 0;
    largest = 0;
    for (int c = 0; c < 8 * GROUPS; c++) begin
      if (c % 8 == IDLE) begin
        if (sends[c] != 0) fail($sformatf("channel %0d sent %0d half-words without a Cm", c, sends[c]));
        continue;
      end
      checked++;
      deviation = sends[c] - longint'(expected[c]);
      if (deviation > largest || -deviation > largest) largest = deviation < 0 ? -deviation : deviation;
      if (deviation < -2 || deviation > 2) fail($sformatf("channel %0d sent %0d half-words where its frequency words give %0.1f", c, sends[c], expected[c]));
    end
    if (wrong_words != 0) fail($sformatf("bench: %0d frequency words other than F0 or for an idle channel", wrong_words));

    // lane errors after a snapshot that covers the window
    #(3.0 * 1000.0);
    for (int g = 0; g < GROUPS; g++) begin
      reg_read(12'h0C0 + 12'(4 * g), data);
      if (data != 0) fail($sformatf("LANE_ERR[%0d] reads %0d overflows and %0d underflows", g, data[15:0], data[31:16]));
      reg_read(12'h080 + 12'(4 * g), data);
      if (data[15:8] != 8'(cm_errors[g] > 255 ? 255 : cm_errors[g]) && data[15:8] != 8'(cm_errors[g] - 1))
        fail($sformatf("ODU2_ERR[%0d] reads %0d JC CRC errors, %0d sent", g, data[15:8], cm_errors[g]));
    end
    $display("CHECK aligned dues: %0d channels within %0d half-words of their %0.1f carries in 20 us, channel %0d of every lane idle: %0s",
             checked, largest, expected[0], IDLE, failures == 0 ? "pass" : "fail");
  endtask

  // LINE RESET WITHOUT TRAFFIC
  // No ODU4 word ever arrives. Every channel is enabled under START 1 when
  // a line reset of 1 us starts, so the configuration handshake waits for
  // its end, and its first capture loads the enables in the clk_d4 cycle
  // in which every unit has just left the reset. No lane may send, and
  // none may count an underflow.
  task automatic test_reset_idle();
    logic [31:0] data;
    longint sent;
    longint release_edge;
    enable_all();
    reg_write(12'h024, 32'h0001_0010);
    #(3.0 * 1000.0);
    reset_from = clk_edges + 10;
    reset_until = reset_from + 1410;
    release_edge = reset_until;
    sent = 0;
    while (clk_edges < release_edge + 14100) begin
      @(negedge clk);
      for (int l = 0; l < GROUPS; l++) if (lane_valid[l] === 1'b1) sent++;
    end
    if (sent != 0) fail($sformatf("lanes sent in %0d clk cycles of the 10 us after a line reset, though no word arrived", sent));
    #(3.0 * 1000.0);
    for (int g = 0; g < GROUPS; g++) begin
      reg_read(12'h0C0 + 12'(4 * g), data);
      if (data != 0) fail($sformatf("LANE_ERR[%0d] reads %0d overflows and %0d underflows after a line reset without traffic", g, data[15:0], data[31:16]));
    end
    $display("CHECK reset idle: no lane sent in the 10 us after a line reset of 1 us with every channel enabled under START 1: %0s",
             failures == 0 ? "pass" : "fail");
  endtask

  // LOCK READS
  // Every group loses frame and relocks again and again, while ODU2_LOCK is
  // read back to back. Each loss comes from five wrong signals, so the group
  // must stay in frame until the fifth and relock within four frames of it.
  // No read may show multiframe lock without frame lock, and once a read has
  // shown a group out of frame after its k-th loss, ODU2_ERR of that group
  // must count at least k losses from then on. Each group starts a fraction
  // of a frame after the one before, so the losses of different groups fall
  // in different snapshots.
  localparam int LOCK_LOSSES = (320 + GROUPS - 1) / GROUPS;   // per group

  typedef enum {LOCKING, BURST, DONE} loss_state_t;

  task automatic test_lock_reads();
    logic [31:0] data;
    int lock_reads = 0;
    int error_reads = 0;
    int lock_errors = 0;
    int count_errors = 0;
    int faulty_losses = 0;             // losses that showed either fault
    loss_state_t state [GROUPS];
    int losses_seen [GROUPS];
    int lock_due [GROUPS];             // source frame by which the group must be locked
    bit flagged [GROUPS];              // this loss has shown a fault
    int pending [$];                   // groups whose count is read next
    int round = 0;
    int counted;
    bit running;
    bit frame;
    bit multiframe;

    for (int g = 0; g < GROUPS; g++) begin
      source_index[g] = g * (ODU2_FRAME / GROUPS);
      state[g] = LOCKING;
      losses_seen[g] = 0;
      lock_due[g] = 8;
      flagged[g] = 1'b0;
    end
    framer_on = 1'b1;

    running = 1'b1;
    while (running) begin
      // an idle cycle now and then moves the reads against the snapshots
      if ($urandom_range(15, 0) == 0) @(negedge pclk);
      reg_read(12'h038, data);
      lock_reads++;

      running = 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        frame = data[g];
        multiframe = data[16 + g];
        if (multiframe && !frame) begin
          lock_errors++;
          if (!flagged[g]) faulty_losses++;
          flagged[g] = 1'b1;
          fail($sformatf("ODU2_LOCK reads %08h, multiframe lock of group %0d without frame lock", data, g));
        end

        case (state[g])
          LOCKING: begin
            if (frame && multiframe) begin
              if (losses_seen[g] == LOCK_LOSSES) begin
                state[g] = DONE;
              end else begin
                state[g] = BURST;
                flagged[g] = 1'b0;
                loss_request[g] = 1'b1;
              end
            end else if (source_frame[g] > lock_due[g]) begin
              fail($sformatf("group %0d not in frame and multiframe lock by frame %0d after %0d losses", g, lock_due[g], losses_seen[g]));
              state[g] = DONE;
            end
          end
          BURST: begin
            if (!frame) begin
              losses_seen[g]++;
              if (losses_seen[g] > losses_sent[g]) fail($sformatf("group %0d out of frame before its fifth wrong signal", g));
              lock_due[g] = source_frame[g] + 4;
              state[g] = LOCKING;
              pending.push_back(g);
            end else if (losses_sent[g] > losses_seen[g] && source_frame[g] > loss_sent_frame[g] + 1) begin
              fail($sformatf("group %0d still in frame a frame after its fifth wrong signal", g));
              state[g] = DONE;
            end
          end
          default: ;
        endcase
        if (state[g] != DONE) running = 1'b1;
      end

      // the count of a new loss at once, else each group's in turn
      counted = -1;
      if (pending.size() != 0) begin
        counted = pending.pop_front();
      end else if (lock_reads % 4 == 0) begin
        counted = round;
        round = (round + 1) % GROUPS;
      end
      if (counted >= 0) begin
        reg_read(12'h080 + 12'(4 * counted), data);
        error_reads++;
        if (data[7:0] < 8'(losses_seen[counted])) begin
          count_errors++;
          if (!flagged[counted]) faulty_losses++;
          flagged[counted] = 1'b1;
          fail($sformatf("ODU2_ERR[%0d] counts %0d losses of frame after ODU2_LOCK showed loss %0d", counted, data[7:0], losses_seen[counted]));
        end
        if (data[7:0] > 8'(losses_sent[counted]))
          fail($sformatf("ODU2_ERR[%0d] counts %0d losses of frame, %0d sent", counted, data[7:0], losses_sent[counted]));
      end
    end

    // every loss counted once, after a snapshot taken since the last one
    #(3.0 * 1000.0);
    for (int g = 0; g < GROUPS; g++) begin
      reg_read(12'h080 + 12'(4 * g), data);
      if (losses_sent[g] != LOCK_LOSSES || losses_seen[g] != LOCK_LOSSES || data[7:0] != 8'(LOCK_LOSSES))
        fail($sformatf("group %0d: %0d losses sent, %0d seen in ODU2_LOCK, %0d counted, %0d expected", g, losses_sent[g], losses_seen[g], data[7:0], LOCK_LOSSES));
    end
    $display("CHECK lock reads: %0d losses of frame in %0d groups, %0d ODU2_LOCK and %0d ODU2_ERR reads, %0d reads of multiframe lock without frame lock and %0d counts behind the losses read, in %0d losses: %0s",
             LOCK_LOSSES * GROUPS, GROUPS, lock_reads, error_reads, lock_errors, count_errors, faulty_losses, failures == 0 ? "pass" : "fail");
  endtask

  // SCAN PORTS
  // The chains are stitched in the layout, so in the RTL every scan_out bit
  // is tied low (the specification's Scan section and the Interface's port
  // table). scan_out must read 0, neither high nor unknown, at every falling
  // edge of clk and pclk from the end of the first line reset on: in
  // function with the lanes sending and scan_in changing, with scan_en high,
  // and with test_mode high and every clock gate open. A four-state
  // simulator reads a port without a driver as unknown. A two-state one
  // starts it at zero, so there the run must start every variable at random
  // (the sign-off configurations ask for that, with a pinned seed).
  bit scan_watch = 1'b0;
  int scan_samples = 0;
  int scan_faults = 0;
  int scan_lane_words = 0;             // lane words sent while scan_out is watched in function

  task automatic scan_sample();
    if (!scan_watch) return;
    scan_samples++;
    if (scan_out !== 16'h0000) begin
      scan_faults++;
      fail($sformatf("scan_out reads %b (test_mode %b, scan_en %b)", scan_out, test_mode, scan_en));
    end
  endtask

  always @(negedge clk) begin
    scan_sample();
    if (scan_watch && !scan_en && !test_mode)
      for (int l = 0; l < GROUPS; l++) if (lane_valid[l] === 1'b1) scan_lane_words++;
  end
  always @(negedge pclk) scan_sample();

  task automatic test_scan_ports();
    enable_all();
    reg_write(12'h024, 32'h0010_0010);
    framer_on = 1'b1;
    wait (clk_edges >= LINE_A + 32);
    scan_watch = 1'b1;

    // function: lanes run from frame 10, scan_in changes at every clk edge
    fork
      begin
        while (scan_watch) begin
          @(negedge clk);
          #(lead_ns);
          scan_in = 16'($urandom);
        end
      end
    join_none
    wait_frame(11);
    #(2.0 * 1000.0);
    if (scan_lane_words == 0) fail("bench: no lane sent in function, so scan_out was watched without traffic");

    // scan_en high in function clocking, then test_mode high as in shift
    @(negedge clk);
    #(lead_ns);
    scan_en = 1'b1;
    #(1.0 * 1000.0);
    @(negedge clk);
    #(lead_ns);
    test_mode = 1'b1;
    #(1.0 * 1000.0);
    scan_watch = 1'b0;
    $display("CHECK scan ports: scan_out read %0d times over function (%0d lane words), scan_en high and test_mode high, %0d reads not 0: %0s",
             scan_samples, scan_lane_words, scan_faults, failures == 0 ? "pass" : "fail");
  endtask

  // MAIN
  initial begin
    string test_name;
    real watchdog_us;
    test_name = "aligned_dues";
    void'($value$plusargs("test=%s", test_name));
    for (int g = 0; g < GROUPS; g++) begin
      source_index[g] = 0;
      source_frame[g] = 0;
      cm_errors[g] = 0;
      lane_byte[g] = 0;
      entity_data[g] = 1'b0;
      loss_request[g] = 1'b0;
      wrong_left[g] = 0;
      wrong_column[g] = -1;
      wrong_mask[g] = 8'h00;
      losses_sent[g] = 0;
      loss_sent_frame[g] = 0;
    end
    for (int c = 0; c < 8 * GROUPS; c++) frequency[c] = F0;
    watchdog_us = test_name == "lock_reads" ? 200.0 + 150.0 * LOCK_LOSSES : 400.0;
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: still running after %0.0f us", watchdog_us));
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge pclk);
    if (test_name == "aligned_dues") test_aligned_dues();
    else if (test_name == "reset_idle") test_reset_idle();
    else if (test_name == "lock_reads") test_lock_reads();
    else if (test_name == "scan_ports") test_scan_ports();
    else fail($sformatf("unknown test %s", test_name));
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
