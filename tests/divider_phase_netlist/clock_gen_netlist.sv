`timescale 1ps / 1ps
// Stand-in for clock_gen that runs the whole netlist and shows its divider.
`ifndef DIVIDER_TOP
`define DIVIDER_TOP desync
`endif

module clock_gen (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic clk_core,
  output logic clk_d2,
  output logic clk_d4,
  output logic rst_clk,
  output logic rst_d2,
  output logic rst_d4
);

  // SCAN SHIFT
  // Test mode shifts random data into every chain, so that a reset after it
  // starts from whatever the chains hold.
  logic [15:0] scan_in = '0;

  always @(negedge clk) begin
    if (test_mode) begin
      scan_in <= 16'($urandom());
    end
  end

  `DIVIDER_TOP u_desync (
    .clk        (clk),
    .rst_n      (rst_n),
    .odu4_data  ('0),
    .odu4_valid (1'b0),
    .odu4_sof   (1'b0),
    .lane_data  (),
    .lane_chan  (),
    .lane_valid (),
    .freq_chan  (),
    .freq_word  (),
    .freq_valid (),
    .pclk       (1'b0),
    .presetn    (1'b0),
    .paddr      ('0),
    .psel       (1'b0),
    .penable    (1'b0),
    .pwrite     (1'b0),
    .pwdata     ('0),
    .prdata     (),
    .pready     (),
    .pslverr    (),
    .test_mode  (test_mode),
    .scan_en    (test_mode),
    .scan_in    (scan_in),
    .scan_out   ()
  );

  // DIVIDER AND RESETS
  // The gate outputs and the reset flops keep their RTL names through
  // synthesis and layout. The flops have only QN. No unit of the top runs on
  // clk_d2, so its own rst_d2 flop is removed and the first partition's
  // copy, loaded the same way, stands for it.
`ifdef CLOCK_GEN_AT_TOP
  assign clk_core = u_desync.\u_clock_gen.u_gate_clk.u_cell .GCLK;
  assign clk_d2 = u_desync.\u_clock_gen.u_gate_d2.u_cell .GCLK;
  assign clk_d4 = u_desync.\u_clock_gen.u_gate_d4.u_cell .GCLK;
  assign rst_clk = !u_desync.\u_clock_gen.rst_clk$_DFF_P_ .QN;
  assign rst_d2 = !u_desync.\u_clock_gen.part_rst_d2[0]$_DFF_P_ .QN;
  assign rst_d4 = !u_desync.\u_clock_gen.rst_d4$_DFF_P_ .QN;
`else
  assign clk_core = u_desync.\u_core.u_clock_gen.u_gate_clk.u_cell .GCLK;
  assign clk_d2 = u_desync.\u_core.u_clock_gen.u_gate_d2.u_cell .GCLK;
  assign clk_d4 = u_desync.\u_core.u_clock_gen.u_gate_d4.u_cell .GCLK;
  assign rst_clk = !u_desync.\u_core.u_clock_gen.rst_clk$_DFF_P_ .QN;
  assign rst_d2 = !u_desync.\u_core.u_clock_gen.part_rst_d2[0]$_DFF_P_ .QN;
  assign rst_d4 = !u_desync.\u_core.u_clock_gen.rst_d4$_DFF_P_ .QN;
`endif

endmodule
