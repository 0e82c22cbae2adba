--- a/model/loop_model.py
+++ b/model/loop_model.py
@@ -98,6 +98,18 @@
     return (p, i), frequency_word(y)
 
 
+def count_update(state, cm, r2, r4, held=False, kp=KP, ki=KI, w2=W2, w4=W4):
+    """One count of a channel whose loop may be held (LOOP_HOLD).
+
+    A held channel's count is dropped: the state stays as it was and no
+    frequency word is sent (None), so the next count after the release
+    updates from the state kept.
+    """
+    if held:
+        return state, None
+    return update(state, cm, r2, r4, kp, ki, w2, w4)
+
+
 def check_inputs(cm, r2, r4, kp, ki, w2, w4):
     limits = [
         ("cm", cm, 0, (1 << CM_BITS) - 1),
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -143,6 +143,44 @@
     report(seen == [0, 5, 5, 6], "a residue changing at the capture edge applies to later counts only")
 
 
+# LOOP HOLD
+
+# counts of one channel and whether each comes while the channel is held
+HOLD_COUNTS = [
+    (15170, 4, 0, False), (15172, 6, -3, False), (15166, 2, 5, True), (15232, 7, 40, True),
+    (15168, 4, 0, False), (15100, 0, -40, True), (15169, 5, 2, False), (15171, 3, 0, False),
+]
+
+
+def advancing_update(state, cm, r2, r4, held=False, kp=model.KP, ki=model.KI, w2=model.W2, w4=model.W4):
+    state, word = model.update(state, cm, r2, r4, kp, ki, w2, w4)
+    return state, None if held else word
+
+
+def check_hold_rule(kp, ki, w2, w4):
+    state = model.initial_state()
+    words = []
+    kept = True
+    for cm, r2, r4, held in HOLD_COUNTS:
+        new_state, word = model.count_update(state, cm, r2, r4, held, kp, ki, w2, w4)
+        if held:
+            kept = kept and new_state == state and word is None
+        else:
+            words.append(word)
+        state = new_state
+
+    expected_state = model.initial_state()
+    expected = []
+    for cm, r2, r4, held in HOLD_COUNTS:
+        if not held:
+            expected_state, word = model.update(expected_state, cm, r2, r4, kp, ki, w2, w4)
+            expected.append(word)
+    held_count = sum(1 for count in HOLD_COUNTS if count[3])
+    report(kept and words == expected and state == expected_state,
+           f"{held_count} held counts of {len(HOLD_COUNTS)} leave the state and send no word, "
+           f"so the other {len(expected)} words equal those of the same counts without them")
+
+
 # LANE NCO
 
 # frequency, fill, target, shift and the increment, worked by hand
@@ -218,12 +256,16 @@
     parser.add_argument("--no-traces", action="store_true", help="skip the trace files")
     parser.add_argument("--wrap-nco", action="store_true",
                         help="replace the NCO increment by a 32-bit wrapping sum, which the check must reject")
+    parser.add_argument("--advance-held", action="store_true",
+                        help="let a held count update the state without a word, which the check must reject")
     arguments = parser.parse_args()
 
     if not (0 <= arguments.kp <= 7 and 0 <= arguments.ki <= 15):
         parser.error("kp must be 0 .. 7 and ki 0 .. 15")
     if arguments.wrap_nco:
         model.nco_increment = wrapping_increment
+    if arguments.advance_held:
+        model.count_update = advancing_update
 
     check_constants()
     check_transfer(arguments.kp, arguments.ki)
@@ -231,6 +273,7 @@
     check_steps(arguments.kp, arguments.ki, arguments.w2, arguments.w4)
     check_context_word()
     check_residue_rule()
+    check_hold_rule(arguments.kp, arguments.ki, arguments.w2, arguments.w4)
     check_nco_increment()
     if not arguments.no_traces:
         check_traces()
--- a/model/Makefile
+++ b/model/Makefile
@@ -14,10 +14,11 @@
 	$(PYTHON) check_model.py
 
 # The check must fail on settings whose peaking is known to exceed the limit,
-# and on an NCO increment that wraps.
+# on an NCO increment that wraps, and on a held count that moves the state.
 check-bad:
 	! $(PYTHON) check_model.py --kp 3 --ki 8 --no-traces
 	! $(PYTHON) check_model.py --wrap-nco --no-traces
+	! $(PYTHON) check_model.py --advance-held --no-traces
 
 traces:
 	$(PYTHON) gen_traces.py --out $(CASES)
