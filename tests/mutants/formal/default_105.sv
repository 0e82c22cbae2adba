  // ODU0 FILL
  // After a reset the mutant keeps each fill. A stream's first word after
  // the reset is never locked, because mframe_lock and mfas_good were
  // cleared, so pack_forget clears the fill before any pack_valid uses it.
  always @* begin
    if (settled) begin
      assert (gold_fill_0_ == gate_fill_0_
              || (gold_pack_forget && gold_pack_stream == 1'b0)
              || (!gold_mframe_lock[0] && !gold_mfas_good[0] && !(gold_pack_valid && gold_pack_stream == 1'b0)));
      assert (gold_fill_1_ == gate_fill_1_
              || (gold_pack_forget && gold_pack_stream == 1'b1)
              || (!gold_mframe_lock[1] && !gold_mfas_good[1] && !(gold_pack_valid && gold_pack_stream == 1'b1)));
    end
  end
