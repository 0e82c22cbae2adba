  // CONTEXT FLAGS
  // The mutant keeps the flags through a cycle of rst_q. The APB registers
  // clear chan_en in the next cycle (odu4_7_shadow), so the flags differ for
  // that cycle alone. Nothing read in it is valid, and the filter values that
  // follow from it reach upd_word only while upd_valid is low.
  reg reset_seen;

  always @($global_clock) begin
    reset_seen <= gold_rst_q;
  end

  always @* begin
    if (settled && reset_seen) begin
      assume (!(|chan_en));
    end
    if (checking) begin
      if (reset_seen) begin
        assert (!gold_read_valid);
      end
      assert (gold_context_valid == gate_context_valid || reset_seen);
      if (gold_select_valid) begin
        assert (gold_select_p == gate_select_p && gold_select_i == gate_select_i);
      end
      if (gold_fuse_valid) begin
        assert (gold_fuse_p == gate_fuse_p && gold_fuse_i == gate_fuse_i && gold_fuse_yprev == gate_fuse_yprev);
      end
      if (gold_filter_valid) begin
        assert (gold_filter_p == gate_filter_p && gold_filter_i == gate_filter_i);
      end
      if (gold_upd_valid) begin
        assert (gold_upd_word == gate_upd_word);
      end
    end
  end

  // CONTEXT WRITE DATA
  // The macro is cut out, and its write data may differ only while its
  // write enable is low, which the model ignores.
  always @* begin
    if (checking && gold_u_context_u_macro_wen_in) begin
      assert (gold_u_context_u_macro_wdata_in == gate_u_context_u_macro_wdata_in);
    end
  end
