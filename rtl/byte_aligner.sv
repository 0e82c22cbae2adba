// Frame alignment and byte rotation of one ODU2 word stream.
module byte_aligner
  import desync_pkg::*;
(
  input  logic        clk,
  input  logic        rst,           // registered reset of the engine
  input  logic        in_valid,      // at most every second cycle
  input  logic [63:0] in_word,
  output logic        out_valid,
  output logic [63:0] out_word,      // aligned, first byte of the frame in bits 63 to 56
  output logic        frame_lock,
  output logic        frame_start,   // word 0 of a frame, also of a candidate frame
  output logic [1:0]  row,
  output logic [8:0]  column,        // word within the row, 0 to 477
  output logic        frame_loss
);

  localparam logic [47:0] FAS = 48'hF6F6F6_282828;
  localparam logic [8:0] LAST_COLUMN = 9'(ODU2_ROW_WORDS - 1);

  typedef enum logic [1:0] {
    HUNT = 2'd0,
    CANDIDATE = 2'd1,
    LOCKED = 2'd2
  } state_t;

  // SEARCH AT ALL OFFSETS
  logic [63:0] previous;
  logic [127:0] window;
  logic [7:0] hit;

  assign window = {previous, in_word};

  always_comb begin
    for (int offset = 0; offset < 8; offset++) begin
      hit[offset] = window[127 - 8 * offset -: 48] == FAS;
    end
  end

  logic        search_valid;
  logic [63:0] search_word;
  logic [7:0]  search_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      search_valid <= 1'b0;
    end else begin
      search_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      search_word <= in_word;
      search_hit <= hit;
    end
  end

  // FIRST HIT
  logic       found;
  logic [2:0] first_offset;

  always_comb begin
    found = 1'b0;
    first_offset = 3'd0;
    for (int offset = 7; offset >= 0; offset--) begin
      if (search_hit[offset]) begin
        found = 1'b1;
        first_offset = 3'(offset);
      end
    end
  end

  // ALIGNMENT STATE
  state_t     state;
  logic [2:0] offset;
  logic [2:0] bad_frames;
  logic       at_end;
  logic       expected_hit;

  assign at_end = column == LAST_COLUMN && row == 2'd3;
  assign expected_hit = search_hit[offset];

  state_t     next_state;
  logic [2:0] next_offset;
  logic       starts;
  logic       lost;

  always_comb begin
    next_state = state;
    next_offset = offset;
    starts = 1'b0;
    lost = 1'b0;
    case (state)
      HUNT: begin
        if (found) begin
          next_state = CANDIDATE;
          next_offset = first_offset;
          starts = 1'b1;
        end
      end
      CANDIDATE: begin
        if (at_end) begin
          if (expected_hit) begin
            next_state = LOCKED;
            starts = 1'b1;
          end else begin
            next_state = HUNT;
          end
        end
      end
      default: begin
        if (at_end) begin
          starts = 1'b1;
          if (!expected_hit && bad_frames == 3'd4) begin
            next_state = HUNT;
            lost = 1'b1;
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= HUNT;
      offset <= 3'd0;
      bad_frames <= 3'd0;
    end else if (search_valid) begin
      state <= next_state;
      offset <= next_offset;
      if (next_state != LOCKED || (at_end && expected_hit)) begin
        bad_frames <= 3'd0;
      end else if (at_end) begin
        bad_frames <= bad_frames + 3'd1;
      end
    end
  end

  // POSITION
  always_ff @(posedge clk) begin
    if (rst) begin
      row <= 2'd0;
      column <= 9'd0;
    end else if (search_valid) begin
      if (starts) begin
        row <= 2'd0;
        column <= 9'd0;
      end else if (column == LAST_COLUMN) begin
        row <= row + 2'd1;
        column <= 9'd0;
      end else begin
        column <= column + 9'd1;
      end
    end
  end

  // ROTATION
  logic [127:0] aligned_window;

  assign aligned_window = {previous, search_word};

  always_ff @(posedge clk) begin
    if (search_valid) begin
      previous <= search_word;
      out_word <= aligned_window[127 - 8 * next_offset -: 64];
    end
  end

  // FLAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      frame_lock <= 1'b0;
      frame_start <= 1'b0;
      frame_loss <= 1'b0;
    end else begin
      out_valid <= search_valid;
      frame_loss <= search_valid && lost;
      if (search_valid) begin
        frame_lock <= next_state == LOCKED;
        frame_start <= starts;
      end
    end
  end

  // Words of one stream come at most every second cycle, so the search
  // always sees the previous word already in place.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(in_valid && search_valid));
    end
  end

endmodule
