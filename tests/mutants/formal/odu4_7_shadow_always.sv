  // CONFIGURATION SHADOW
  // chan_en required zero in every clk_d4 cycle, which a capture breaks.
  reg clocked = 1'b0;

  always @(posedge clk_d4) begin
    clocked <= 1'b1;
  end

  always @* begin
    if (clocked) begin
      assert (gold_cfg_chan_en == 80'd0);
    end
  end
