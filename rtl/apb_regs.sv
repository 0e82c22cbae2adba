// APB registers with the configuration and status crossings to clk_d4.
module apb_regs
  import desync_pkg::*;
#(
  parameter int GROUPS = 10
) (
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic [11:0]            paddr,
  input  logic                   psel,
  input  logic                   penable,
  input  logic                   pwrite,
  input  logic [31:0]            pwdata,
  output logic [31:0]            prdata,
  output logic                   pready,
  output logic                   pslverr,

  input  logic                   clk_d4,
  input  logic                   rst_clk,
  input  logic                   rst_d4,
  output logic [79:0]            cfg_chan_en,
  output logic [2:0]             cfg_kp,
  output logic [3:0]             cfg_ki,
  output logic [7:0]             cfg_w2,
  output logic [7:0]             cfg_w4,
  output logic [5:0]             cfg_target,
  output logic [4:0]             cfg_shift,
  output logic [5:0]             cfg_start,

  input  logic                   odu4_lock,
  input  logic [15:0]            odu4_lom_count,
  input  logic [11:0]            r4,

  output logic                   stat_capture,
  output logic                   stat_bank,
  output logic [5:0]             stat_addr,
  input  logic [32*((GROUPS+1)/2)-1:0] stat_data
);

  localparam int CHANNELS = 8 * GROUPS;
  localparam int PAIRS = (GROUPS + 1) / 2;
  localparam logic [31:0] ID_VALUE = 32'h4453_0001;

  typedef struct packed {
    logic [2:0] kp;
    logic [3:0] ki;
    logic [7:0] w2;
    logic [7:0] w4;
    logic [5:0] target;
    logic [4:0] shift;
    logic [5:0] start;
    logic [CHANNELS-1:0] chan_en;
  } config_t;

  typedef struct packed {
    logic        odu4_lock;
    logic [15:0] odu4_lom_count;
    logic [11:0] r4;
  } status_t;

  localparam config_t CONFIG_RESET = '{
    kp:      KP_RESET,
    ki:      KI_RESET,
    w2:      W2_RESET,
    w4:      W4_RESET,
    target:  TARGET_RESET,
    shift:   SHIFT_RESET,
    start:   START_RESET,
    chan_en: '0
  };

  // PCLK RESET
  logic presetn_sync;

  reset_sync u_preset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .rst_n_out (presetn_sync)
  );

  // ADDRESS DECODE
  // Decoded in the setup phase from paddr alone. The access phase only
  // carries out what was decided, so prdata, pready and pslverr are registers.
  logic [9:0]  word;
  logic [3:0]  group;
  logic [6:0]  channel;
  logic        setup;
  logic        access;
  logic        is_chan_en;
  logic        is_loop;
  logic        is_lane;
  logic        is_writable;
  logic        is_readable;
  logic        is_error;
  logic [31:0] read_value;
  logic        write_loop;
  logic        write_lane;
  logic [2:0]  write_chan_en;
  logic [1:0]  unused_byte_offset;  // paddr[1:0] is ignored

  assign unused_byte_offset = paddr[1:0];
  assign word = paddr[11:2];
  assign group = word[3:0];
  assign channel = 7'(word - 10'd64);
  assign setup = psel && !penable;
  assign access = psel && penable && pready;

  assign is_chan_en = (word == 10'd4) || (word == 10'd5) || (word == 10'd6);
  assign is_loop = (word == 10'd8);
  assign is_lane = (word == 10'd9);
  assign is_writable = is_chan_en || is_loop || is_lane;
  assign is_error = pwrite ? !is_writable : !is_readable;

  // CONFIGURATION REGISTERS
  logic [CHANNELS-1:0] chan_en;
  logic [2:0]          loop_kp;
  logic [3:0]          loop_ki;
  logic [7:0]          loop_w2;
  logic [7:0]          loop_w4;
  logic [5:0]          lane_target;
  logic [4:0]          lane_shift;
  logic [5:0]          lane_start;

  logic [95:0]         chan_en_read;  // absent channels read zero

  assign chan_en_read = 96'(chan_en);

  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      chan_en <= '0;
      loop_kp <= KP_RESET;
      loop_ki <= KI_RESET;
      loop_w2 <= W2_RESET;
      loop_w4 <= W4_RESET;
      lane_target <= TARGET_RESET;
      lane_shift <= SHIFT_RESET;
      lane_start <= START_RESET;
    end else if (access) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (write_chan_en[c/32]) begin
          chan_en[c] <= pwdata[c%32];
        end
      end
      if (write_loop) begin
        loop_kp <= pwdata[2:0];
        loop_ki <= pwdata[7:4];
        loop_w2 <= pwdata[15:8];
        loop_w4 <= pwdata[23:16];
      end
      if (write_lane) begin
        lane_target <= pwdata[5:0];
        lane_shift <= pwdata[12:8];
        lane_start <= pwdata[21:16];
      end
    end
  end

  // STATUS BANKS
  // Each partition and this unit hold the status in two clk_d4 banks. Reads
  // go to the bank last completed, read_bank, while the next snapshot is
  // written into the other.
  status_t status_bank [2];
  status_t status_read;
  logic    read_bank;
  logic    status_valid;  // a snapshot since the line side left reset

  assign status_read = status_bank[read_bank];

  // STATUS ADDRESS
  // Every partition sees the same local word, and the read mux picks the
  // partition. Word 14 takes local word 6 of all of them at once.
  logic [4:0]  local_word;
  logic [2:0]  part;
  logic [31:0] status_word;
  logic [19:0] lock_read;      // frame locks [9:0], multiframe locks [19:10]

  always_comb begin
    local_word = 5'd0;
    part = group[3:1];
    if (word[9:4] == 6'd1) begin
      local_word = {4'd0, group[0]};
    end else if (word[9:4] == 6'd2) begin
      local_word = {4'd1, group[0]};
    end else if (word[9:4] == 6'd3) begin
      local_word = {4'd2, group[0]};
    end else if (word == 10'd14) begin
      local_word = 5'd6;
    end else if (word >= 10'd64) begin
      local_word = {1'b1, channel[3:0]};
      part = channel[6:4];
    end
  end

  assign stat_addr = {read_bank, local_word};

  always_comb begin
    status_word = '0;
    lock_read = '0;
    for (int p = 0; p < PAIRS; p++) begin
      if (part == 3'(p)) begin
        status_word = stat_data[32*p +: 32];
      end
      lock_read[2*p +: 2] = stat_data[32*p +: 2];
      lock_read[10 + 2*p +: 2] = stat_data[32*p + 2 +: 2];
    end
  end

  // READ MUX

  always_comb begin
    is_readable = 1'b1;
    read_value = '0;
    case (word)
      10'd0:   read_value = ID_VALUE;
      10'd1:   read_value[3:0] = 4'(GROUPS);
      10'd4:   read_value = chan_en_read[31:0];
      10'd5:   read_value = chan_en_read[63:32];
      10'd6:   read_value = chan_en_read[95:64];
      10'd8:   read_value = {8'd0, loop_w4, loop_w2, loop_ki, 1'b0, loop_kp};
      10'd9:   read_value = {10'd0, lane_start, 3'd0, lane_shift, 2'd0, lane_target};
      10'd12:  read_value = {status_read.odu4_lom_count, 14'd0, status_read.odu4_lock, status_valid};
      10'd13:  read_value[11:0] = status_read.r4;
      10'd14:  read_value = {6'd0, lock_read[19:10], 6'd0, lock_read[9:0]};
      default: is_readable = 1'b0;
    endcase

    // per group and per channel, from the addressed partition
    if (word[9:4] >= 6'd1 && word[9:4] <= 6'd3 && group < 4'(GROUPS)) begin
      is_readable = 1'b1;
      read_value = status_word;
    end
    if (word >= 10'd64 && word < 10'(64 + CHANNELS)) begin
      is_readable = 1'b1;
      read_value = status_word;
    end

    // Status reads zero until the first snapshot after a line reset.
    if (word >= 10'd12 && !status_valid) begin
      read_value = '0;
    end
  end

  // APB RESPONSE
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
      write_loop <= 1'b0;
      write_lane <= 1'b0;
      write_chan_en <= '0;
    end else begin
      pready <= setup;
      pslverr <= setup && is_error;
      write_loop <= setup && pwrite && is_loop;
      write_lane <= setup && pwrite && is_lane;
      write_chan_en[0] <= setup && pwrite && (word == 10'd4);
      write_chan_en[1] <= setup && pwrite && (word == 10'd5);
      write_chan_en[2] <= setup && pwrite && (word == 10'd6);
      if (setup && !pwrite) begin
        prdata <= is_readable ? read_value : '0;
      end
    end
  end

  // HANDSHAKE, PCLK SIDE
  // One four-phase handshake runs continuously. The request carries the
  // held configuration to clk_d4, and the acknowledge reports a status
  // snapshot in the bank that the request named.
  logic    request;
  logic    acknowledge;
  logic    acknowledge_sync;
  logic    line_ready;
  logic    line_ready_sync;
  config_t config_hold;   // stable while request is high
  logic    bank_hold;     // bank to write, stable while request is high

  sync_2ff #(.WIDTH(2)) u_line_to_pclk (
    .clk (pclk),
    .d   ({acknowledge, line_ready}),
    .q   ({acknowledge_sync, line_ready_sync})
  );

  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      request <= 1'b0;
    end else if (!request && !acknowledge_sync) begin
      request <= 1'b1;
    end else if (request && acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!request && !acknowledge_sync) begin
      config_hold.chan_en <= chan_en;
      config_hold.kp <= loop_kp;
      config_hold.ki <= loop_ki;
      config_hold.w2 <= loop_w2;
      config_hold.w4 <= loop_w4;
      config_hold.target <= lane_target;
      config_hold.shift <= lane_shift;
      config_hold.start <= lane_start;
      bank_hold <= !read_bank;
    end
  end

  // The bank number is held data like the banks themselves. It changes only
  // with a snapshot, which comes before the acknowledge that this edge sees.
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      read_bank <= 1'b0;
    end else if (request && acknowledge_sync) begin
      read_bank <= stat_bank;
    end
  end

  // A line reset drops line_ready for longer than a copy of the snapshot
  // from before the reset takes in pclk, so no such copy can mark status
  // valid after the reset.
  always_ff @(posedge pclk) begin
    if (!presetn_sync || !line_ready_sync) begin
      status_valid <= 1'b0;
    end else if (request && acknowledge_sync) begin
      status_valid <= 1'b1;
    end
  end

  // HANDSHAKE, CLK_D4 SIDE
  logic    rst_q;
  logic    request_sync;
  logic    capture;
  config_t shadow;

  always_ff @(posedge clk_d4) begin
    rst_q <= rst_d4;
  end

  sync_2ff #(.WIDTH(1)) u_request_to_line (
    .clk (clk_d4),
    .d   (request),
    .q   (request_sync)
  );

  // The banks are written one cycle after the capture. The first status
  // registers to clear in a line reset do so two clk edges after rst_clk
  // rises, so a bank written later holds a mix of values from before and
  // during the reset. The acknowledge therefore rises one cycle after the
  // write, and only if rst_clk is still low then. A write that is not
  // acknowledged went to the bank that is not read, and the next capture
  // writes it again. The acknowledge falls only after the request, through
  // a line reset too, so a bank never moves while the pclk side may read it.
  logic written;

  assign capture = request_sync && !acknowledge && !stat_capture && !written && !rst_q;

  always_ff @(posedge clk_d4) begin
    stat_capture <= capture;
    written <= stat_capture;
    acknowledge <= request_sync && (acknowledge || (written && !rst_clk));
  end

  always_ff @(posedge clk_d4) begin
    if (capture) begin
      stat_bank <= bank_hold;
    end
  end

  always_ff @(posedge clk_d4) begin
    if (rst_q) begin
      line_ready <= 1'b0;
    end else begin
      line_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk_d4) begin
    if (rst_q) begin
      shadow <= CONFIG_RESET;
    end else if (capture) begin
      shadow <= config_hold;
    end
  end

  // The own fields come straight from their registers in clk, timed in one
  // clk period.
  always_ff @(posedge clk_d4) begin
    if (stat_capture) begin
      status_bank[stat_bank] <= '{
        odu4_lock:      odu4_lock,
        odu4_lom_count: odu4_lom_count,
        r4:             r4
      };
    end
  end

  // CONFIGURATION OUTPUTS
  assign cfg_chan_en = 80'(shadow.chan_en);
  assign cfg_kp = shadow.kp;
  assign cfg_ki = shadow.ki;
  assign cfg_w2 = shadow.w2;
  assign cfg_w4 = shadow.w4;
  assign cfg_target = shadow.target;
  assign cfg_shift = shadow.shift;
  assign cfg_start = shadow.start;

  // ASSERTIONS
  // The bank that the copy edge moves to must have held over the two edges
  // since the acknowledge was first sampled, and the bank being read must
  // hold while status is valid. A write never goes to the bank being read,
  // which covers the partitions' banks as well. The checks are off while
  // presetn is asserted or unknown, as reads return zero then.
  a_snapshot_stable: assert property (@(posedge pclk) disable iff (presetn_sync !== 1'b1)
    request && acknowledge_sync
    |-> status_bank[stat_bank] === $past(status_bank[stat_bank], 1)
        && status_bank[stat_bank] === $past(status_bank[stat_bank], 2));

  a_read_bank_stable: assert property (@(posedge pclk) disable iff (presetn_sync !== 1'b1)
    status_valid && $past(status_valid) && read_bank == $past(read_bank)
    |-> status_read === $past(status_read));

  a_bank_apart: assert property (@(posedge clk_d4) disable iff (presetn_sync !== 1'b1)
    stat_capture |-> !(status_valid && stat_bank == read_bank));

endmodule
