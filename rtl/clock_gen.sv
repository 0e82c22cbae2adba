// Line clock divider, matched clock gates and reset distribution.
module clock_gen #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  output logic              clk_core,
  output logic              clk_d2,
  output logic              clk_d4,
  output logic              rst_clk,
  output logic              rst_d2,
  output logic              rst_d4,
  output logic [COPIES-1:0] part_rst_clk,
  output logic [COPIES-1:0] part_rst_d2,
  output logic [COPIES-1:0] part_rst_d4
);

  localparam logic [4:0] RELEASE_LAST = 5'd28;  // rst_clk falls at clk edge A+30

  // RESET SYNCHRONIZER
  logic rst_n_sync;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (rst_n_sync)
  );

  // RELEASE COUNT
  // Counts clk edges from the first one that samples rst_n_sync high (A+2).
  logic [4:0] release_count;
  logic       load;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      release_count <= 5'd0;
    end else if (release_count != RELEASE_LAST) begin
      release_count <= release_count + 5'd1;
    end
  end

  assign load = rst_n_sync && (release_count == 5'd0);

  // DIVIDER
  // The count runs through reset, so the divided domains get edges for their
  // own synchronous resets, and is loaded once at A+2. From then on clk_d2
  // pulses at A+3+2n and clk_d4 at A+3+4n. An enable set after edge E
  // passes the pulse of edge E+1.
  logic [1:0] count;
  logic [1:0] count_next;
  logic       enable_clk;
  logic       enable_d2;
  logic       enable_d4;

  assign count_next = load ? 2'd0 : count + 2'd1;

  always_ff @(posedge clk) begin
    count <= count_next;
    enable_d2 <= !count_next[0];
    enable_d4 <= (count_next == 2'd0);
  end

  // The clk gate's enable is a register and not a tie, because the timer
  // passes no edge through a gate with a constant enable. Synthesis must keep
  // it, and it recovers from any start state at the first clk edge.
  always_ff @(posedge clk) begin
    enable_clk <= 1'b1;
  end

  // CLOCK GATES
  clock_gate u_gate_clk (
    .clk         (clk),
    .enable      (enable_clk),
    .test_enable (test_mode),
    .gclk        (clk_core)
  );

  clock_gate u_gate_d2 (
    .clk         (clk),
    .enable      (enable_d2),
    .test_enable (test_mode),
    .gclk        (clk_d2)
  );

  clock_gate u_gate_d4 (
    .clk         (clk),
    .enable      (enable_d4),
    .test_enable (test_mode),
    .gclk        (clk_d4)
  );

  // RESET PIPELINES
  always_ff @(posedge clk_core) begin
    rst_clk <= !rst_n_sync || (release_count != RELEASE_LAST);
  end

  // rst_clk first reads 0 at A+31, a common edge of both divided clocks, so
  // both divided resets fall well after the divider reached its final phase.
  always_ff @(posedge clk_d2) begin
    rst_d2 <= rst_clk;
  end

  always_ff @(posedge clk_d4) begin
    rst_d4 <= rst_clk;
  end

  // PARTITION RESETS
  // Each partition gets its own copy of every reset register, loaded exactly
  // as the original, so its units are as deep behind the synchronizer as the
  // top's own. Each clk_d2 and clk_d4 copy loads from the top's rst_clk.
  for (genvar p = 0; p < COPIES; p++) begin : g_copy
    always_ff @(posedge clk_core) begin
      part_rst_clk[p] <= !rst_n_sync || (release_count != RELEASE_LAST);
    end

    always_ff @(posedge clk_d2) begin
      part_rst_d2[p] <= rst_clk;
    end

    always_ff @(posedge clk_d4) begin
      part_rst_d4[p] <= rst_clk;
    end
  end

endmodule
