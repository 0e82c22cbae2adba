  // ENGINE 1 UPDATES
  always @* begin
    if (upd1_valid) begin
      assume (gold_upd1_chan == gate_upd1_chan && gold_upd1_word == gate_upd1_word);
    end
  end
