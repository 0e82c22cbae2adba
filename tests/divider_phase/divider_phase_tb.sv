`timescale 1ps / 1ps
// Divider phase and reset release of clock_gen at random reset releases.
module divider_phase_tb;

  localparam int PERIOD = 709;
  localparam int HIGH = 354;
  localparam int FIRST_RISE = 1000;  // time of clk edge 0
  localparam int EDGES = 4096;
  localparam int RUN = 56;           // edges from a release to the next reset

  // EXPECTED EDGES
  // Offsets from edge A, the first edge that samples rst_n high. A plusarg
  // can move them to show that the check fails.
  int d2_first = 5;
  int d4_first = 7;
  int rst_fall = 30;
  int releases = 16;
  int scan_first = 0;
  int seed = 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;

  logic clk_core;
  logic clk_d2;
  logic clk_d4;
  logic rst_clk;
  logic rst_d2;
  logic rst_d4;

  clock_gen dut (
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

  // CLOCK
  initial begin
    #(FIRST_RISE);
    forever begin
      clk = 1'b1;
      #(HIGH);
      clk = 1'b0;
      #(PERIOD - HIGH);
    end
  end

  int current_edge = -1;
  int errors = 0;

  bit pulse_core [EDGES];
  bit pulse_d2 [EDGES];
  bit pulse_d4 [EDGES];
  logic after_rst_clk [EDGES];
  logic after_rst_d2 [EDGES];
  logic after_rst_d4 [EDGES];

  function automatic int edge_index(input time now);
    int offset;
    offset = int'(now) - FIRST_RISE;
    if (offset < 0 || offset % PERIOD != 0) begin
      return -1;
    end
    return int'(offset / PERIOD);
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("MISMATCH %s", message);
  endtask

  // EDGE RECORD
  always @(posedge clk) begin
    current_edge = edge_index($time);
  end

  always @(posedge clk_core) begin
    if (edge_index($time) < 0) begin
      fail($sformatf("clk_core rose off a clk edge at %0t", $time));
    end else begin
      pulse_core[edge_index($time)] = 1'b1;
    end
  end

  always @(posedge clk_d2) begin
    if (edge_index($time) < 0) begin
      fail($sformatf("clk_d2 rose off a clk edge at %0t", $time));
    end else begin
      pulse_d2[edge_index($time)] = 1'b1;
    end
  end

  always @(posedge clk_d4) begin
    if (edge_index($time) < 0) begin
      fail($sformatf("clk_d4 rose off a clk edge at %0t", $time));
    end else begin
      pulse_d4[edge_index($time)] = 1'b1;
    end
  end

  // Registers are read a quarter period after each edge, and the divided
  // clocks must be low in the middle of every clk low phase.
  always @(posedge clk) begin
    #(PERIOD / 4);
    after_rst_clk[current_edge] = rst_clk;
    after_rst_d2[current_edge] = rst_d2;
    after_rst_d4[current_edge] = rst_d4;
    #(PERIOD / 2);
    if (clk_d2 !== 1'b0 || clk_d4 !== 1'b0 || clk_core !== 1'b0) begin
      fail($sformatf("a gated clock is not low in the low phase after edge %0d", current_edge));
    end
  end

  task automatic wait_edges(input int count);
    repeat (count) begin
      @(posedge clk);
    end
    #(PERIOD / 3);
  endtask

  // CHECKS
  // Pulses of the divided clocks from edge first to edge last, with at most
  // one period shorter than nominal and none longer.
  task automatic check_transition(input string name, input int first, input int last,
                                  input int nominal, input bit pulses [EDGES]);
    int previous;
    int short_periods;
    previous = -1;
    short_periods = 0;
    for (int e = first; e <= last; e++) begin
      if (pulses[e]) begin
        if (previous >= 0 && e - previous < nominal) begin
          short_periods++;
        end
        if (previous >= 0 && e - previous > nominal) begin
          fail($sformatf("%s period of %0d clk cycles ends at edge %0d", name, e - previous, e));
        end
        previous = e;
      end
    end
    if (short_periods > 1) begin
      fail($sformatf("%s has %0d shortened periods before edge %0d", name, short_periods, last));
    end
  endtask

  task automatic check_release(input int asserted, input int a);
    int rst_d2_fall;
    int rst_d4_fall;

    // divided clocks in their final phase
    for (int e = a; e < a + RUN; e++) begin
      if (e >= a + d2_first && pulse_d2[e] != ((e - a - d2_first) % 2 == 0)) begin
        fail($sformatf("clk_d2 pulse %0b at edge A+%0d", pulse_d2[e], e - a));
      end
      if (e >= a + d4_first && pulse_d4[e] != ((e - a - d4_first) % 4 == 0)) begin
        fail($sformatf("clk_d4 pulse %0b at edge A+%0d", pulse_d4[e], e - a));
      end
      if (e > asserted && !pulse_core[e]) begin
        fail($sformatf("clk_core missed edge A+%0d", e - a));
      end
    end
    check_transition("clk_d2", a - 2, a + 5, 2, pulse_d2);
    check_transition("clk_d4", a - 4, a + 7, 4, pulse_d4);

    // line reset
    for (int e = asserted + 1; e < a + RUN; e++) begin
      if (after_rst_clk[e] !== (e < a + rst_fall)) begin
        fail($sformatf("rst_clk is %b after edge A+%0d", after_rst_clk[e], e - a));
      end
    end

    // divided resets fall once, after the final phase has begun
    rst_d2_fall = -1;
    rst_d4_fall = -1;
    for (int e = asserted + 8; e < a + RUN; e++) begin
      if (after_rst_d2[e] === 1'b0 && rst_d2_fall < 0) begin
        rst_d2_fall = e;
      end
      if (after_rst_d4[e] === 1'b0 && rst_d4_fall < 0) begin
        rst_d4_fall = e;
      end
      if (after_rst_d2[e] !== 1'b0 && after_rst_d2[e] !== 1'b1) begin
        fail($sformatf("rst_d2 unknown after edge A+%0d", e - a));
      end
      if (after_rst_d4[e] !== 1'b0 && after_rst_d4[e] !== 1'b1) begin
        fail($sformatf("rst_d4 unknown after edge A+%0d", e - a));
      end
      if (rst_d2_fall >= 0 && after_rst_d2[e] !== 1'b0) begin
        fail($sformatf("rst_d2 rises again after edge A+%0d", e - a));
      end
      if (rst_d4_fall >= 0 && after_rst_d4[e] !== 1'b0) begin
        fail($sformatf("rst_d4 rises again after edge A+%0d", e - a));
      end
    end
    if (rst_d2_fall <= a + d2_first + 2 || rst_d4_fall <= a + d4_first) begin
      fail($sformatf("divided resets fall at A+%0d and A+%0d", rst_d2_fall - a, rst_d4_fall - a));
    end
    $display("release at edge %0d: rst_clk falls at A+%0d, rst_d2 at A+%0d, rst_d4 at A+%0d",
             a, rst_fall, rst_d2_fall - a, rst_d4_fall - a);
  endtask

  // STIMULUS
  initial begin
    int asserted;
    int a;
    int low_cycles;
    int seen_phase [4];

    void'($value$plusargs("d2_first=%d", d2_first));
    void'($value$plusargs("d4_first=%d", d4_first));
    void'($value$plusargs("rst_fall=%d", rst_fall));
    void'($value$plusargs("releases=%d", releases));
    void'($value$plusargs("scan_first=%d", scan_first));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // A scan shift leaves the divider in an arbitrary state, with every gate
    // open while test_mode is high.
    if (scan_first != 0) begin
      rst_n = 1'b1;
      test_mode = 1'b1;
      wait_edges(24);
      for (int e = 1; e < 24; e++) begin
        if (!pulse_core[e] || !pulse_d2[e] || !pulse_d4[e]) begin
          fail($sformatf("a gate held back clk edge %0d in test mode", e));
        end
      end
      test_mode = 1'b0;
      wait_edges(1 + $urandom_range(0, 7));
      rst_n = 1'b0;
    end else begin
      wait_edges(1);
    end
    asserted = current_edge;

    for (int r = 0; r < releases; r++) begin
      low_cycles = 32 + 4 * $urandom_range(0, 10) + r % 4;
      wait_edges(low_cycles - 1);
      rst_n = 1'b1;
      a = current_edge + 1;
      for (int e = a - 4; e < a; e++) begin
        if (pulse_d4[e]) begin
          seen_phase[(a - e) % 4] = 1;
        end
      end
      wait_edges(RUN);
      check_release(asserted, a);
      rst_n = 1'b0;
      asserted = current_edge;
    end

    for (int p = 0; p < 4; p++) begin
      if (seen_phase[p] == 0) begin
        $display("note: release never met clk_d4 phase %0d", p);
      end
    end

    if (errors != 0) begin
      $fatal(1, "DIVIDER PHASE FAIL, %0d mismatches", errors);
    end
    $display("DIVIDER PHASE PASS, %0d releases", releases);
    $finish;
  end

endmodule
