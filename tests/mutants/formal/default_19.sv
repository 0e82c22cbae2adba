  // ODU4 RESIDUE
  // The count differs from the reset until the first multiframe start,
  // which sets mf_marked. The pending residue is only used once a marked
  // count was taken into it.
  always @* begin
    if (settled && gold_mf_marked) begin
      assert (gold_mf_count == gate_mf_count);
    end
    if (settled && gold_pending_valid) begin
      assert (gold_pending == gate_pending);
    end
  end
