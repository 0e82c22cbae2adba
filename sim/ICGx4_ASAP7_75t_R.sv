// Behavioural model of the kit's integrated clock gate for our own runs.
module ICGx4_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_gate;  // latch, transparent while CLK is low

  always_latch begin
    if (!CLK) begin
      open_gate = ENA | SE;
    end
  end

  assign GCLK = CLK & open_gate;

endmodule
