  // START
  // The proofs of the engines start in their reset, so this one starts with
  // rst_n low and all three resets high, with clk low so that the clock
  // gates of both copies start open to the same enable. The block runs in
  // mission mode.
  always @* begin
    assume (test_mode == 1'b0);
    if (!checking) begin
      assume (!clk && !rst_n && gold_rst_clk && gold_rst_d2 && gold_rst_d4);
    end
  end

  // PAIR ENGINE 1
  // Stream 1's toggle is zero after every edge with rst_q high and free
  // otherwise. Its channel may differ while fresh (seed2_21_pair).
  wire next_toggle = $anyseq;
  reg pair_rst_q = 1'b1;
  reg pair_toggle = 1'b0;
  reg pair_reset_edge = 1'b1;
  reg pair_toggle_before = 1'b0;
  reg pair_fresh_before = 1'b1;
  wire pair_fresh;

  assign pair_fresh = pair_reset_edge || (pair_fresh_before && pair_toggle == pair_toggle_before);

  always @(posedge gold_clk_d2) begin
    pair_rst_q <= gold_rst_d2;
    pair_toggle <= pair_rst_q ? 1'b0 : next_toggle;
    pair_reset_edge <= pair_rst_q;
    pair_toggle_before <= pair_toggle;
    pair_fresh_before <= pair_fresh;
  end

  // LOOP ENGINE 1
  // What seed2_21_loop assumes at each clk_d4 edge: a differing channel only
  // while fresh, and rst_d4 high for at least two edges.
  reg loop_toggle_before = 1'b0;
  reg loop_fresh_before = 1'b0;
  reg loop_rst_q = 1'b1;
  reg loop_reset_before = 1'b1;
  reg missed = 1'b0;
  reg short = 1'b0;
  wire loop_fresh;

  assign loop_fresh = gold_rst_d4 || (loop_fresh_before && pair_toggle == loop_toggle_before);

  always @(posedge gold_clk_d4) begin
    loop_toggle_before <= pair_toggle;
    loop_fresh_before <= loop_fresh;
    loop_rst_q <= gold_rst_d4;
    loop_reset_before <= loop_rst_q;
    if (pair_fresh && !loop_fresh) begin
      missed <= 1'b1;
    end
    if (loop_rst_q && !loop_reset_before && !gold_rst_d4) begin
      short <= 1'b1;
    end
  end

  always @* begin
    assert (!missed);
    assert (!short);
  end
