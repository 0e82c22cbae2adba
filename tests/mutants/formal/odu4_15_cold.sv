  // START
  always @* begin
    if (!checking) begin
      assume (!clk);
    end
  end
