`timescale 1ps / 1ps
// OPU4 stream that carries a framed ODU2 with justification control per group.
module line_source #(
  parameter int GROUPS = 6
) (
  input  logic        clk,
  output logic [79:0] odu4_data,
  output logic        odu4_valid,
  output logic        odu4_sof
);

  localparam int ROW_WORDS = 381;
  localparam int ROW_BYTES = 380;          // of one ODU2 per ODU4 row
  localparam int ENTITIES = 15200;
  localparam int ODU2_ROW = 3824;
  localparam int ODU2_FRAME = 4 * ODU2_ROW;
  localparam int FIRST_OMFI = 60;          // the JC of every group follows lock
  localparam int FIRST_MFAS = 253;         // ODU2 multiframe lock just ahead of the ODU0 JC

  // Cm of each ODU2 in the ODU4 and of each ODU0 in its ODU2, inside their
  // valid ranges and different from group to group.
  function automatic int odu2_cm(int g);
    return 14600 + 20 * g;
  endfunction

  function automatic int odu0_cm(int g, int k);
    return 15120 + 4 * g + 2 * k;
  endfunction

  function automatic logic [7:0] crc8(logic [7:0] first, logic [7:0] second);
    logic [15:0] data;
    logic [7:0] crc;
    data = {first, second};
    crc = 8'h00;
    for (int i = 15; i >= 0; i--) begin
      crc = (crc[7] ^ data[i]) ? ({crc[6:0], 1'b0} ^ 8'h0D) : {crc[6:0], 1'b0};
    end
    return crc;
  endfunction

  // ODU2 STREAMS
  int odu2_position [GROUPS];
  int mfas [GROUPS];

  initial begin
    for (int g = 0; g < GROUPS; g++) begin
      odu2_position[g] = 1000 * g;
      mfas[g] = FIRST_MFAS;
    end
  end

  function automatic logic [7:0] odu2_byte(int g);
    int row;
    int column;
    int k;
    logic [7:0] value;
    row = odu2_position[g] / ODU2_ROW;
    column = odu2_position[g] % ODU2_ROW + 1;
    k = mfas[g] % 8;
    value = 8'($urandom());
    if (row == 0 && column <= 3) begin
      value = 8'hF6;
    end else if (row == 0 && column <= 6) begin
      value = 8'h28;
    end else if (row == 0 && column == 7) begin
      value = 8'(mfas[g]);
    end else if (row < 3 && column == 16) begin
      case (row)
        0: value = {2'b00, 6'(odu0_cm(g, k) >> 8)};
        1: value = 8'(odu0_cm(g, k));
        default: value = crc8({2'b00, 6'(odu0_cm(g, k) >> 8)}, 8'(odu0_cm(g, k)));
      endcase
    end
    odu2_position[g]++;
    if (odu2_position[g] == ODU2_FRAME) begin
      odu2_position[g] = 0;
      mfas[g] = (mfas[g] + 1) % 256;
    end
    return value;
  endfunction

  // ODU4 FRAMES
  int word = 0;
  int row = 0;
  int omfi = FIRST_OMFI;

  function automatic logic [7:0] overhead_byte(int lane);
    int g;
    logic [7:0] jc1;
    logic [7:0] jc2;
    logic [7:0] jc4;
    g = omfi - 70;
    jc1 = {2'b00, 6'(odu2_cm(g) >> 8)};
    jc2 = 8'(odu2_cm(g));
    jc4 = {5'b00000, 3'(g + 3)};
    if (row == 3) begin
      return (lane == 1) ? 8'(omfi) : 8'h00;
    end
    if (g < 0 || g >= GROUPS) begin
      return 8'h00;
    end
    case ({row[1:0], lane[0]})
      3'b000: return jc4;
      3'b001: return jc1;
      3'b010: return 8'h00;
      3'b011: return jc2;
      3'b100: return crc8(jc4, 8'h00);
      default: return crc8(jc1, jc2);
    endcase
  endfunction

  // Lane b carries ODU2 (b - 2) mod 10. A byte of the lane is ODU2 data when
  // its eight-byte entity in the OPU4 multiframe is a data entity.
  function automatic logic [7:0] lane_byte(int lane);
    int g;
    int index;
    int entity;
    if (word == 0 && lane < 2) begin
      return overhead_byte(lane);
    end
    if (word == ROW_WORDS - 1 && lane >= 2) begin
      return 8'h00;
    end
    g = (lane + 8) % 10;
    if (g >= GROUPS) begin
      return 8'($urandom());
    end
    index = (omfi * 4 + row) * ROW_BYTES + ((lane < 2) ? word - 1 : word);
    entity = index / 8 + 1;
    if ((longint'(entity) * odu2_cm(g)) % ENTITIES < odu2_cm(g)) begin
      return odu2_byte(g);
    end
    return 8'h00;
  endfunction

  initial begin
    odu4_data = '0;
    odu4_valid = 1'b0;
    odu4_sof = 1'b0;
  end

  // One word in sixteen is left out, near the line's 104.8 of 112.8 Gb/s.
  always @(posedge clk) begin
    #1;
    odu4_valid = ($urandom_range(0, 15) != 0);
    odu4_sof = 1'b0;
    if (!odu4_valid) begin
      odu4_data = {$urandom(), $urandom(), 16'($urandom())};
    end else begin
      odu4_sof = (word == 0 && row == 0);
      for (int lane = 0; lane < 10; lane++) begin
        odu4_data[79 - 8 * lane -: 8] = lane_byte(lane);
      end
      word++;
      if (word == ROW_WORDS) begin
        word = 0;
        row++;
        if (row == 4) begin
          row = 0;
          omfi = (omfi + 1) % 80;
        end
      end
    end
  end

endmodule
