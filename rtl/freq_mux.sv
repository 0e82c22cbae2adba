// Frequency-word bus shared by both loop engines.
module freq_mux (
  input  logic        clk,
  input  logic        rst,

  input  logic        upd0_valid,
  input  logic [6:0]  upd0_chan,
  input  logic [31:0] upd0_word,
  input  logic        upd1_valid,
  input  logic [6:0]  upd1_chan,
  input  logic [31:0] upd1_word,

  output logic        freq_valid,
  output logic [6:0]  freq_chan,
  output logic [31:0] freq_word
);

  // RESET
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // ENGINE 1 FIFO
  logic [38:0] entry [8];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  level;
  logic        empty;
  logic        push;
  logic        pop;

  assign empty = level == 4'd0;
  assign push = upd1_valid && (upd0_valid || !empty);
  assign pop = !upd0_valid && !empty;

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= {upd1_chan, upd1_word};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      level <= level + 4'(push) - 4'(pop);
    end
  end

  // OUTPUT SELECT
  // Engine 0 goes first, then the FIFO, and engine 1 passes straight
  // through only when the FIFO is empty, which keeps its words in order.
  logic        send;
  logic [38:0] choice;

  assign send = upd0_valid || upd1_valid || !empty;

  always_comb begin
    if (upd0_valid) begin
      choice = {upd0_chan, upd0_word};
    end else if (!empty) begin
      choice = entry[read_pointer];
    end else begin
      choice = {upd1_chan, upd1_word};
    end
  end

  always_ff @(posedge clk) begin
    freq_valid <= send && !rst_q;
    {freq_chan, freq_word} <= (send && !rst_q) ? choice : '0;
  end

  // ASSERTIONS
  // Checks stay off while the reset is asserted or unknown, because the
  // start state is unknown in four-state simulation.
  a_fifo_room: assert property (@(posedge clk) disable iff (rst_q !== 1'b0)
    !(push && !pop && level == 4'd8));

endmodule
