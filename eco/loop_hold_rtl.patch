diff -ru a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -19,6 +19,7 @@
   input  logic                   rst_clk,
   input  logic                   rst_d4,
   output logic [79:0]            cfg_chan_en,
+  output logic [79:0]            cfg_hold,
   output logic [2:0]             cfg_kp,
   output logic [3:0]             cfg_ki,
   output logic [7:0]             cfg_w2,
@@ -87,6 +88,7 @@
   logic        setup;
   logic        access;
   logic        is_chan_en;
+  logic        is_hold;
   logic        is_loop;
   logic        is_lane;
   logic        is_writable;
@@ -96,6 +98,7 @@
   logic        write_loop;
   logic        write_lane;
   logic [2:0]  write_chan_en;
+  logic [2:0]  write_hold;
   logic [1:0]  unused_byte_offset;  // paddr[1:0] is ignored
 
   assign unused_byte_offset = paddr[1:0];
@@ -108,7 +111,8 @@
   assign is_chan_en = (word == 10'd4) || (word == 10'd5) || (word == 10'd6);
   assign is_loop = (word == 10'd8);
   assign is_lane = (word == 10'd9);
-  assign is_writable = is_chan_en || is_loop || is_lane;
+  assign is_hold = (word == 10'd192) || (word == 10'd193) || (word == 10'd194);
+  assign is_writable = is_chan_en || is_loop || is_lane || is_hold;
   assign is_error = pwrite ? !is_writable : !is_readable;
 
   // CONFIGURATION REGISTERS
@@ -121,9 +125,12 @@
   logic [4:0]          lane_shift;
   logic [5:0]          lane_start;
 
+  logic [CHANNELS-1:0] loop_hold;
   logic [95:0]         chan_en_read;  // absent channels read zero
+  logic [95:0]         loop_hold_read;
 
   assign chan_en_read = 96'(chan_en);
+  assign loop_hold_read = 96'(loop_hold);
 
   always_ff @(posedge pclk) begin
     if (!presetn_sync) begin
@@ -135,11 +142,15 @@
       lane_target <= TARGET_RESET;
       lane_shift <= SHIFT_RESET;
       lane_start <= START_RESET;
+      loop_hold <= '0;
     end else if (access) begin
       for (int c = 0; c < CHANNELS; c++) begin
         if (write_chan_en[c/32]) begin
           chan_en[c] <= pwdata[c%32];
         end
+        if (write_hold[c/32]) begin
+          loop_hold[c] <= pwdata[c%32];
+        end
       end
       if (write_loop) begin
         loop_kp <= pwdata[2:0];
@@ -212,7 +223,7 @@
     read_value = '0;
     case (word)
       10'd0:   read_value = ID_VALUE;
-      10'd1:   read_value[3:0] = 4'(GROUPS);
+      10'd1:   read_value = {23'd0, 1'b1, 4'd0, 4'(GROUPS)};  // loop hold present
       10'd4:   read_value = chan_en_read[31:0];
       10'd5:   read_value = chan_en_read[63:32];
       10'd6:   read_value = chan_en_read[95:64];
@@ -221,6 +232,9 @@
       10'd12:  read_value = {status_read.odu4_lom_count, 14'd0, status_read.odu4_lock, status_valid};
       10'd13:  read_value[11:0] = status_read.r4;
       10'd14:  read_value = {6'd0, lock_read[19:10], 6'd0, lock_read[9:0]};
+      10'd192: read_value = loop_hold_read[31:0];
+      10'd193: read_value = loop_hold_read[63:32];
+      10'd194: read_value = loop_hold_read[95:64];
       default: is_readable = 1'b0;
     endcase
 
@@ -234,8 +248,9 @@
       read_value = status_word;
     end
 
-    // Status reads zero until the first snapshot after a line reset.
-    if (word >= 10'd12 && !status_valid) begin
+    // Status reads zero until the first snapshot after a line reset. Loop
+    // hold is configuration and reads back at all times.
+    if (word >= 10'd12 && !is_hold && !status_valid) begin
       read_value = '0;
     end
   end
@@ -249,6 +264,7 @@
       write_loop <= 1'b0;
       write_lane <= 1'b0;
       write_chan_en <= '0;
+      write_hold <= '0;
     end else begin
       pready <= setup;
       pslverr <= setup && is_error;
@@ -257,6 +273,9 @@
       write_chan_en[0] <= setup && pwrite && (word == 10'd4);
       write_chan_en[1] <= setup && pwrite && (word == 10'd5);
       write_chan_en[2] <= setup && pwrite && (word == 10'd6);
+      write_hold[0] <= setup && pwrite && (word == 10'd192);
+      write_hold[1] <= setup && pwrite && (word == 10'd193);
+      write_hold[2] <= setup && pwrite && (word == 10'd194);
       if (setup && !pwrite) begin
         prdata <= is_readable ? read_value : '0;
       end
@@ -273,6 +292,7 @@
   logic    line_ready;
   logic    line_ready_sync;
   config_t config_hold;   // stable while request is high
+  logic [CHANNELS-1:0] loop_hold_held;  // stable while request is high
   logic    bank_hold;     // bank to write, stable while request is high
 
   sync_2ff #(.WIDTH(2)) u_line_to_pclk (
@@ -301,6 +321,7 @@
       config_hold.target <= lane_target;
       config_hold.shift <= lane_shift;
       config_hold.start <= lane_start;
+      loop_hold_held <= loop_hold;
       bank_hold <= !read_bank;
     end
   end
@@ -382,6 +403,16 @@
     end
   end
 
+  // The hold bits keep their shadow through a line reset, so that a switch
+  // in progress stays held. No capture happens during the reset.
+  logic [CHANNELS-1:0] loop_hold_shadow;
+
+  always_ff @(posedge clk_d4) begin
+    if (capture) begin
+      loop_hold_shadow <= loop_hold_held;
+    end
+  end
+
   // The own fields come straight from their registers in clk, timed in one
   // clk period.
   always_ff @(posedge clk_d4) begin
@@ -396,6 +427,7 @@
 
   // CONFIGURATION OUTPUTS
   assign cfg_chan_en = 80'(shadow.chan_en);
+  assign cfg_hold = 80'(loop_hold_shadow);
   assign cfg_kp = shadow.kp;
   assign cfg_ki = shadow.ki;
   assign cfg_w2 = shadow.w2;
diff -ru a/rtl/desync_odu4.sv b/rtl/desync_odu4.sv
--- a/rtl/desync_odu4.sv
+++ b/rtl/desync_odu4.sv
@@ -251,6 +251,7 @@
 
   // REGISTERS
   logic [79:0]         cfg_chan_en;
+  logic [79:0]         cfg_hold;
   logic [2:0]          cfg_kp;
   logic [3:0]          cfg_ki;
   logic [7:0]          cfg_w2;
@@ -265,8 +266,10 @@
 
   if (PAIRS < 5) begin : g_absent_pairs
     logic [79-16*PAIRS:0] unused_chan_en;
+    logic [79-16*PAIRS:0] unused_hold;
 
     assign unused_chan_en = cfg_chan_en[79:16*PAIRS];
+    assign unused_hold = cfg_hold[79:16*PAIRS];
   end
 
   apb_regs #(.GROUPS(GROUPS)) u_apb_regs (
@@ -284,6 +287,7 @@
     .rst_clk        (rst_clk),
     .rst_d4         (rst_d4),
     .cfg_chan_en    (cfg_chan_en),
+    .cfg_hold       (cfg_hold),
     .cfg_kp         (cfg_kp),
     .cfg_ki         (cfg_ki),
     .cfg_w2         (cfg_w2),
@@ -387,6 +391,7 @@
     .r2           (part_r2[3*PAIRS-1:0]),
     .r4           (r4),
     .chan_en      (cfg_chan_en[8*PAIRS-1:0]),
+    .hold         (cfg_hold[8*PAIRS-1:0]),
     .kp           (cfg_kp),
     .ki           (cfg_ki),
     .w2           (cfg_w2),
@@ -409,6 +414,7 @@
     .r2           (part_r2[3*GROUPS-1:3*PAIRS]),
     .r4           (r4),
     .chan_en      (cfg_chan_en[8*GROUPS-1:8*PAIRS]),
+    .hold         (cfg_hold[8*GROUPS-1:8*PAIRS]),
     .kp           (cfg_kp),
     .ki           (cfg_ki),
     .w2           (cfg_w2),
diff -ru a/rtl/loop_engine.sv b/rtl/loop_engine.sv
--- a/rtl/loop_engine.sv
+++ b/rtl/loop_engine.sv
@@ -14,6 +14,7 @@
   input  logic [11:0]         r4,
 
   input  logic [8*SLOTS-1:0]  chan_en,
+  input  logic [8*SLOTS-1:0]  hold,
   input  logic [2:0]          kp,
   input  logic [3:0]          ki,
   input  logic [7:0]          w2,
@@ -249,7 +250,8 @@
   end
 
   // CONTEXT WRITE AND FREQUENCY WORD
-  // Counts of a channel that was disabled while in flight are dropped here.
+  // Counts of a channel that was disabled while in flight, or that is held,
+  // are dropped here.
   logic signed [28:0] y;
   logic signed [29:0] y_offset;
   logic signed [36:0] f_offset;
@@ -260,7 +262,7 @@
     write_enable = 1'b0;
     for (int c = 0; c < 8*SLOTS; c++) begin
       if ({filter_slot, filter_index} == 6'(c)) begin
-        write_enable = filter_valid && chan_en[c];
+        write_enable = filter_valid && chan_en[c] && !hold[c];
       end
     end
   end
