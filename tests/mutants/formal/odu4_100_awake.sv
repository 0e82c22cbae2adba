  // WORD CAPTURE
  always @* begin
    if (checking) begin
      assert (gate_seen_toggle == !gold_seen_toggle);
    end
  end
