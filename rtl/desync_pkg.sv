// Constants shared by the demapper and desynchronizer units.
package desync_pkg;

  // LOOP CONSTANTS
  localparam int unsigned Y0 = 15168 * 256;       // nominal ODU0 count, 1/256 byte per multiframe
  localparam int unsigned KF = 122;               // NCO increment per 1/256 byte
  localparam int unsigned F0 = 473726976;         // Y0 * KF

  // JUSTIFICATION LIMITS
  localparam int unsigned ODU4_CM_MIN = 14500;
  localparam int unsigned ODU4_CM_MAX = 14800;
  localparam int unsigned ODU2_CM_MIN = 15100;
  localparam int unsigned ODU2_CM_MAX = 15232;
  localparam int unsigned ODU4_ENTITIES = 15200;  // 8-byte entities of one ODU2 per OPU4 multiframe
  localparam int unsigned ODU2_POSITIONS = 15232; // byte positions of one ODU0 per ODU2 multiframe
  localparam int unsigned ODU4_MF_CYCLES = 131720;

  // FRAME SIZES
  localparam int unsigned ODU4_ROW_WORDS = 381;
  localparam int unsigned ODU4_FRAME_WORDS = 1524;
  localparam int unsigned ODU2_ROW_WORDS = 478;
  localparam int unsigned ODU2_FRAME_WORDS = 1912;

  // REGISTER DEFAULTS
  localparam logic [2:0] KP_RESET = 3'd3;
  localparam logic [3:0] KI_RESET = 4'd13;
  localparam logic [7:0] W2_RESET = 8'sd32;
  localparam logic [7:0] W4_RESET = -8'sd4;
  localparam logic [5:0] TARGET_RESET = 6'd16;
  localparam logic [4:0] SHIFT_RESET = 5'd16;
  localparam logic [5:0] START_RESET = 6'd16;

endpackage
