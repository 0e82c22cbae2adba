// Frame alignment and byte rotation of one ODU2 word stream.
module byte_aligner
  import desync_pkg::*;
(
  input  logic        clk,
  input  logic        rst,           // registered reset of the engine
  input  logic        in_valid,
  input  logic [63:0] in_word,
  output logic [63:0] out_word,      // aligned, first byte of the frame in bits 63 to 56
  output logic        out_lock,      // the following fields describe in_word
  output logic        out_start,     // word 0 of a frame, also of a candidate frame
  output logic [1:0]  out_row,
  output logic [8:0]  out_column,    // word within the row, 0 to 477
  output logic        out_loss,
  output logic        frame_lock
);

  localparam logic [47:0] FAS = 48'hF6F6F6_282828;
  localparam logic [8:0] LAST_COLUMN = 9'(ODU2_ROW_WORDS - 1);

  // Bit 1 alone marks LOCKED, so frame_lock leaves straight from a flop.
  typedef enum logic [1:0] {
    HUNT = 2'd0,
    CANDIDATE = 2'd1,
    LOCKED = 2'd2
  } state_t;

  initial begin
    assert (ODU2_FRAME_WORDS == 4 * ODU2_ROW_WORDS);
  end

  // SEARCH AT ALL OFFSETS
  logic [63:0]  previous;
  logic         primed;         // previous holds a word of this stream
  logic [127:0] window;
  logic [7:0]   hit;
  logic         found;
  logic [2:0]   first_offset;

  assign window = {previous, in_word};

  always_comb begin
    for (int offset = 0; offset < 8; offset++) begin
      hit[offset] = window[127 - 8 * offset -: 48] == FAS;
    end
  end

  always_comb begin
    found = 1'b0;
    first_offset = 3'd0;
    for (int offset = 7; offset >= 0; offset--) begin
      if (primed && hit[offset]) begin
        found = 1'b1;
        first_offset = 3'(offset);
      end
    end
  end

  // ALIGNMENT STATE
  state_t     state;
  logic [2:0] offset;
  logic [2:0] bad_frames;
  logic [1:0] row;
  logic [8:0] column;
  logic       at_end;
  logic       expected_hit;

  assign at_end = column == LAST_COLUMN && row == 2'd3;
  assign expected_hit = hit[offset];

  state_t     next_state;
  logic [2:0] next_offset;

  always_comb begin
    next_state = state;
    next_offset = offset;
    out_start = 1'b0;
    out_loss = 1'b0;
    case (state)
      HUNT: begin
        if (found) begin
          next_state = CANDIDATE;
          next_offset = first_offset;
          out_start = 1'b1;
        end
      end
      CANDIDATE: begin
        if (at_end) begin
          if (expected_hit) begin
            next_state = LOCKED;
            out_start = 1'b1;
          end else begin
            next_state = HUNT;
          end
        end
      end
      default: begin
        if (at_end) begin
          out_start = 1'b1;
          if (!expected_hit && bad_frames == 3'd4) begin
            next_state = HUNT;
            out_loss = 1'b1;
          end
        end
      end
    endcase
  end

  always_comb begin
    if (out_start) begin
      out_row = 2'd0;
      out_column = 9'd0;
    end else if (column == LAST_COLUMN) begin
      out_row = row + 2'd1;
      out_column = 9'd0;
    end else begin
      out_row = row;
      out_column = column + 9'd1;
    end
  end

  assign out_lock = next_state == LOCKED;
  assign out_word = window[127 - 8 * next_offset -: 64];

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= HUNT;
      offset <= 3'd0;
      bad_frames <= 3'd0;
      row <= 2'd0;
      column <= 9'd0;
    end else if (in_valid) begin
      state <= next_state;
      offset <= next_offset;
      row <= out_row;
      column <= out_column;
      if (!out_lock || (at_end && expected_hit)) begin
        bad_frames <= 3'd0;
      end else if (at_end) begin
        bad_frames <= bad_frames + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      previous <= in_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      primed <= 1'b0;
    end else if (in_valid) begin
      primed <= 1'b1;
    end
  end

  assign frame_lock = state[1];

endmodule
