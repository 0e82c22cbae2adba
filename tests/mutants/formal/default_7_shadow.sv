  // CONFIGURATION SHADOW
  // chan_en is zero in every clk_d4 cycle that follows one with rst_q high.
  // The loop engines' own rst_q loads the same rst_d4, so it is the same
  // flag from the first clk_d4 edge on.
  reg clocked = 1'b0;
  reg reset_seen;

  always @(posedge clk_d4) begin
    clocked <= 1'b1;
    reset_seen <= gold_rst_q;
  end

  always @* begin
    if (clocked && reset_seen) begin
      assert (gold_cfg_chan_en == 80'd0);
    end
  end
