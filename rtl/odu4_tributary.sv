// ODU4 tributary slice: sigma-delta data/stuff decision and packing of one ODU2 into 64-bit words.
module odu4_tributary
  import desync_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // OPU4 byte and position
  input  logic [7:0]  data_byte,
  input  logic        present,
  input  logic [2:0]  index,
  input  logic        extract,
  input  logic        multiframe_start,
  input  logic        lock,

  // justification control
  input  logic        jc_select,
  input  logic        jc_cm_good,
  input  logic        jc_cm_in_range,
  input  logic [9:0]  jc_gap,
  input  logic        jc_cnd_good,
  input  logic [2:0]  jc_r2,

  // ODU2 words and residue
  output logic [63:0] odu2_word,
  output logic        odu2_toggle,
  output logic [2:0]  r2,

  // status
  output logic [7:0]  crc_count,
  output logic [7:0]  range_count
);

  localparam logic [13:0] ENTITIES = 14'(ODU4_ENTITIES);

  // RESET
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // JUSTIFICATION CONTROL
  logic       entity_end;
  logic       take;
  logic [9:0] gap_last;
  logic       gap_last_valid;
  logic [9:0] gap;
  logic       gap_valid;
  logic       data_current;

  assign entity_end = present && index == 3'd7;
  assign take = present && extract && gap_valid && data_current && !multiframe_start;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      gap_last <= 10'd0;
      gap_last_valid <= 1'b0;
      crc_count <= 8'd0;
      range_count <= 8'd0;
      r2 <= 3'd0;
    end else begin
      if (!lock) begin
        gap_last_valid <= 1'b0;
      end else if (jc_select && jc_cm_good && jc_cm_in_range) begin
        gap_last <= jc_gap;
        gap_last_valid <= 1'b1;
      end
      if (jc_select && !jc_cm_good && crc_count != 8'hFF) begin
        crc_count <= crc_count + 8'd1;
      end
      if (jc_select && jc_cm_good && !jc_cm_in_range && range_count != 8'hFF) begin
        range_count <= range_count + 8'd1;
      end
      if (jc_select && jc_cnd_good) begin
        r2 <= jc_r2;
      end
    end
  end

  // SIGMA-DELTA
  // The slice keeps its gap 15200 - Cm (400 to 700) in place of Cm. Entity j
  // is data when the accumulator (j - 1) * Cm mod 15200 is at least the gap,
  // which is the wrap of a + Cm past 15200.
  logic [13:0] accumulator;
  logic        next_data;
  logic [13:0] next_accumulator;

  assign next_data = accumulator >= {4'd0, gap};

  always_comb begin
    if (next_data) begin
      next_accumulator = accumulator - {4'd0, gap};
    end else begin
      next_accumulator = ENTITIES - {4'd0, gap - accumulator[9:0]};
    end
  end

  // Entity 1 is always stuff and leaves Cm in the accumulator.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      gap_valid <= 1'b0;
      data_current <= 1'b0;
    end else begin
      if (!lock) begin
        gap_valid <= 1'b0;
      end else if (multiframe_start) begin
        gap_valid <= gap_last_valid;
      end
      if (multiframe_start) begin
        data_current <= 1'b0;
      end else if (entity_end) begin
        data_current <= next_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (multiframe_start) begin
      gap <= gap_last;
      accumulator <= ENTITIES - {4'd0, gap_last};
    end else if (entity_end) begin
      accumulator <= next_accumulator;
    end
  end

  // PACKING
  logic [55:0] assembly;

  always_ff @(posedge clk) begin
    if (take) begin
      assembly <= {assembly[47:0], data_byte};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      odu2_word <= 64'd0;
      odu2_toggle <= 1'b0;
    end else if (take && index == 3'd7) begin
      odu2_word <= {assembly, data_byte};
      odu2_toggle <= ~odu2_toggle;
    end
  end

endmodule
