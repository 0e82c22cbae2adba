  // JUSTIFICATION BYTES
  // The mutant also writes jc1 and jc2 on words that are not valid or not
  // locked. Such a write for a stream in a locked frame happens only while
  // its aligner holds word 0 of row 0 or row 1, and the frame's own word 1
  // of that row is written after it and before row 2 reads the bytes. An
  // aligner that starts a new frame in between goes back to row 0.
  function automatic justification_equal(input [7:0] gold_byte, input [7:0] gate_byte,
                                         input frame_locked, input [1:0] row, input [8:0] column,
                                         input in_flight, input [1:0] word_row, input [8:0] word_column,
                                         input [1:0] byte_row);
    justification_equal = gold_byte == gate_byte || !frame_locked
                          || row < byte_row || (row == byte_row && column == 9'd0)
                          || (in_flight && word_row == byte_row && word_column == 9'd1);
  endfunction

  wire [1:0] flight;

  assign flight[0] = gold_word_valid && gold_word_stream == 1'b0;
  assign flight[1] = gold_word_valid && gold_word_stream == 1'b1;

  always @* begin
    if (settled) begin
      assert (justification_equal(gold_jc1_0_, gate_jc1_0_, gold_mframe_lock[0], gold_g_aligner_0__u_aligner_row,
              gold_g_aligner_0__u_aligner_column, flight[0], gold_word_row, gold_word_column, 2'd0));
      assert (justification_equal(gold_jc1_1_, gate_jc1_1_, gold_mframe_lock[1], gold_g_aligner_1__u_aligner_row,
              gold_g_aligner_1__u_aligner_column, flight[1], gold_word_row, gold_word_column, 2'd0));
      assert (justification_equal(gold_jc2_0_, gate_jc2_0_, gold_mframe_lock[0], gold_g_aligner_0__u_aligner_row,
              gold_g_aligner_0__u_aligner_column, flight[0], gold_word_row, gold_word_column, 2'd1));
      assert (justification_equal(gold_jc2_1_, gate_jc2_1_, gold_mframe_lock[1], gold_g_aligner_1__u_aligner_row,
              gold_g_aligner_1__u_aligner_column, flight[1], gold_word_row, gold_word_column, 2'd1));

      // A write outside a valid word names the position after the aligner's
      // own, so one to word 1 of a row comes only while it holds word 0.
      if (!gold_word_valid && gold_word_column == 9'd1 && gold_word_row[1] == 1'b0) begin
        if (gold_word_stream == 1'b0 && gold_mframe_lock[0]) begin
          assert (gold_g_aligner_0__u_aligner_row == gold_word_row && gold_g_aligner_0__u_aligner_column == 9'd0);
        end
        if (gold_word_stream == 1'b1 && gold_mframe_lock[1]) begin
          assert (gold_g_aligner_1__u_aligner_row == gold_word_row && gold_g_aligner_1__u_aligner_column == 9'd0);
        end
      end

      if (gold_jc_valid) begin
        assert (gold_jc_cm == gate_jc_cm);
        assert (gold_jc_crc_good == gate_jc_crc_good);
      end
    end
  end
