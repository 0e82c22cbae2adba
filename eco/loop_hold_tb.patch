--- a/tb/desync_tb.sv
+++ b/tb/desync_tb.sv
@@ -167,6 +167,8 @@
   localparam int R_ODU2_ERR = 10;
   localparam int R_LANE_ERR = 11;
   localparam int R_COUNT = 12;
+  localparam int R_LOOP_HOLD = 13;
+  localparam logic [31:0] PARAM_HOLD = 32'h0000_0100;   // loop hold present
   typedef struct {
     longint stamp;
     loop_settings_t settings;
@@ -208,6 +210,7 @@
     int cm;
     longint sent;
     bit optional;
+    bit dropped;      // sent while the channel was surely disabled or held
     int trace;
   } count_entry_t;
 
@@ -413,6 +416,7 @@
     bit lock_exact = 1'b0;          // multiframe lock at frame 2, where no false signal can come first
     longint fas_head_from = NEVER;  // payload bytes from this clk edge on are F6
     logic [MAX_CHANNELS-1:0] model_chan_en = '0;
+    logic [MAX_CHANNELS-1:0] model_hold = '0;
     logic [31:0] model_loop = LOOP_RESET;
     logic [31:0] model_lane = LANE_RESET;
     longint register_accesses = 0;
@@ -424,6 +428,9 @@
     bit en_value [MAX_CHANNELS];
     bit en_previous [MAX_CHANNELS];
     longint en_changed [MAX_CHANNELS];
+    bit hold_value [MAX_CHANNELS];
+    bit hold_previous [MAX_CHANNELS];
+    longint hold_changed [MAX_CHANNELS];
     int unsigned disable_position [MAX_CHANNELS];
     settings_change_t settings_changes [$];
     change_t r2_changes [QUEUE_GROUPS][$];
@@ -438,6 +445,8 @@
     longint frequency_total = 0;
     longint frequency_ambiguous = 0;
     longint frequency_initial = 0;
+    longint word_edge [MAX_CHANNELS];     // clk edge of the channel's last frequency word
+    longint word_sent [MAX_CHANNELS];     // and the JC3 edge of its count
     longint burst_edges [$];
     int burst_largest = 0;
     int rotation_phase [2];               // clk_d4 cycle minus slot, modulo 5, of each engine's words
@@ -674,14 +683,65 @@
 
     // LINE CONFIGURATION
 
+    // A count of a channel is applied when the channel is enabled and not
+    // held. Where a change stops that, the counts in flight may still be
+    // applied, and where a change allows it again, so may the counts of the
+    // last count latency that were dropped until then.
+    function bit applying(int c);
+      return en_value[c] && !hold_value[c];
+    endfunction
+
+    function void counts_uncertain(int c, bit was, longint stamp);
+      if (was && !applying(c)) begin
+        for (int index = 0; index < pending_counts[c].size(); index++) pending_counts[c][index].optional = 1'b1;
+      end
+      if (!was && applying(c)) begin
+        for (int index = 0; index < pending_counts[c].size(); index++) begin
+          if (pending_counts[c][index].dropped && pending_counts[c][index].sent >= stamp - count_latency) begin
+            pending_counts[c][index].dropped = 1'b0;
+            pending_counts[c][index].optional = 1'b1;
+          end
+        end
+      end
+    endfunction
+
+    function void hold_change(int c, bit value, longint stamp);
+      bit was;
+      if (hold_value[c] == value) return;
+      was = applying(c);
+      hold_previous[c] = hold_value[c];
+      hold_value[c] = value;
+      hold_changed[c] = stamp;
+      counts_uncertain(c, was, stamp);
+    endfunction
+
+    // 0 not held, 1 held, 2 either
+    function int hold_state(int c, longint stamp);
+      if (stamp - hold_changed[c] >= enable_window || hold_previous[c] == hold_value[c]) return hold_value[c] ? 1 : 0;
+      return 2;
+    endfunction
+
+    // 0 dropped, 1 applied, 2 either
+    function int apply_state(int c, longint stamp);
+      int enabled;
+      int held;
+      enabled = enable_state(c, stamp);
+      held = hold_state(c, stamp);
+      if (enabled == 0 || held == 1) return 0;
+      if (enabled == 1 && held == 0) return 1;
+      return 2;
+    endfunction
+
     function void enable_change(int c, bit value, longint stamp);
+      bit was;
       if (en_value[c] == value) return;
+      was = applying(c);
       en_previous[c] = en_value[c];
       en_value[c] = value;
       en_changed[c] = stamp;
+      counts_uncertain(c, was, stamp);
       if (!value) begin
         nco_word[c] = F0;
-        for (int index = 0; index < pending_counts[c].size(); index++) pending_counts[c][index].optional = 1'b1;
         disable_position[c] = stream_position[c];
         if (lane_state[c] == LANE_SYNCED || lane_state[c] == LANE_DROPS) begin
           lane_state[c] = LANE_DROPS;
@@ -931,14 +991,13 @@
           set_field(F_COUNT_CM + c, 0, 16383, moment);
           set_field(F_COUNT_SEEN + c, 0, 1, moment);
         end
-        state = enable_state(c, moment);
-        if (state != 0) begin
-          entry.cm = source_jc_cm[g];
-          entry.sent = moment;
-          entry.optional = !certain || state == 2;
-          entry.trace = source_jc_trace[g];
-          pending_counts[c].push_back(entry);
-        end
+        state = apply_state(c, moment);
+        entry.cm = source_jc_cm[g];
+        entry.sent = moment;
+        entry.optional = !certain || state == 2;
+        entry.dropped = state == 0;
+        entry.trace = source_jc_trace[g];
+        pending_counts[c].push_back(entry);
       end else begin
         if (source_jc_error[g] == 1) add_field(F_ODU2_CRC + g, certain ? 1 : 0, certain ? 0 : 1, moment);
         else add_field(F_ODU2_RANGE + g, certain ? 1 : 0, certain ? 0 : 1, moment);
@@ -1418,6 +1477,8 @@
             else if (result != first_result) differ = 1;
             if (!matched && result == word) begin
               matched = 1;
+              word_edge[c] = moment;
+              word_sent[c] = entry.sent;
               if (!loop_valid[c]) frequency_initial++;
               loop_states[c] = state;
               nco_word[c] = word;
@@ -1473,11 +1534,15 @@
       while (pending_counts[c].size() > 0) begin
         entry = pending_counts[c][0];
         if (moment - entry.sent > count_latency) begin
-          if (!entry.optional) fail($sformatf("no frequency word for channel %0d's count %0d sent at %0.3f us", c, entry.cm, edge_us(entry.sent)));
+          if (!entry.optional && !entry.dropped) fail($sformatf("no frequency word for channel %0d's count %0d sent at %0.3f us", c, entry.cm, edge_us(entry.sent)));
           void'(pending_counts[c].pop_front());
           continue;
         end
         if (moment < entry.sent) break;
+        if (entry.dropped) begin
+          void'(pending_counts[c].pop_front());
+          continue;
+        end
         if (match_count(c, entry, word, moment)) begin
           void'(pending_counts[c].pop_front());
           return;
@@ -1500,7 +1565,7 @@
     function void sweep_counts(longint moment);
       for (int c = 0; c < channels; c++) begin
         while (pending_counts[c].size() > 0 && moment - pending_counts[c][0].sent > count_latency) begin
-          if (!pending_counts[c][0].optional)
+          if (!pending_counts[c][0].optional && !pending_counts[c][0].dropped)
             fail($sformatf("no frequency word for channel %0d's count %0d sent at %0.3f us", c, pending_counts[c][0].cm, edge_us(pending_counts[c][0].sent)));
           void'(pending_counts[c].pop_front());
         end
@@ -1970,6 +2035,10 @@
         index = (word - 12'h100) / 4;
         return index < channels ? R_COUNT : R_INVALID;
       end
+      if (word >= 12'h300 && word < 12'h30C) begin
+        index = (word - 12'h300) / 4;
+        return R_LOOP_HOLD;
+      end
       return R_INVALID;
     endfunction
 
@@ -1982,6 +2051,15 @@
       return value;
     endfunction
 
+    function logic [31:0] hold_word(int index);
+      logic [31:0] value;
+      value = '0;
+      for (int b = 0; b < 32; b++) begin
+        if (32 * index + b < channels) value[b] = model_hold[32 * index + b];
+      end
+      return value;
+    endfunction
+
     function void check_status_word(int kind, int index, logic [31:0] data, longint now);
       if (data == 0 && now <= status_zero_until) return;
       case (kind)
@@ -2088,7 +2166,7 @@
     function void final_sweep(longint clk_edges);
       for (int c = 0; c < channels; c++) begin
         for (int index = 0; index < pending_counts[c].size(); index++) begin
-          if (!pending_counts[c][index].optional && clk_edges - pending_counts[c][index].sent > count_latency)
+          if (!pending_counts[c][index].optional && !pending_counts[c][index].dropped && clk_edges - pending_counts[c][index].sent > count_latency)
             fail($sformatf("no frequency word for channel %0d's count sent at %0.3f us", c, edge_us(pending_counts[c][index].sent)));
         end
       end
@@ -2199,10 +2277,11 @@
       int kind;
       int index;
       logic [MAX_CHANNELS-1:0] enables;
+      logic [MAX_CHANNELS-1:0] holds;
       register_accesses++;
       kind = register_kind(address, index);
       if (write) begin
-        if (error != (kind != R_CHAN_EN && kind != R_LOOP && kind != R_LANE)) fail($sformatf("write to %03h: pslverr %0d", address, error));
+        if (error != (kind != R_CHAN_EN && kind != R_LOOP && kind != R_LANE && kind != R_LOOP_HOLD)) fail($sformatf("write to %03h: pslverr %0d", address, error));
         if (error) return;
         case (kind)
           R_CHAN_EN: begin
@@ -2216,6 +2295,12 @@
             settings_change(decode_loop(model_loop), now);
           end
           R_LANE: model_lane = data & LANE_MASK;
+          R_LOOP_HOLD: begin
+            holds = model_hold;
+            for (int b = 0; b < 32; b++) if (32 * index + b < channels) holds[32 * index + b] = data[b];
+            model_hold = holds;
+            for (int c = 0; c < channels; c++) hold_change(c, holds[c], now);
+          end
           default: ;
         endcase
         return;
@@ -2224,10 +2309,11 @@
       case (kind)
         R_INVALID: if (read_data != 0) fail($sformatf("refused read of %03h returned %08h", address, read_data));
         R_ID: if (read_data != ID_VALUE) fail($sformatf("ID reads %08h", read_data));
-        R_PARAM: if (read_data != 32'(groups)) fail($sformatf("PARAM reads %08h", read_data));
+        R_PARAM: if (read_data != (PARAM_HOLD | 32'(groups))) fail($sformatf("PARAM reads %08h", read_data));
         R_CHAN_EN: if (read_data != chan_en_word(index)) fail($sformatf("CHAN_EN%0d reads %08h, expected %08h", index, read_data, chan_en_word(index)));
         R_LOOP: if (read_data != model_loop) fail($sformatf("LOOP_CFG reads %08h, expected %08h", read_data, model_loop));
         R_LANE: if (read_data != model_lane) fail($sformatf("LANE_CFG reads %08h, expected %08h", read_data, model_lane));
+        R_LOOP_HOLD: if (read_data != hold_word(index)) fail($sformatf("LOOP_HOLD%0d reads %08h, expected %08h", index, read_data, hold_word(index)));
         default: check_status_word(kind, index, read_data, now);
       endcase
     endfunction
@@ -2236,6 +2322,7 @@
       preset_fall_pedge = fall_pedge;
       preset_rise_pedge = NEVER;
       model_chan_en = '0;
+      model_hold = '0;
       model_loop = LOOP_RESET;
       model_lane = LANE_RESET;
     endfunction
@@ -2243,7 +2330,10 @@
     // the defaults reach the line within 1 us of presetn rising
     function void apb_reset_end(longint rise_pedge, longint now);
       preset_rise_pedge = rise_pedge;
-      for (int c = 0; c < channels; c++) enable_change(c, 1'b0, now);
+      for (int c = 0; c < channels; c++) begin
+        enable_change(c, 1'b0, now);
+        hold_change(c, 1'b0, now);
+      end
       settings_change(decode_loop(LOOP_RESET), now);
       status_zero_until = now + status_age + 2 * longint'(10.0 / clk_period_ns);
     endfunction
@@ -2482,6 +2572,7 @@
       reg_read(12'h0C0 + 12'(4 * g), data);
     end
     for (int c = 0; c < bench.channels; c++) reg_read(12'h100 + 12'(4 * c), data);
+    for (int index = 0; index < 3; index++) reg_read(12'h300 + 12'(4 * index), data);
     bench.note($sformatf("CHECK registers %s: %0s", label, bench.failures == earlier_failures ? "as modelled" : "mismatch"));
   endtask
 
@@ -2639,9 +2730,10 @@
     @(negedge pclk);
     reg_read(12'h000, data);
     apb_transfer(12'h004, 1'b0, 32'h0, data, error);
-    if (error || data[31:4] != 0 || data[3:0] < 4 || data[3:0] > MAX_GROUPS) bench.fail($sformatf("PARAM reads %08h", data));
+    if (error || (data & ~PARAM_HOLD) > 32'hF || data[3:0] < 4 || data[3:0] > MAX_GROUPS) bench.fail($sformatf("PARAM reads %08h", data));
+    else if (!data[8]) bench.fail($sformatf("PARAM reads %08h, without the loop hold flag", data));
 `ifdef DESYNC_GROUPS
-    else if (data != `DESYNC_GROUPS) bench.fail($sformatf("PARAM reads %08h on a top with %0d groups", data, `DESYNC_GROUPS));
+    else if (data != (PARAM_HOLD | `DESYNC_GROUPS)) bench.fail($sformatf("PARAM reads %08h on a top with %0d groups", data, `DESYNC_GROUPS));
 `endif
     else begin
       bench.groups = int'(data[3:0]);
@@ -2655,6 +2747,12 @@
     reg_write(12'h018, {16'h0000, enables[79:64]});
   endtask
 
+  task automatic write_holds(logic [MAX_CHANNELS-1:0] holds);
+    reg_write(12'h300, holds[31:0]);
+    reg_write(12'h304, holds[63:32]);
+    reg_write(12'h308, {16'h0000, holds[79:64]});
+  endtask
+
   task automatic configure(logic [MAX_CHANNELS-1:0] enables, logic [31:0] loop_value = LOOP_RESET);
     write_enables(enables);
     if (loop_value != LOOP_RESET) reg_write(12'h020, loop_value);
@@ -3066,11 +3164,17 @@
       reg_write(12'h018, value);
       reg_write(12'h020, value);
       reg_write(12'h024, ~value);
+      reg_write(12'h300, ~value);
+      reg_write(12'h304, value);
+      reg_write(12'h308, ~value);
       reg_read(12'h010, data);
       reg_read(12'h014, data);
       reg_read(12'h018, data);
       reg_read(12'h020, data);
       reg_read(12'h024, data);
+      reg_read(12'h300, data);
+      reg_read(12'h304, data);
+      reg_read(12'h308, data);
     end
 
     // address bits 1 and 0 are ignored
@@ -3078,11 +3182,13 @@
     reg_read(12'h021, data);
     reg_write(12'h016, 32'h8000_0001);
     reg_read(12'h017, data);
+    reg_write(12'h30B, 32'h8001_8001);
+    reg_read(12'h309, data);
 
     // refused transfers change nothing and read zero
     refused = '{12'h008, 12'h00C, 12'h01C, 12'h028, 12'h02C, 12'h03C, 12'h040 + 12'(4 * bench.groups), 12'h07C,
                 12'h080 + 12'(4 * bench.groups), 12'h0BC, 12'h0C0 + 12'(4 * bench.groups), 12'h0FC, 12'h100 + 12'(4 * bench.channels),
-                12'h2FC, 12'h300, 12'h7FC, 12'hFFC};
+                12'h2FC, 12'h30C, 12'h3FC, 12'h7FC, 12'hFFC};
     read_only = '{12'h000, 12'h004, 12'h030, 12'h034, 12'h038, 12'h040, 12'h064, 12'h080, 12'h0A4, 12'h0C0,
                   12'h0E4, 12'h100, 12'h23C};
     foreach (refused[index]) begin
@@ -3096,6 +3202,7 @@
     repeat (300) begin
       address = 12'(bench.random32());
       if (bench.random_range(0, 3) == 0) address = 12'h010 + 12'(4 * bench.random_range(0, 5));
+      else if (bench.random_range(0, 5) == 0) address = 12'h300 + 12'(4 * bench.random_range(0, 3));
       if (bench.random_range(0, 1) == 0) reg_write(address, bench.random32());
       else reg_read(address, data);
     end
@@ -3103,6 +3210,7 @@
     // back to the defaults and status with no traffic
     reg_write(12'h020, LOOP_RESET);
     reg_write(12'h024, LANE_RESET);
+    write_holds('0);
     check_registers("after random accesses");
 
     // With START 0 and no ODU0 word in the lanes yet, every due finds an
@@ -3598,11 +3706,382 @@
     for (int c = 0; c < bench.channels; c++) if (bench.lane_state[c] == LANE_DROPS) bench.lane_drop_until[c] = clk_edges + bench.enable_window;
   endtask
 
+  // LOOP HOLD
+  // Group g+5 carries the stream of group g on the other loop engine, so
+  // their counts reach the engines together. Where group g+5 is the second
+  // of its pair engine, its count is never taken before that of group g,
+  // which is the first of its own; where it is the first, its stream runs
+  // one 64-bit word behind for the same reason.
+  function automatic int hold_skew(int g);
+    return g % 2 == 0 ? 0 : 8;
+  endfunction
+  localparam longint HOLD_LEAD = 135;   // clk edges from the first trial write to the middle of the counts
+
+  task automatic wait_jc(int frame);
+    bit sent;
+    do begin
+      sent = 1'b1;
+      for (int g = 0; g < bench.groups; g++) if (bench.jc_edges[g].size() <= frame) sent = 1'b0;
+      if (!sent) #(200.0);
+    end while (!sent);
+  endtask
+
+  // the JC3 of group g's next frame, from the spacing of its last two
+  function automatic longint next_jc(int g);
+    int last;
+    last = bench.jc_edges[g].size() - 1;
+    return 2 * bench.jc_edges[g][last] - bench.jc_edges[g][last - 1];
+  endfunction
+
+  // The first frame whose JC3 is about 5 us away or more, with the burst
+  // before it out of the loop engines.
+  task automatic next_burst(output int frame);
+    frame = 0;
+    for (int g = 0; g < bench.groups; g++) if (bench.jc_edges[g].size() > frame) frame = bench.jc_edges[g].size();
+    wait_jc(frame - 1);
+    wait_edges(1500);
+    if (next_jc(0) - clk_edges < 7000) begin
+      wait_jc(frame);
+      wait_edges(1500);
+      frame++;
+    end
+  endtask
+
+  // clk edges from a JC3 to the write stage of its count, from engine 0's
+  // recent words, which leave on the bus two clk_d4 cycles after that stage
+  function automatic longint count_latency_now();
+    longint total;
+    int words;
+    total = 0;
+    words = 0;
+    for (int c = 0; c < 8 * ((bench.groups + 1) / 2); c++) begin
+      if (bench.word_edge[c] > clk_edges - 200000) begin
+        total += bench.word_edge[c] - 8 - bench.word_sent[c];
+        words++;
+      end
+    end
+    return words > 0 ? total / words : 200;
+  endfunction
+
+  // HOLD AGAINST ENABLE
+  // In the next burst, ODU0 k of group g on engine 0 (the reference) and of
+  // group g+5 on engine 1 (held or released) meet in one pipeline stage, or
+  // the engine 1 count comes a rotation later. The hold words are written
+  // just before the enables, so no copy can carry the reference's change
+  // without the hold's. A set trial holds and disables, a release trial
+  // releases and enables. Where a copy meets the counts in flight, the held
+  // channel's count of a pair can therefore take the new state while its
+  // reference keeps the old one, but never the reverse.
+  task automatic hold_trial(int frame, bit clearing, ref int among, ref int trials);
+    logic [MAX_CHANNELS-1:0] holds;
+    logic [MAX_CHANNELS-1:0] enables;
+    longint earlier [MAX_CHANNELS];
+    longint centre;
+    int half;
+    int k;
+    int reference;
+    int held;
+    bit reference_new;
+    bit held_new;
+    int changed;
+    string pattern;
+    half = (bench.groups + 1) / 2;
+    k = (bench.source_mfas[0] + 1) & 7;
+    holds = bench.model_hold;
+    enables = bench.model_chan_en;
+    for (int g = 0; g + half < bench.groups; g++) begin
+      holds[8 * (g + half) + k] = clearing ? 1'b0 : 1'b1;
+      enables[8 * g + k] = clearing ? 1'b1 : 1'b0;
+    end
+    for (int c = 0; c < bench.channels; c++) earlier[c] = bench.frequency_words[c];
+
+    // the four writes take about 120 clk edges, so the last lands just
+    // ahead of the middle of engine 0's counts
+    centre = 0;
+    for (int g = 0; g < half; g++) centre += next_jc(g);
+    centre = centre / half + count_latency_now();
+    wait_until(centre - HOLD_LEAD);
+    reg_write(12'h308, {16'h0000, holds[79:64]});
+    reg_write(12'h304, holds[63:32]);
+    reg_write(12'h010, enables[31:0]);
+    reg_write(12'h014, enables[63:32]);
+
+    wait_jc(frame);
+    wait_edges(1500);
+    pattern = "";
+    changed = 0;
+    for (int g = 0; g + half < bench.groups; g++) begin
+      reference = 8 * g + k;
+      held = 8 * (g + half) + k;
+      reference_new = (bench.frequency_words[reference] > earlier[reference]) == clearing;
+      held_new = (bench.frequency_words[held] > earlier[held]) == clearing;
+      changed += int'(reference_new);
+      pattern = {pattern, reference_new ? "n" : "o", held_new ? "n" : "o", " "};
+      if (reference_new && !held_new)
+        bench.fail($sformatf("loop hold %0s of channel %0d came after the %0s of channel %0d, whose count was in the same stage",
+                             clearing ? "release" : "set", held, clearing ? "enable" : "disable", reference));
+    end
+    trials++;
+    if (changed > 0 && changed < half) among++;
+    bench.note($sformatf("CHECK hold %0s trial on ODU0 %0d, old or new state of each pair (engine 0, engine 1): %s",
+                         clearing ? "release" : "set", k, pattern));
+  endtask
+
+  // Trials of hold against enable on the next bursts, set and release in
+  // turn. Each set trial restores its pairs afterwards and prepares the
+  // next release trial.
+  task automatic hold_trials(inout int frame, input int count, ref int among, ref int trials);
+    logic [MAX_CHANNELS-1:0] holds;
+    logic [MAX_CHANNELS-1:0] enables;
+    int half;
+    int k;
+    half = (bench.groups + 1) / 2;
+    for (int trial = 0; trial < count; trial++) begin
+      hold_trial(frame, trial % 2 == 1, among, trials);
+      if (trial % 2 == 0) begin
+        k = bench.source_mfas[0] & 7;
+        holds = '0;
+        enables = bench.model_chan_en;
+        for (int g = 0; g + half < bench.groups; g++) begin
+          enables[8 * g + k] = 1'b1;
+          if (trial < count - 1) begin
+            holds[8 * (g + half) + ((k + 1) & 7)] = 1'b1;
+            enables[8 * g + ((k + 1) & 7)] = 1'b0;
+          end
+        end
+        write_holds(holds);
+        write_enables(enables);
+      end
+      frame++;
+    end
+  endtask
+
+  // disable, enable, hold or release one channel
+  task automatic hold_step(int c, bit hold, bit value);
+    logic [MAX_CHANNELS-1:0] bits;
+    if (hold) begin
+      bits = bench.model_hold;
+      bits[c] = value;
+      write_holds(bits);
+    end else begin
+      bits = bench.model_chan_en;
+      bits[c] = value;
+      write_enables(bits);
+    end
+  endtask
+
+  // The loop hold in traffic, after the enable cases, while every channel
+  // has a context. Every channel is held across one burst, then the pairs
+  // of both engines are held or released as their counts arrive. Channels
+  // are disabled and enabled while held, and an APB reset comes while
+  // channels are held.
+  task automatic hold_cases();
+    logic [MAX_CHANNELS-1:0] holds;
+    logic [31:0] data;
+    longint words [MAX_CHANNELS];
+    longint hold_edge;
+    longint total;
+    int frame;
+    int k;
+    int half;
+    int trials;
+    int among;
+    int earlier_failures;
+    int c1;
+    int c2;
+    int c3;
+    int released [$];
+    earlier_failures = bench.failures;
+    half = (bench.groups + 1) / 2;
+    write_enables('1);
+    next_burst(frame);
+
+    // all 80 channels held across one burst
+    k = (bench.source_mfas[0] + 1) & 7;
+    write_holds('1);
+    hold_edge = apb_sample_edge;
+    wait_until(hold_edge + bench.enable_window);
+    total = bench.frequency_total;
+    wait_jc(frame);
+    wait_edges(1500);
+    if (bench.frequency_total != total) bench.fail($sformatf("%0d frequency words while every channel was held", bench.frequency_total - total));
+    for (int g = 0; g < bench.groups; g++)
+      if (bench.jc_edges[g][frame] < hold_edge + bench.enable_window) bench.fail($sformatf("bench: group %0d's count came before every channel was held", g));
+    write_holds('0);
+    bench.note($sformatf("CHECK hold: every channel held, ODU0 %0d of all %0d groups dropped", k, bench.groups));
+    frame++;
+
+    // hold against enable
+    trials = 0;
+    among = 0;
+    hold_trials(frame, 7, among, trials);
+
+    // The next burst brings ODU0 k of every group again, the first count
+    // since the one dropped under the hold of all channels, so each starts
+    // from the context kept then. Channels are then disabled and enabled
+    // while held: c1 held and disabled, c2 disabled and held, both enabled
+    // and released before their counts, which start from the initial state;
+    // c3 on engine 0 held through a disable and an enable, so its count is
+    // dropped.
+    for (int c = 0; c < bench.channels; c++) words[c] = bench.frequency_words[c];
+    wait_jc(frame);
+    wait_edges(1500);
+    k = bench.source_mfas[0] & 7;
+    for (int g = 0; g < bench.groups; g++)
+      if (bench.frequency_words[8 * g + k] == words[8 * g + k]) bench.fail($sformatf("channel %0d had no frequency word after the hold of every channel", 8 * g + k));
+    bench.note($sformatf("CHECK hold: ODU0 %0d of every group updated from the context kept across its hold", k));
+    frame++;
+    k = (bench.source_mfas[0] + 1) & 7;
+    c1 = 8 * half + k;
+    c2 = 8 * (half + 1) + k;
+    c3 = 8 + k;
+    for (int c = 0; c < bench.channels; c++) words[c] = bench.frequency_words[c];
+    hold_step(c1, 1'b1, 1'b1);
+    hold_step(c3, 1'b1, 1'b1);
+    wait_edges(bench.enable_window);
+    hold_step(c1, 1'b0, 1'b0);
+    hold_step(c2, 1'b0, 1'b0);
+    hold_step(c3, 1'b0, 1'b0);
+    wait_edges(bench.enable_window);
+    hold_step(c2, 1'b1, 1'b1);
+    wait_edges(bench.enable_window);
+    hold_step(c1, 1'b0, 1'b1);
+    hold_step(c2, 1'b0, 1'b1);
+    hold_step(c3, 1'b0, 1'b1);
+    wait_edges(bench.enable_window);
+    hold_step(c1, 1'b1, 1'b0);
+    hold_step(c2, 1'b1, 1'b0);
+    if (next_jc(0) < apb_sample_edge + bench.enable_window) bench.fail("bench: disable and hold steps ran into the next burst");
+    wait_jc(frame);
+    wait_edges(1500);
+    if (bench.frequency_words[c1] == words[c1] || bench.frequency_words[c2] == words[c2])
+      bench.fail($sformatf("channels %0d and %0d, disabled and enabled while held, had no frequency word after their release", c1, c2));
+    if (bench.frequency_words[c3] != words[c3]) bench.fail($sformatf("channel %0d, held through a disable and an enable, had a frequency word", c3));
+    bench.note($sformatf("CHECK hold with disable and enable: channels %0d and %0d from the initial state, channel %0d dropped", c1, c2, c3));
+    hold_step(c3, 1'b1, 1'b0);
+    frame++;
+
+    // an APB reset while channels of both engines are held releases them
+    k = (bench.source_mfas[0] + 1) & 7;
+    holds = '0;
+    released = '{8 * 2 + k, 8 * 3 + k, 8 * (half + 2) + k, 8 * (half + 3) + k};
+    foreach (released[index]) holds[released[index]] = 1'b1;
+    write_holds(holds);
+    wait_edges(bench.enable_window);
+    for (int c = 0; c < bench.channels; c++) words[c] = bench.frequency_words[c];
+    apb_reset(4);
+    for (int index = 0; index < 3; index++) reg_read(12'h300 + 12'(4 * index), data);
+    write_enables('1);
+    if (next_jc(0) < apb_sample_edge + bench.enable_window) bench.fail("bench: APB reset ran into the next burst");
+    wait_jc(frame);
+    wait_edges(1500);
+    foreach (released[index])
+      if (bench.frequency_words[released[index]] == words[released[index]])
+        bench.fail($sformatf("channel %0d, held before the APB reset, had no frequency word after it", released[index]));
+    bench.note($sformatf("CHECK hold cleared by the APB reset: channels %0d, %0d, %0d and %0d updated", released[0], released[1], released[2], released[3]));
+    frame++;
+    hold_trials(frame, 6, among, trials);
+    bench.note($sformatf("CHECK hold against enable: %0d trials, a copy among the counts in flight in %0d", trials, among));
+
+    check_registers("after loop hold in traffic");
+    bench.final_sweep(clk_edges);
+    bench.note($sformatf("CHECK loop hold in traffic: %0s", bench.failures == earlier_failures ? "pass" : "fail"));
+  endtask
+
+  task automatic hold_line_reset();
+    logic [MAX_CHANNELS-1:0] holds;
+    logic [31:0] data;
+    logic [31:0] status;
+    longint words [MAX_CHANNELS];
+    longint total;
+    longint start;
+    longint release_edge;
+    int in_reset;
+    int after_release;
+    int status_zero;
+    int updated;
+    int earlier_failures;
+    earlier_failures = bench.failures;
+
+    // A line reset while every channel but 5 is held. Channel 5 is added by
+    // a read, modify and write during the reset. LOOP_HOLD is read during
+    // the reset, where status reads zero, and right after the release,
+    // before the first snapshot can be read at A+47.
+    holds = '1;
+    holds[5] = 1'b0;
+    write_holds(holds);
+    wait_edges(bench.enable_window);
+    total = bench.frequency_total;
+    start = clk_edges + 40;
+    bench.reset_start = start;
+    bench.reset_length = 1500;
+    bench.framer_start_edge = start + 1500 + 32;
+    bench.framer_start_omfi = 67;
+    release_edge = start + 1500;
+    in_reset = 0;
+    after_release = 0;
+    status_zero = 0;
+    while (clk_edges < release_edge - 60) begin
+      reg_read(12'h030, status);
+      if (status == 0 && apb_sample_edge - 7 > start) status_zero++;
+      reg_read(12'h300, data);
+      if (apb_sample_edge - 7 > start + 5 * longint'(10.0 / bench.clk_period_ns) && apb_sample_edge < release_edge) in_reset++;
+      if (clk_edges > start + 700 && !bench.model_hold[5]) begin
+        reg_read(12'h300, data);
+        reg_write(12'h300, data | 32'h0000_0020);
+      end
+    end
+    wait_until(release_edge);
+    while (clk_edges < release_edge + 39) begin
+      reg_read(12'h300 + 12'(4 * (after_release % 3)), data);
+      if (apb_sample_edge - 7 >= release_edge && apb_sample_edge - 7 < release_edge + 39) after_release++;
+    end
+    if (status_zero == 0 || in_reset == 0 || after_release == 0)
+      bench.fail($sformatf("bench: LOOP_HOLD read %0d times in the line reset with status at zero (%0d reads), %0d times before A+39", in_reset, status_zero, after_release));
+    bench.note($sformatf("CHECK LOOP_HOLD reads back in a line reset: %0d reads while status read zero, %0d before A+39, channel 5 added there",
+                         in_reset, after_release));
+
+    // the holds survive the reset: nothing leaves up to frame 3, which must
+    // be taken; once released, frame 4's counts start from the initial state
+    wait_jc(3);
+    wait_edges(1500);
+    if (bench.frequency_total != total) bench.fail($sformatf("%0d frequency words after a line reset while every channel was held", bench.frequency_total - total));
+    for (int c = 0; c < bench.channels; c++) words[c] = bench.frequency_words[c];
+    write_holds('0);
+    wait_jc(4);
+    wait_edges(1500);
+    updated = 0;
+    for (int c = 0; c < bench.channels; c++) if (bench.frequency_words[c] > words[c]) updated++;
+    if (updated < bench.groups) bench.fail($sformatf("only %0d channels updated after the holds were released", updated));
+    bench.note($sformatf("CHECK hold through a line reset: no word up to frame 3, %0d channels updated after the release", updated));
+
+    check_registers("after loop hold through a line reset");
+    bench.final_sweep(clk_edges);
+    bench.note($sformatf("CHECK loop hold through a line reset: %0s", bench.failures == earlier_failures ? "pass" : "fail"));
+  endtask
+
   task automatic test_enables();
     logic [MAX_CHANNELS-1:0] enables;
     int judged;
     int earlier_failures;
+    int half;
     plan_groups(7, 1'b1);
+
+    // For the loop hold cases, the groups of loop engine 0 share one stream
+    // timing, so that their counts are taken in consecutive cycles, each
+    // group of engine 1 carries the stream of its partner on engine 0, and
+    // every count lies above the nominal one, so that no context kept
+    // across a hold equals the initial state.
+    half = (bench.groups + 1) / 2;
+    for (int g = 1; g < half; g++) begin
+      bench.plan_prefix[g] = bench.plan_prefix[0];
+      bench.group_target[g] = bench.group_target[0];
+    end
+    for (int g = half; g < bench.groups; g++) begin
+      bench.plan_prefix[g] = bench.plan_prefix[g - half] + hold_skew(g - half);
+      bench.group_target[g] = bench.group_target[g - half];
+    end
+    for (int c = 0; c < bench.channels; c++) bench.cm_force[c] = 15170;
     configure('1);
     earlier_failures = bench.failures;
     enables = '1;
@@ -3652,7 +4131,9 @@
       if (bench.reframe_first[c] < 0) bench.fail($sformatf("channel %0d sent nothing after the multiframe relock", c));
     end
     bench.note($sformatf("CHECK enables: wrong MFAS on group 3 at frame %0d, %0d of its ODU0 due again by now", bench.mfas_error_frame[3], judged));
+    hold_cases();
     lane_order();
+    hold_line_reset();
     bench.note($sformatf("CHECK enables: %0s", bench.failures == earlier_failures ? "pass" : "fail"));
   endtask
 
@@ -4073,6 +4554,11 @@
       bench.en_value[c] = 1'b0;
       bench.en_previous[c] = 1'b0;
       bench.en_changed[c] = 0;
+      bench.hold_value[c] = 1'b0;
+      bench.hold_previous[c] = 1'b0;
+      bench.hold_changed[c] = 0;
+      bench.word_edge[c] = 0;
+      bench.word_sent[c] = 0;
       bench.disable_position[c] = 0;
       bench.lane_minimum[c] = 0;
       bench.lane_words[c] = 0;
@@ -4088,7 +4574,8 @@
     bench.line_reset_end(33);
     bench.preset_fall_pedge = 2;
     bench.preset_rise_pedge = 5;
-    limit_us = bench.test_name == "workload" || bench.test_name == "loop_trace" || bench.test_name == "offsets" ? 320.0 : bench.test_name == "reset_line" ? 420.0 : 260.0;
+    limit_us = bench.test_name == "workload" || bench.test_name == "loop_trace" || bench.test_name == "offsets" ? 320.0
+               : bench.test_name == "reset_line" ? 420.0 : bench.test_name == "enables" ? 560.0 : 260.0;
     fork
       begin
         #(limit_us * 1000.0);
