  // UPDATES
  always @* begin
    if (upd_valid) begin
      assume (gold_upd_chan == gate_upd_chan && gold_upd_word == gate_upd_word);
    end
  end
