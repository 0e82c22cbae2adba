// Output lane for the eight ODU0 of one group, paced by one NCO per channel.
module lane (
  input  logic        clk,
  input  logic        rst,

  input  logic [63:0] odu0_word,
  input  logic [2:0]  odu0_chan,
  input  logic        odu0_toggle,

  input  logic        upd_valid,
  input  logic [2:0]  upd_chan,
  input  logic [31:0] upd_word,

  input  logic [7:0]  chan_en,
  input  logic [5:0]  target,
  input  logic [4:0]  shift,
  input  logic [5:0]  start,

  output logic [31:0] lane_data,
  output logic [2:0]  lane_chan,
  output logic        lane_valid,
  output logic [15:0] overflow_count,
  output logic [15:0] underflow_count
);

  // RESET
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  logic [7:0] clear;

  assign clear = {8{rst_q}} | ~chan_en;

  // WORD CAPTURE
  logic [63:0] in_word;
  logic [2:0]  in_chan;
  logic        in_toggle;
  logic        seen_toggle;
  logic        arrival;

  always_ff @(posedge clk) begin
    in_word <= odu0_word;
    in_chan <= odu0_chan;
    in_toggle <= odu0_toggle;
    seen_toggle <= in_toggle;
  end

  assign arrival = in_toggle != seen_toggle && !rst_q;

  // BUFFER STATE
  // A word stays in the buffer until its lower half is fetched. The fill
  // counts every half-word not yet sent, fetched or not.
  logic [4:0]  write_pointer [8];
  logic [4:0]  read_pointer [8];
  logic [7:0]  lower;                  // upper half of the oldest word fetched
  logic [7:0]  staged;
  logic [31:0] staging [8];
  logic [4:0]  words [8];
  logic [5:0]  fill [8];
  logic        fetch_valid;
  logic [2:0]  fetch_chan;
  logic        fetch_lower;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      words[c] = write_pointer[c] - read_pointer[c];
      fill[c] = {words[c], 1'b0} - 6'(lower[c]) + 6'(staged[c] || (fetch_valid && fetch_chan == 3'(c)));
    end
  end

  // BUFFER WRITE
  logic [3:0] in_pointer;
  logic       write;
  logic       overflow;

  assign in_pointer = write_pointer[in_chan][3:0];
  assign write = arrival && chan_en[in_chan] && !words[in_chan][4];
  assign overflow = arrival && chan_en[in_chan] && words[in_chan][4];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (clear[c]) begin
        write_pointer[c] <= '0;
      end else if (write && in_chan == 3'(c)) begin
        write_pointer[c] <= write_pointer[c] + 5'd1;
      end
    end
  end

  // SCHEDULER
  logic [7:0] running;
  logic [2:0] backlog [8];
  logic [7:0] eligible;
  logic [7:0] starved;
  logic [2:0] turn;
  logic       send;
  logic [2:0] send_chan;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      eligible[c] = running[c] && backlog[c] != '0 && staged[c];
      starved[c] = running[c] && backlog[c] != '0 && fill[c] == '0;
    end
  end

  // Round robin from turn. The search runs backwards, so the eligible
  // channel nearest to turn is assigned last and wins.
  always_comb begin
    send = 1'b0;
    send_chan = '0;
    for (int n = 7; n >= 0; n--) begin
      if (eligible[turn + 3'(n)]) begin
        send = 1'b1;
        send_chan = turn + 3'(n);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      turn <= '0;
    end else if (send) begin
      turn <= send_chan + 3'd1;
    end
  end

  // FETCH
  // The channel that sends refills its staging register first, so the
  // lower half of a word is always fetched in the cycle its upper half goes
  // out. Other empty staging registers are filled lowest channel first.
  logic [7:0] need;
  logic       fetch;
  logic [2:0] fetch_next;
  logic [3:0] fetch_pointer;
  logic [63:0] read_data;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      need[c] = chan_en[c] && words[c] != '0
                && !(staged[c] && !(send && send_chan == 3'(c)))
                && !(fetch_valid && fetch_chan == 3'(c));
    end
  end

  always_comb begin
    fetch = 1'b0;
    fetch_next = '0;
    for (int c = 7; c >= 0; c--) begin
      if (need[c]) begin
        fetch = 1'b1;
        fetch_next = 3'(c);
      end
    end
    if (send && need[send_chan]) begin
      fetch_next = send_chan;
    end
  end

  assign fetch_pointer = read_pointer[fetch_next][3:0];

  always_ff @(posedge clk) begin
    fetch_valid <= fetch && !rst_q;
    fetch_chan <= fetch_next;
    fetch_lower <= lower[fetch_next];
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (clear[c]) begin
        read_pointer[c] <= '0;
        lower[c] <= 1'b0;
      end else if (fetch && fetch_next == 3'(c)) begin
        if (lower[c]) begin
          read_pointer[c] <= read_pointer[c] + 5'd1;
        end
        lower[c] <= !lower[c];
      end
    end
  end

  // BUFFER MEMORY
  sram_128x64 u_buffer (
    .clk   (clk),
    .ren   (fetch),
    .raddr ({fetch_next, fetch_pointer}),
    .rdata (read_data),
    .wen   (write),
    .waddr ({in_chan, in_pointer}),
    .wdata (in_word),
    .wmask ({64{1'b1}})
  );

  // GEARBOX
  logic [31:0] fetched_half;

  assign fetched_half = fetch_lower ? read_data[31:0] : read_data[63:32];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (fetch_valid && fetch_chan == 3'(c)) begin
        staging[c] <= fetched_half;
      end
      if (clear[c]) begin
        staged[c] <= 1'b0;
      end else if (fetch_valid && fetch_chan == 3'(c)) begin
        staged[c] <= 1'b1;
      end else if (send && send_chan == 3'(c)) begin
        staged[c] <= 1'b0;
      end
    end
  end

  // NCOS
  // A disabled channel holds its accumulator at zero and its frequency word
  // at F0, so it starts like a channel after reset when enabled again.
  // The fill term is added in 39 bits and the sum saturated to 0 .. 2^32-1,
  // because a wrapped sum would turn the fill feedback round at either end.
  logic [31:0]        frequency [8];
  logic [31:0]        accumulator [8];
  logic signed [6:0]  delta [8];
  logic signed [37:0] fill_term [8];
  logic signed [38:0] increment_sum [8];
  logic [31:0]        increment [8];
  logic [32:0]        nco_sum [8];
  logic [7:0]         carry;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      delta[c] = signed'(7'(fill[c]) - 7'(target));
      fill_term[c] = 38'(delta[c]) <<< shift;
      increment_sum[c] = signed'({7'd0, frequency[c]}) + 39'(fill_term[c]);
      if (increment_sum[c][38]) begin
        increment[c] = '0;
      end else if (increment_sum[c][37:32] != '0) begin
        increment[c] = '1;
      end else begin
        increment[c] = increment_sum[c][31:0];
      end
      nco_sum[c] = {1'b0, accumulator[c]} + {1'b0, increment[c]};
      carry[c] = nco_sum[c][32];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (clear[c]) begin
        frequency[c] <= desync_pkg::F0;
        accumulator[c] <= '0;
      end else begin
        if (upd_valid && upd_chan == 3'(c)) begin
          frequency[c] <= upd_word;
        end
        accumulator[c] <= nco_sum[c][31:0];
      end
    end
  end

  // CHANNEL STATE
  // Dues collect in a small backlog so that none is lost while the channel
  // waits for its turn or for its staging register.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (clear[c] || starved[c]) begin
        running[c] <= 1'b0;
        backlog[c] <= '0;
      end else if (!running[c]) begin
        running[c] <= fill[c] >= start;
        backlog[c] <= '0;
      end else if (carry[c] && !(send && send_chan == 3'(c))) begin
        if (backlog[c] != 3'd7) begin
          backlog[c] <= backlog[c] + 3'd1;
        end
      end else if (!carry[c] && send && send_chan == 3'(c)) begin
        backlog[c] <= backlog[c] - 3'd1;
      end
    end
  end

  // LANE OUTPUT
  always_ff @(posedge clk) begin
    lane_valid <= send && !rst_q;
    lane_data <= (send && !rst_q) ? staging[send_chan] : '0;
    lane_chan <= (send && !rst_q) ? send_chan : '0;
  end

  // ERROR COUNTS
  logic [3:0]  starved_count;
  logic [16:0] underflow_sum;

  always_comb begin
    starved_count = '0;
    for (int c = 0; c < 8; c++) begin
      starved_count = starved_count + 4'(starved[c]);
    end
  end

  assign underflow_sum = {1'b0, underflow_count} + 17'(starved_count);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      overflow_count <= '0;
      underflow_count <= '0;
    end else begin
      if (overflow && overflow_count != '1) begin
        overflow_count <= overflow_count + 16'd1;
      end
      underflow_count <= underflow_sum[16] ? '1 : underflow_sum[15:0];
    end
  end

endmodule
