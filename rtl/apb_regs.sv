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
  input  logic [8*GROUPS-1:0]    odu4_crc_count,
  input  logic [8*GROUPS-1:0]    odu4_range_count,
  input  logic [3*GROUPS-1:0]    r2,
  input  logic [11:0]            r4,
  input  logic [GROUPS-1:0]      odu2_frame_lock,
  input  logic [GROUPS-1:0]      odu2_mframe_lock,
  input  logic [8*GROUPS-1:0]    odu2_lof_count,
  input  logic [8*GROUPS-1:0]    odu2_crc_count,
  input  logic [8*GROUPS-1:0]    odu2_range_count,
  input  logic [112*GROUPS-1:0]  last_cm,
  input  logic [8*GROUPS-1:0]    cm_seen,
  input  logic [16*GROUPS-1:0]   overflow_count,
  input  logic [16*GROUPS-1:0]   underflow_count
);

  localparam int CHANNELS = 8 * GROUPS;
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
    logic                  odu4_lock;
    logic [15:0]           odu4_lom_count;
    logic [8*GROUPS-1:0]   odu4_crc_count;
    logic [8*GROUPS-1:0]   odu4_range_count;
    logic [3*GROUPS-1:0]   r2;
    logic [11:0]           r4;
    logic [GROUPS-1:0]     odu2_frame_lock;
    logic [GROUPS-1:0]     odu2_mframe_lock;
    logic [8*GROUPS-1:0]   odu2_lof_count;
    logic [8*GROUPS-1:0]   odu2_crc_count;
    logic [8*GROUPS-1:0]   odu2_range_count;
    logic [112*GROUPS-1:0] last_cm;
    logic [8*GROUPS-1:0]   cm_seen;
    logic [16*GROUPS-1:0]  overflow_count;
    logic [16*GROUPS-1:0]  underflow_count;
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

  // STATUS COPY
  status_t status_copy;  // pclk copy of the last snapshot
  logic    status_valid; // a snapshot since the line side left reset

  // READ MUX
  // Indexed fields are widened to every index that the address can hold, so
  // that no read runs past a field whatever GROUPS is.
  logic [127:0]  odu4_crc_read;
  logic [127:0]  odu4_range_read;
  logic [47:0]   r2_read;
  logic [127:0]  lof_read;
  logic [127:0]  odu2_crc_read;
  logic [127:0]  odu2_range_read;
  logic [255:0]  overflow_read;
  logic [255:0]  underflow_read;
  logic [1791:0] last_cm_read;
  logic [127:0]  cm_seen_read;

  assign odu4_crc_read = 128'(status_copy.odu4_crc_count);
  assign odu4_range_read = 128'(status_copy.odu4_range_count);
  assign r2_read = 48'(status_copy.r2);
  assign lof_read = 128'(status_copy.odu2_lof_count);
  assign odu2_crc_read = 128'(status_copy.odu2_crc_count);
  assign odu2_range_read = 128'(status_copy.odu2_range_count);
  assign overflow_read = 256'(status_copy.overflow_count);
  assign underflow_read = 256'(status_copy.underflow_count);
  assign last_cm_read = 1792'(status_copy.last_cm);
  assign cm_seen_read = 128'(status_copy.cm_seen);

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
      10'd12:  read_value = {status_copy.odu4_lom_count, 14'd0, status_copy.odu4_lock, status_valid};
      10'd13:  read_value[11:0] = status_copy.r4;
      10'd14:  read_value = {6'd0, 10'(status_copy.odu2_mframe_lock), 6'd0, 10'(status_copy.odu2_frame_lock)};
      default: is_readable = 1'b0;
    endcase

    // per group
    if (word[9:4] == 6'd1 && group < 4'(GROUPS)) begin
      is_readable = 1'b1;
      read_value[7:0] = odu4_crc_read[8*group +: 8];
      read_value[15:8] = odu4_range_read[8*group +: 8];
      read_value[18:16] = r2_read[3*group +: 3];
    end
    if (word[9:4] == 6'd2 && group < 4'(GROUPS)) begin
      is_readable = 1'b1;
      read_value[7:0] = lof_read[8*group +: 8];
      read_value[15:8] = odu2_crc_read[8*group +: 8];
      read_value[23:16] = odu2_range_read[8*group +: 8];
    end
    if (word[9:4] == 6'd3 && group < 4'(GROUPS)) begin
      is_readable = 1'b1;
      read_value[15:0] = overflow_read[16*group +: 16];
      read_value[31:16] = underflow_read[16*group +: 16];
    end

    // per channel
    if (word >= 10'd64 && word < 10'(64 + CHANNELS)) begin
      is_readable = 1'b1;
      read_value[13:0] = last_cm_read[14*channel +: 14];
      read_value[31] = cm_seen_read[channel];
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
  // held configuration to clk_d4, and the acknowledge brings back a status
  // snapshot that stays still until the next request arrives there.
  logic    request;
  logic    acknowledge;
  logic    acknowledge_sync;
  logic    line_ready;
  logic    line_ready_sync;
  config_t config_hold;   // stable while request is high
  status_t snapshot;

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
    end
  end

  always_ff @(posedge pclk) begin
    if (request && acknowledge_sync) begin
      status_copy <= snapshot;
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
  status_t status_now;
  config_t shadow;

  always_ff @(posedge clk_d4) begin
    rst_q <= rst_d4;
  end

  sync_2ff #(.WIDTH(1)) u_request_to_line (
    .clk (clk_d4),
    .d   (request),
    .q   (request_sync)
  );

  // No snapshot is taken in reset. The acknowledge rises only with a
  // capture and falls only after the request, through a line reset too, so
  // the snapshot never moves while the pclk side may still copy it.
  assign capture = request_sync && !acknowledge && !rst_q;

  always_ff @(posedge clk_d4) begin
    acknowledge <= request_sync && (acknowledge || capture);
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

  // The snapshot takes the counters straight from their own registers in
  // clk, clk_d2 and clk_d4. Those paths are timed in one clk period.
  assign status_now = '{
    odu4_lock:        odu4_lock,
    odu4_lom_count:   odu4_lom_count,
    odu4_crc_count:   odu4_crc_count,
    odu4_range_count: odu4_range_count,
    r2:               r2,
    r4:               r4,
    odu2_frame_lock:  odu2_frame_lock,
    odu2_mframe_lock: odu2_mframe_lock,
    odu2_lof_count:   odu2_lof_count,
    odu2_crc_count:   odu2_crc_count,
    odu2_range_count: odu2_range_count,
    last_cm:          last_cm,
    cm_seen:          cm_seen,
    overflow_count:   overflow_count,
    underflow_count:  underflow_count
  };

  always_ff @(posedge clk_d4) begin
    if (capture) begin
      snapshot <= status_now;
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
  // The copy edge comes two pclk edges after the acknowledge was first
  // sampled, so the snapshot must hold over those edges. The check is off
  // while presetn is asserted or unknown, as no copy is made then.
  a_snapshot_stable: assert property (@(posedge pclk) disable iff (presetn_sync !== 1'b1)
    request && acknowledge_sync
    |-> snapshot === $past(snapshot, 1) && snapshot === $past(snapshot, 2));

endmodule
