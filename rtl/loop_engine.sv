// Count fusion and composite loop for the ODU0 of up to five groups.
module loop_engine #(
  parameter int ENGINE = 0,
  parameter int SLOTS = 5,
  parameter int BASE = ENGINE * SLOTS   // first group; pass it when GROUPS is odd
) (
  input  logic                clk,
  input  logic                rst,

  input  logic [14*SLOTS-1:0] count_cm,
  input  logic [3*SLOTS-1:0]  count_chan,
  input  logic [SLOTS-1:0]    count_toggle,
  input  logic [3*SLOTS-1:0]  r2,
  input  logic [11:0]         r4,

  input  logic [8*SLOTS-1:0]  chan_en,
  input  logic [2:0]          kp,
  input  logic [3:0]          ki,
  input  logic [7:0]          w2,
  input  logic [7:0]          w4,

  output logic                upd_valid,
  output logic [6:0]          upd_chan,
  output logic [31:0]         upd_word
);

  localparam logic signed [35:0] I_START = 36'(desync_pkg::Y0) << 8;

  // RESET
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // RESIDUE REGISTERS
  logic [2:0]  r2_q [SLOTS];
  logic [11:0] r4_q;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      r2_q[s] <= r2[3*s +: 3];
    end
    r4_q <= r4;
  end

  // HOLDING REGISTERS
  // A slot loads whatever its pair engine presents while it holds no count,
  // so the enable comes from local flops only. The residues are taken from
  // the residue registers at the same edge, which gives the values from
  // before the capture edge.
  logic [SLOTS-1:0] hold_toggle;
  logic [SLOTS-1:0] seen_toggle;
  logic [13:0]      hold_cm [SLOTS];
  logic [2:0]       hold_index [SLOTS];
  logic [2:0]       hold_r2 [SLOTS];
  logic [11:0]      hold_r4 [SLOTS];
  logic [SLOTS-1:0] pending;
  logic [SLOTS-1:0] taken;

  assign pending = hold_toggle ^ seen_toggle;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rst_q || !pending[s]) begin
        hold_toggle[s] <= count_toggle[s];
        hold_cm[s] <= count_cm[14*s +: 14];
        hold_index[s] <= count_chan[3*s +: 3];
        hold_r2[s] <= r2_q[s];
        hold_r4[s] <= r4_q;
      end
      if (rst_q || taken[s]) begin
        seen_toggle[s] <= hold_toggle[s];
      end
    end
  end

  // SLOT ROTATION
  logic [2:0] turn;

  always_ff @(posedge clk) begin
    if (rst_q || turn == 3'd4) begin
      turn <= '0;
    end else begin
      turn <= turn + 3'd1;
    end
  end

  // CONTEXT READ
  logic        take;
  logic [13:0] take_cm;
  logic [2:0]  take_index;
  logic [2:0]  take_r2;
  logic [11:0] take_r4;

  always_comb begin
    taken = '0;
    take_cm = '0;
    take_index = '0;
    take_r2 = '0;
    take_r4 = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (turn == 3'(s)) begin
        taken[s] = pending[s];
        take_cm = hold_cm[s];
        take_index = hold_index[s];
        take_r2 = hold_r2[s];
        take_r4 = hold_r4[s];
      end
    end
  end

  assign take = |taken;

  logic        read_valid;
  logic [2:0]  read_slot;
  logic [2:0]  read_index;
  logic [13:0] read_cm;
  logic [2:0]  read_r2;
  logic [11:0] read_r4;

  always_ff @(posedge clk) begin
    read_valid <= take && !rst_q;
    read_slot <= turn;
    read_index <= take_index;
    read_cm <= take_cm;
    read_r2 <= take_r2;
    read_r4 <= take_r4;
  end

  // CONTEXT MEMORY
  logic [63:0] read_data;
  logic        write_enable;
  logic [2:0]  filter_slot;
  logic [2:0]  filter_index;
  logic signed [27:0] filter_p;
  logic signed [35:0] filter_i;

  sram_128x64 u_context (
    .clk   (clk),
    .ren   (take),
    .raddr ({1'b0, turn, take_index}),
    .rdata (read_data),
    .wen   (write_enable),
    .waddr ({1'b0, filter_slot, filter_index}),
    .wdata ({filter_i, filter_p}),
    .wmask ({64{1'b1}})
  );

  // READ DATA AND RESIDUE SELECT
  logic [8*SLOTS-1:0] context_valid;
  logic               known;
  logic               select_valid;
  logic [2:0]         select_slot;
  logic [2:0]         select_index;
  logic [13:0]        select_cm;
  logic [2:0]         select_r2;
  logic signed [11:0] select_r4;
  logic signed [27:0] select_p;
  logic signed [35:0] select_i;

  always_comb begin
    known = 1'b0;
    for (int c = 0; c < 8*SLOTS; c++) begin
      if ({read_slot, read_index} == 6'(c)) begin
        known = context_valid[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    select_valid <= read_valid && !rst_q;
    select_slot <= read_slot;
    select_index <= read_index;
    select_cm <= read_cm;
    select_r2 <= read_r2;
    select_r4 <= signed'(read_r4);
    select_p <= known ? signed'(read_data[27:0]) : '0;
    select_i <= known ? signed'(read_data[63:28]) : I_START;
  end

  // FUSION SUM
  logic signed [3:0]  r2_offset;
  logic signed [11:0] r2_term;
  logic signed [19:0] r4_term;
  logic signed [23:0] x;
  logic signed [28:0] yprev;

  assign r2_offset = signed'({1'b0, select_r2} - 4'd4);
  assign r2_term = signed'(w2) * r2_offset;
  assign r4_term = signed'(w4) * select_r4;
  assign x = signed'({2'b00, select_cm, 8'h00}) + 24'(r2_term) + 24'(r4_term);
  assign yprev = 29'(select_i >>> 8) + 29'(select_p >>> kp);

  logic               fuse_valid;
  logic [2:0]         fuse_slot;
  logic [2:0]         fuse_index;
  logic signed [23:0] fuse_x;
  logic signed [28:0] fuse_yprev;
  logic signed [27:0] fuse_p;
  logic signed [35:0] fuse_i;

  always_ff @(posedge clk) begin
    fuse_valid <= select_valid && !rst_q;
    fuse_slot <= select_slot;
    fuse_index <= select_index;
    fuse_x <= x;
    fuse_yprev <= yprev;
    fuse_p <= select_p;
    fuse_i <= select_i;
  end

  // LOOP FILTER
  logic signed [30:0] p_sum;
  logic signed [27:0] p_next;
  logic signed [35:0] i_step;
  logic signed [36:0] i_sum;
  logic signed [35:0] i_next;

  assign p_sum = 31'(fuse_p) + 31'(fuse_x) - 31'(fuse_yprev);

  always_comb begin
    if (p_sum[30:27] == 4'b0000 || p_sum[30:27] == 4'b1111) begin
      p_next = p_sum[27:0];
    end else begin
      p_next = {p_sum[30], {27{!p_sum[30]}}};
    end
  end

  assign i_step = signed'({p_next, 8'h00}) >>> ki;
  assign i_sum = 37'(fuse_i) + 37'(i_step);

  always_comb begin
    if (i_sum[36] == i_sum[35]) begin
      i_next = i_sum[35:0];
    end else begin
      i_next = {i_sum[36], {35{!i_sum[36]}}};
    end
  end

  logic filter_valid;

  always_ff @(posedge clk) begin
    filter_valid <= fuse_valid && !rst_q;
    filter_slot <= fuse_slot;
    filter_index <= fuse_index;
    filter_p <= p_next;
    filter_i <= i_next;
  end

  // CONTEXT WRITE AND FREQUENCY WORD
  // Counts of a channel that was disabled while in flight are dropped here.
  logic signed [28:0] y;
  logic signed [29:0] y_offset;
  logic signed [36:0] f_offset;
  logic signed [37:0] f;
  logic [31:0]        word;

  always_comb begin
    write_enable = 1'b0;
    for (int c = 0; c < 8*SLOTS; c++) begin
      if ({filter_slot, filter_index} == 6'(c)) begin
        write_enable = filter_valid && chan_en[c];
      end
    end
  end
  assign y = 29'(filter_i >>> 8) + 29'(filter_p >>> kp);
  assign y_offset = 30'(y) - 30'(desync_pkg::Y0);
  assign f_offset = 37'(y_offset) * 37'(desync_pkg::KF);
  assign f = 38'(desync_pkg::F0) + 38'(f_offset);

  always_comb begin
    if (f[37]) begin
      word = '0;
    end else if (f[36:32] != '0) begin
      word = '1;
    end else begin
      word = f[31:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8*SLOTS; c++) begin
      context_valid[c] <= !rst_q && chan_en[c] && (context_valid[c] || (write_enable && {filter_slot, filter_index} == 6'(c)));
    end
  end

  always_ff @(posedge clk) begin
    upd_valid <= write_enable && !rst_q;
    upd_chan <= 7'(8 * BASE) + {1'b0, filter_slot, filter_index};
    upd_word <= word;
  end

  // ASSERTIONS
  // Checks stay off while the reset is asserted or unknown, because the
  // start state is unknown in four-state simulation.
  for (genvar s = 0; s < SLOTS; s++) begin : g_check
    // From crossing capture to context write in at most nine cycles. The
    // check looks back from the deadline. A reset lasts at least eight cycles,
    // so one that flushed the count is still seen one cycle before it.
    a_count_bound: assert property (@(posedge clk) disable iff (rst_q !== 1'b0)
      $past(!rst_q && !pending[s] && count_toggle[s] != hold_toggle[s], 9) && !$past(rst_q, 1)
      |-> (filter_valid && filter_slot == 3'(s))
          || $past(filter_valid && filter_slot == 3'(s), 1)
          || $past(filter_valid && filter_slot == 3'(s), 2)
          || $past(filter_valid && filter_slot == 3'(s), 3)
          || $past(filter_valid && filter_slot == 3'(s), 4));

    // A new count while the slot still holds one would wait in the pair
    // engine's register and could miss the bound, so it is an error. The
    // check is also off from the edge at which rst rises, because a pair
    // engine enters its reset up to one cycle before this unit does, and
    // its toggle falling then looks like a new count that the reset clears.
    a_no_overwrite: assert property (@(posedge clk) disable iff (rst_q !== 1'b0 || rst !== 1'b0)
      !pending[s] || count_toggle[s] == hold_toggle[s]);
  end

  a_one_pass: assert property (@(posedge clk) disable iff (rst_q !== 1'b0)
    !take
    || ((!read_valid || {read_slot, read_index} != {turn, take_index})
        && (!select_valid || {select_slot, select_index} != {turn, take_index})
        && (!fuse_valid || {fuse_slot, fuse_index} != {turn, take_index})
        && (!filter_valid || {filter_slot, filter_index} != {turn, take_index})));

endmodule
