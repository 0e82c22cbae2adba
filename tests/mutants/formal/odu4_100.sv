  // START
  // The lane starts in its reset, as every power-up does.
  always @* begin
    if (!checking) begin
      assume (gold_rst_q);
    end
  end

  // WORD CAPTURE
  always @* begin
    if (checking) begin
      assert (gate_seen_toggle == !gold_seen_toggle);
    end
  end
