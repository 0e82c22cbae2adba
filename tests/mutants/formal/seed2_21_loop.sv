  // SLOT 0 CHANNEL
  // Slot 0's channel may differ from a cycle with rst on, until slot 0's
  // toggle next changes (seed2_21_pair with the reset release of the clock
  // generator). Other slots see equal channels.
  reg toggle_before = 1'b0;
  reg fresh_before = 1'b0;
  reg reset_before = 1'b0;
  wire fresh;

  assign fresh = rst || (fresh_before && count_toggle[0] == toggle_before);

  always @($global_clock) begin
    toggle_before <= count_toggle[0];
    fresh_before <= fresh;
    reset_before <= gold_rst_q;
  end

  always @* begin
    assume (gold_count_chan[8:3] == gate_count_chan[8:3]);
    if (!fresh) begin
      assume (gold_count_chan[2:0] == gate_count_chan[2:0]);
    end
  end

  // RESET LENGTH
  // The clock generator holds rst_d4 for more than two clk_d4 cycles. The
  // proof's own reset is two cycles long as well.
  always @* begin
    if (settled && gold_rst_q && !reset_before) begin
      assume (rst);
    end
    if (checking && !settled) begin
      assert (gold_rst_q);
    end
    if (step > 8'd1 && !settled) begin
      assert (reset_before);
    end
  end

  // CONTEXT READ DATA
  // The macro is cut out. Its read data differ only after an enabled read at
  // differing addresses, because every write is asserted equal below.
  reg read_differs = 1'b0;

  always @($global_clock) begin
    if (gold_u_context_u_macro_ren_in) begin
      read_differs <= gold_u_context_u_macro_raddr_in != gate_u_context_u_macro_raddr_in;
    end
  end

  always @* begin
    if (!read_differs) begin
      assume (gold_u_context_u_macro_rdata_out == gate_u_context_u_macro_rdata_out);
    end
  end

  // PIPELINE
  wire pending_0 = gold_hold_toggle[0] ^ gold_seen_toggle[0];

  always @* begin
    if (checking) begin
      if (reset_before) begin
        assert (gold_hold_toggle[0] == toggle_before);
      end
      if (fresh_before && !gold_rst_q) begin
        assert (!pending_0 && gold_hold_toggle[0] == toggle_before);
      end
      if (pending_0 && !gold_rst_q) begin
        assert (gold_hold_index_0_ == gate_hold_index_0_);
      end
      if (gold_read_valid) begin
        assert (!read_differs && gold_read_index == gate_read_index);
      end
      if (gold_select_valid) begin
        assert (gold_select_index == gate_select_index);
        assert (gold_select_p == gate_select_p && gold_select_i == gate_select_i);
      end
      if (gold_fuse_valid) begin
        assert (gold_fuse_index == gate_fuse_index);
        assert (gold_fuse_p == gate_fuse_p && gold_fuse_i == gate_fuse_i && gold_fuse_yprev == gate_fuse_yprev);
      end
      if (gold_filter_valid) begin
        assert (gold_filter_index == gate_filter_index);
        assert (gold_filter_p == gate_filter_p && gold_filter_i == gate_filter_i);
      end
      if (gold_u_context_u_macro_wen_in) begin
        assert (gold_u_context_u_macro_waddr_in == gate_u_context_u_macro_waddr_in);
        assert (gold_u_context_u_macro_wdata_in == gate_u_context_u_macro_wdata_in);
      end
      if (gold_upd_valid) begin
        assert (gold_upd_chan == gate_upd_chan && gold_upd_word == gate_upd_word);
      end
    end
  end
