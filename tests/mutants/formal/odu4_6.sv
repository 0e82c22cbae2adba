  // START
  // The engine starts in its reset, as every power-up does.
  always @* begin
    if (!checking) begin
      assume (gold_rst_q);
    end
  end

  // BAD FRAME COUNT OF STREAM 0
  // Words of stream 0 come only in cycles where read_stream is 0, which
  // alternate with stream 1's while the engine runs. Bit 1 of the mutant's
  // count is inverted in every cycle, so in lock it is right wherever the
  // aligner is read. Out of lock every word clears the count.
  wire [2:0] bad_difference;

  assign bad_difference = gold_g_aligner_0__u_aligner_bad_frames ^ gate_g_aligner_0__u_aligner_bad_frames;

  always @* begin
    if (checking) begin
      assert (bad_difference[0] == 1'b0 && bad_difference[2] == 1'b0);
      assert (gold_g_aligner_0__u_aligner_state != 2'd3);
      if (gold_g_aligner_0__u_aligner_state == 2'd2) begin
        assert (bad_difference[1] == gold_read_stream);
        assert (gold_slot != gold_read_stream);
      end
    end
  end
