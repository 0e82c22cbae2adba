  // START
  // After the first clk edge from power-up, in either mode, with clk low so
  // that the latches of both copies' gates start open to the same enable.
  always @* begin
    if (!checking) begin
      assume (!clk && gold_enable_clk);
    end
  end
