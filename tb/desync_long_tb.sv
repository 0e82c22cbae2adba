`timescale 1ns/1ps

// The design file of a derivative names its top here.
`ifndef DESYNC_TOP
`define DESYNC_TOP desync
`endif

module desync_long_tb;

  // STREAM CONSTANTS
  localparam int GROUPS = 6;
  localparam int LANES = 10;                   // the widest top; lanes are not judged here
  localparam int ODU2_COLUMNS = 3824;
  localparam int ODU2_FRAME = 15296;
  localparam int ODU4_ENTITIES = 15200;
  localparam int CM4 = 14800;                  // the highest valid ODU4 Cm, so the ODU2 come fastest
  localparam int LOF_CYCLE = 6 * ODU2_FRAME + 16;
  localparam int LOF_CYCLES = 65;
  localparam int LATE_START = 8;               // first error frame of the second stream of a pair
  localparam longint FRAMER_START = 80;
  localparam int FIRST_OMFI = 66;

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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // RESULTS
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("FAIL %0.3f us: %s", $realtime / 1000.0, message);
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

  // ODU2 SOURCES
  // Groups 0 and 1 repeat a cycle of two frames with the frame alignment
  // signal and four without, then 16 filler bytes, so every cycle gives one
  // loss of frame and the next signal is found right after it. Groups 2 to
  // 5 keep frame and multiframe lock and send an errored JC in every frame.
  int unsigned source_byte_index [GROUPS];   // byte within the frame or the loss cycle
  int source_frame [GROUPS];
  int source_cycles [GROUPS];                // loss cycles completed
  logic [7:0] source_jc [GROUPS][3];
  bit source_range_error [GROUPS];
  int range_frames [GROUPS];                 // JCs with a Cm out of range sent in lock
  int crc_frames [GROUPS];                   // JCs with a CRC error sent in lock

  function automatic void frame_jc(int g);
    int frame;
    bit range_error;
    int cm;
    logic [7:0] jc1;
    logic [7:0] jc2;
    frame = source_frame[g];

    // even groups err from the first frame, odd ones start late with the other kind
    if (g == 2 || g == 3) range_error = g == 2 || frame >= LATE_START;
    else range_error = g == 5 && frame < LATE_START;
    cm = range_error ? (frame % 2 == 0 ? 15099 : 15233) : 15168;
    jc1 = {2'b00, 6'(cm >> 8)};
    jc2 = cm[7:0];
    source_jc[g][0] = jc1;
    source_jc[g][1] = jc2;
    source_jc[g][2] = crc8(jc1, jc2) ^ (range_error ? 8'h00 : 8'h40);
    source_range_error[g] = range_error;
  endfunction

  function automatic logic [7:0] lof_byte(int g);
    int unsigned index;
    int unsigned column;
    logic [7:0] value;
    index = source_byte_index[g];
    value = 8'h00;
    if (source_cycles[g] < LOF_CYCLES && index < 6 * ODU2_FRAME) begin
      column = index % ODU2_FRAME;
      if (column < 3) value = column == 0 && index >= 2 * ODU2_FRAME ? 8'hF7 : 8'hF6;
      else if (column < 6) value = 8'h28;
    end
    index++;
    if (index == LOF_CYCLE) begin
      index = 0;
      source_cycles[g]++;
    end
    source_byte_index[g] = index;
    return value;
  endfunction

  function automatic logic [7:0] error_byte(int g);
    int unsigned index;
    int unsigned row;
    int unsigned column;
    logic [7:0] value;
    index = source_byte_index[g];
    if (index == 0) frame_jc(g);
    row = index / ODU2_COLUMNS;
    column = index % ODU2_COLUMNS;
    value = 8'h00;
    if (row == 0 && column < 3) value = 8'hF6;
    else if (row == 0 && column < 6) value = 8'h28;
    else if (row == 0 && column == 6) value = 8'(source_frame[g]);
    else if (column == 15 && row < 3) value = source_jc[g][row];

    // the JCs of the first two frames come before multiframe lock
    if (column == 15 && row == 2 && source_frame[g] >= 2) begin
      if (source_range_error[g]) range_frames[g]++;
      else crc_frames[g]++;
    end

    index++;
    if (index == ODU2_FRAME) begin
      index = 0;
      source_frame[g]++;
    end
    source_byte_index[g] = index;
    return value;
  endfunction

  // ODU4 FRAMER
  // Valid in every cycle from FIRST_OMFI on. Lock comes with the OMFI of the
  // third frame, so the JCs of OMFI 70 to 75 are taken and every group
  // extracts from the multiframe that starts at OMFI 0.
  int frame_omfi = FIRST_OMFI;
  int frame_row = 0;
  int frame_word = 0;
  bit extracting = 1'b0;
  int lane_byte [GROUPS];
  bit entity_data [GROUPS];

  function automatic logic [7:0] group_byte(int g);
    if (lane_byte[g] % 8 == 0) entity_data[g] = ((lane_byte[g] / 8 + 1) * CM4) % ODU4_ENTITIES < CM4;
    lane_byte[g]++;
    if (!extracting || !entity_data[g]) return 8'h00;
    return g < 2 ? lof_byte(g) : error_byte(g);
  endfunction

  function automatic logic [7:0] overhead_byte(int lane);
    logic [7:0] jc1;
    logic [7:0] jc2;
    int g;
    if (frame_row == 3) return lane == 1 ? 8'(frame_omfi) : 8'h00;
    g = frame_omfi - 70;
    if (g < 0 || g >= GROUPS) return 8'h00;
    jc1 = {2'b00, 6'(CM4 >> 8)};
    jc2 = 8'(CM4);
    if (lane == 0) return frame_row == 2 ? crc8(8'h00, 8'h00) : 8'h00;
    if (frame_row == 0) return jc1;
    if (frame_row == 1) return jc2;
    return crc8(jc1, jc2);
  endfunction

  function automatic void drive_word();
    logic [79:0] data;
    int g;
    if (frame_row == 0 && frame_word == 0) begin
      if (frame_omfi == 0) begin
        extracting = 1'b1;
        for (int group = 0; group < GROUPS; group++) lane_byte[group] = 0;
      end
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
  always @(negedge clk) begin
    #(lead_ns);
    rst_n = clk_edges + 1 > 32;
    if (clk_edges + 1 >= FRAMER_START) drive_word();
  end

  // APB
  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = address;
    @(negedge pclk);
    penable = 1'b1;
    @(posedge pclk);
    if (pready !== 1'b1 || pslverr !== 1'b0) fail($sformatf("read of %03h: pready %b, pslverr %b", address, pready, pslverr));
    data = prdata;
    #1.0;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // ODU2_ERR of group g against its expected fields
  task automatic check_errors(int g, int lof, int crc, int range, string label);
    logic [31:0] data;
    reg_read(12'h080 + 12'(4 * g), data);
    if (data[7:0] != 8'(lof)) fail($sformatf("%s: ODU2_ERR[%0d] losses of frame reads %0d, expected %0d", label, g, data[7:0], lof));
    if (data[15:8] != 8'(crc)) fail($sformatf("%s: ODU2_ERR[%0d] CRC errors reads %0d, expected %0d", label, g, data[15:8], crc));
    if (data[23:16] != 8'(range)) fail($sformatf("%s: ODU2_ERR[%0d] range errors reads %0d, expected %0d", label, g, data[23:16], range));
    if (data[31:24] != 0) fail($sformatf("%s: ODU2_ERR[%0d] reserved bits %08h", label, g, data));
  endtask

  function automatic int saturated(int count);
    return count > 255 ? 255 : count;
  endfunction

  // waits for row 1 of groups 2 to 5, half a frame clear of their JCs
  task automatic wait_error_frame(int frame);
    while (source_frame[2] < frame || source_byte_index[2] >= ODU2_COLUMNS) #(500.0);
  endtask

  task automatic check_error_groups(string label);
    check_errors(2, 0, 0, saturated(range_frames[2]), label);
    check_errors(3, 0, saturated(crc_frames[3]), saturated(range_frames[3]), label);
    check_errors(4, 0, saturated(crc_frames[4]), 0, label);
    check_errors(5, 0, saturated(crc_frames[5]), saturated(range_frames[5]), label);
  endtask

  // waits until group g is at frame 3 of the loss cycle after the given one,
  // two frames clear of the losses on either side
  task automatic wait_cycle(int g, int cycles);
    while (source_cycles[g] < cycles || source_byte_index[g] < 3 * ODU2_FRAME) #(1000.0);
  endtask

  // MAIN
  initial begin
    logic [31:0] data;
    string test_name;
    if ($value$plusargs("test=%s", test_name) && test_name != "counters") begin
      fail($sformatf("unknown test %s", test_name));
      $display("BENCH FAIL");
      $finish;
    end
    for (int g = 0; g < GROUPS; g++) begin
      source_byte_index[g] = 0;
      source_frame[g] = 0;
      source_cycles[g] = 0;
      source_range_error[g] = 1'b0;
      range_frames[g] = 0;
      crc_frames[g] = 0;
      lane_byte[g] = 0;
      entity_data[g] = 1'b0;
    end
    fork
      begin
        #(5000.0 * 1000.0);
        fail("watchdog: still running after 5000 us");
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge pclk);

    // ODU4 lock and the errored JCs of groups 2 to 5 while the losses begin
    wait_cycle(0, 1);
    reg_read(12'h030, data);
    if (data[1:0] != 2'b11 || data[31:16] != 0) fail($sformatf("LINE_STATUS reads %08h, expected ODU4 lock without losses of multiframe", data));
    reg_read(12'h038, data);
    if (data[5:2] != 4'hF || data[21:18] != 4'hF) fail($sformatf("ODU2_LOCK reads %08h, expected frame and multiframe lock of groups 2 to 5", data));
    check_errors(0, 1, 0, 0, "after one loss cycle");
    check_errors(1, 1, 0, 0, "after one loss cycle");

    // error counts on the way up, and with the first stream of each pair
    // saturated while the second is not
    wait_error_frame(130);
    check_error_groups("in frame 130");
    wait_error_frame(259);
    check_error_groups("in frame 259");

    // the loss count through 64, where a seventh bit is first needed
    wait_cycle(0, 63);
    check_errors(0, 63, 0, 0, "after 63 loss cycles");
    check_errors(1, 63, 0, 0, "after 63 loss cycles");
    check_error_groups("after 63 loss cycles");
    wait_cycle(0, 64);
    check_errors(0, 64, 0, 0, "after 64 loss cycles");
    check_errors(1, 64, 0, 0, "after 64 loss cycles");

    // the last loss, then every count at its end value
    while (source_cycles[0] < LOF_CYCLES || source_cycles[1] < LOF_CYCLES) #(1000.0);
    #(20.0 * 1000.0);
    if (source_frame[3] < LATE_START + 260) fail($sformatf("bench: group 3 sent only %0d frames", source_frame[3]));
    for (int g = 0; g < 2; g++) check_errors(g, LOF_CYCLES, 0, 0, "at the end");
    check_error_groups("at the end");
    reg_read(12'h030, data);
    if (data[1:0] != 2'b11 || data[31:16] != 0) fail($sformatf("LINE_STATUS reads %08h at the end", data));
    $display("CHECK counters: %0d losses of frame on groups 0 and 1, %0d and %0d JCs out of range on groups 2 and 3, %0d and %0d with a CRC error on groups 4 and 5: %0s",
             LOF_CYCLES, range_frames[2], range_frames[3], crc_frames[4], crc_frames[5], failures == 0 ? "pass" : "fail");
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
