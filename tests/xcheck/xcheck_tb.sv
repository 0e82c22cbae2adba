`timescale 1ps / 1ps
// Four-state run that fails on any unknown control output after reset.
`ifndef XCHECK_TOP
`define XCHECK_TOP desync
`endif

module xcheck_tb;

  parameter int GROUPS = 6;

  localparam int CLK_PERIOD = 709;
  localparam int CLK_HIGH = 354;
  localparam int PCLK_PERIOD = 10000;
  localparam int LINE_RESET = 64;       // clk cycles, twice the minimum
  localparam int LINE_RELEASE = 32;     // clk cycles from the release to the end of the reset pipelines
  localparam int CONTROL_RESET = 8;     // pclk cycles, twice the minimum
  localparam int REPORT_LIMIT = 10;

  int seed = 1;
  int run_cycles = 400000;              // at most, until every lane and the frequency bus have sent
  int after_cycles = 20000;             // after each reset of one side alone

  // DESIGN
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [79:0] odu4_data;
  logic odu4_valid;
  logic odu4_sof;
  logic [32*GROUPS-1:0] lane_data;
  logic [3*GROUPS-1:0] lane_chan;
  logic [GROUPS-1:0] lane_valid;
  logic [6:0] freq_chan;
  logic [31:0] freq_word;
  logic freq_valid;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  `XCHECK_TOP dut (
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
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   ()
  );

  // CLOCKS
  always begin
    #(CLK_PERIOD - CLK_HIGH) clk = 1'b1;
    #(CLK_HIGH) clk = 1'b0;
  end

  always begin
    #(PCLK_PERIOD / 2) pclk = 1'b1;
    #(PCLK_PERIOD / 2) pclk = 1'b0;
  end

  // OUTPUT CHECKS
  // Outputs are read in the low phase of their clock. The line outputs are
  // judged from the end of the first line reset, 32 clk cycles after its
  // release, and the control outputs from the end of the first control
  // reset. From an unknown start the divider count stays unknown until the
  // release loads it, so a netlist has no known divided clock edge before.
  // Both are then judged to the end, later resets included.
  bit line_checked = 1'b0;
  bit control_checked = 1'b0;
  int unknowns = 0;
  int lane_words = 0;
  int lane_seen [GROUPS];
  int freq_words = 0;
  int reads = 0;

  task automatic unknown(input string what);
    if (unknowns < REPORT_LIMIT) begin
      $display("UNKNOWN %s at %0t", what, $time);
    end
    unknowns++;
  endtask

  always @(negedge clk) begin
    if (line_checked) begin
      if ($isunknown(lane_valid)) begin
        unknown($sformatf("lane_valid %b", lane_valid));
      end
      if ($isunknown(freq_valid)) begin
        unknown("freq_valid");
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (lane_valid[g] === 1'b1) begin
          lane_words++;
          lane_seen[g]++;
          if ($isunknown(lane_data[32*g +: 32]) || $isunknown(lane_chan[3*g +: 3])) begin
            unknown($sformatf("lane %0d data or channel with lane_valid", g));
          end
        end
      end
      if (freq_valid === 1'b1) begin
        freq_words++;
        if ($isunknown(freq_chan) || $isunknown(freq_word)) begin
          unknown("freq_chan or freq_word with freq_valid");
        end
      end
    end
  end

  always @(negedge pclk) begin
    if (control_checked) begin
      if ($isunknown(pready)) begin
        unknown("pready");
      end
      if ($isunknown(pslverr)) begin
        unknown("pslverr");
      end
      if (psel && penable && pready === 1'b1 && !pwrite) begin
        reads++;
        if ($isunknown(prdata)) begin
          unknown($sformatf("prdata of a read of 0x%03x", paddr));
        end
      end
    end
  end

  // APB
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(posedge pclk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < 16);
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // LINE INPUT
  line_source #(
    .GROUPS (GROUPS)
  ) u_source (
    .clk        (clk),
    .odu4_data  (odu4_data),
    .odu4_valid (odu4_valid),
    .odu4_sof   (odu4_sof)
  );

  task automatic line_reset(input int cycles);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (LINE_RELEASE) @(posedge clk);
    line_checked = 1'b1;
  endtask

  task automatic control_reset(input int cycles);
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    repeat (cycles) @(posedge pclk);
    #1;
    presetn = 1'b1;
    control_checked = 1'b1;
  endtask

  // Every register is read before the writes, so that reset values are read
  // back too.
  task automatic register_traffic();
    apb_access(1'b0, 12'h000, '0);
    apb_access(1'b0, 12'h004, '0);
    apb_access(1'b0, 12'h010, '0);
    apb_access(1'b0, 12'h014, '0);
    apb_access(1'b0, 12'h018, '0);
    apb_access(1'b0, 12'h020, '0);
    apb_access(1'b0, 12'h024, '0);
    apb_access(1'b1, 12'h010, '1);
    apb_access(1'b1, 12'h014, '1);
    apb_access(1'b1, 12'h018, '1);
    apb_access(1'b0, 12'h010, '0);
    apb_access(1'b1, 12'h020, 32'h00FC_200B);
    apb_access(1'b0, 12'h020, '0);
    apb_access(1'b0, 12'h030, '0);
    apb_access(1'b0, 12'h034, '0);
    apb_access(1'b0, 12'h038, '0);
    for (int g = 0; g < GROUPS; g++) begin
      apb_access(1'b0, 12'h040 + 12'(4 * g), '0);
      apb_access(1'b0, 12'h080 + 12'(4 * g), '0);
      apb_access(1'b0, 12'h0C0 + 12'(4 * g), '0);
    end
    apb_access(1'b0, 12'h100 + 12'($urandom_range(0, 8 * GROUPS - 1) * 4), '0);
    apb_access(1'b0, 12'hFFC, '0);
    apb_access(1'b1, 12'h000, '1);
  endtask

  function automatic bit all_sent();
    for (int g = 0; g < GROUPS; g++) begin
      if (lane_seen[g] == 0) begin
        return 1'b0;
      end
    end
    return freq_words > 0;
  endfunction

  // SEQUENCE
  // Both resets from the start and traffic until every lane and the
  // frequency bus have sent, then the line reset alone and the control reset
  // alone in the middle of traffic.
  initial begin
    int waited;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("after=%d", after_cycles));
    void'($urandom(seed));

    fork
      line_reset(LINE_RESET);
      control_reset(CONTROL_RESET);
    join
    register_traffic();
    waited = 0;
    while (!all_sent() && waited < run_cycles) begin
      @(posedge clk);
      waited++;
    end
    $display("lanes and frequency bus running after %0d clk cycles", waited);
    line_reset(LINE_RESET);
    fork
      register_traffic();
      repeat (after_cycles) @(posedge clk);
    join
    control_reset(CONTROL_RESET);
    fork
      register_traffic();
      repeat (after_cycles) @(posedge clk);
    join

    $display("%0d reads, %0d lane words and %0d frequency words checked", reads, lane_words, freq_words);
    for (int g = 0; g < GROUPS; g++) begin
      if (lane_seen[g] == 0) begin
        $fatal(1, "XCHECK FAIL, lane %0d sent nothing in %0d clk cycles", g, run_cycles);
      end
    end
    if (freq_words == 0) begin
      $fatal(1, "XCHECK FAIL, no frequency word in %0d clk cycles", run_cycles);
    end
    if (reads == 0) begin
      $fatal(1, "XCHECK FAIL, no register read completed");
    end
    if (unknowns != 0) begin
      $fatal(1, "XCHECK FAIL, %0d unknown control outputs", unknowns);
    end
    $display("XCHECK PASS, %0d clk cycles to first output, %0d after each reset", waited, after_cycles);
    $finish;
  end

endmodule
