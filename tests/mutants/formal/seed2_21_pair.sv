  // STREAM 1 CHANNEL
  // The mutant's reset value stays until stream 1's next count, which
  // toggles count_toggle[1]. The loop engine proof seed2_21_loop assumes
  // no more than this.
  reg reset_edge = 1'b0;
  reg toggle_before = 1'b0;
  reg fresh_before = 1'b0;
  wire fresh;

  assign fresh = reset_edge || (fresh_before && gold_count_toggle[1] == toggle_before);

  always @($global_clock) begin
    reset_edge <= gold_rst_q;
    toggle_before <= gold_count_toggle[1];
    fresh_before <= fresh;
  end

  always @* begin
    if (checking) begin
      if (reset_edge) begin
        assert (gold_count_toggle == 2'b00);
      end
      assert (gold_count_chan[2:0] == gate_count_chan[2:0]);
      assert (gold_count_chan[5:3] == gate_count_chan[5:3] || fresh);
    end
  end
