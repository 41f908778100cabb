--- a/model/isc_ref.py
+++ b/model/isc_ref.py
@@ -395,6 +395,9 @@
                 "early frame start near the frame end, where the fill may hold the next frame")
         self.out_of_step = True
         self.line_words = None
+        # a zero-state frame that does not complete leaves the zero state to the next compensated frame
+        if self.frame_zero:
+            self.zero_next = True
 
     def _active(self, sof, eol, data):
         words_per_line = self.frame_width // 4
@@ -404,7 +407,11 @@
             base = self.line * words_per_line
             if base + words_per_line > len(self.memory):
                 raise ValueError(f"line {self.line} lies beyond the fabric memory")
-            self.line_words = self.memory[base:base + words_per_line]
+            # a zero-state frame lets no filled word through, not even to groups that the line leaves out
+            if self.frame_zero:
+                self.line_words = [0] * words_per_line
+            else:
+                self.line_words = self.memory[base:base + words_per_line]
 
         if self.frame_compensated and index < words_per_line:
             group, member = divmod(index, 4)
--- a/model/test_isc_ref.py
+++ b/model/test_isc_ref.py
@@ -301,7 +301,7 @@
     per_line = width // 4
     outputs, drains = [], []
     for number, line in enumerate(lines):
-        words = memory[number * per_line:(number + 1) * per_line]
+        words = [0] * per_line if zero else memory[number * per_line:(number + 1) * per_line]
         for index, data in enumerate(line):
             pixels = isc_ref.transfer_pixels(data)
             if index < per_line:
@@ -530,17 +530,44 @@
         assert slices[:2] != isc_ref.word_slices(state[lane])[:2]
 
 
-def test_early_end_of_line_in_zero_frame_keeps_missing_codes():
+def test_early_end_of_line_in_zero_frame_drains_zero_for_missing_state():
     content = Content(10)
     tables = content.tables()
     decays, weights = coefficients(content)
-    memory = [content.bits(128) | (1 << 127) for _ in range(8)]
-    lines = content.lines(16, 2, [2, 4])
-    engine = Engine(3, memory).push_all(setup(content, tables, decays, weights) + frame(lines))
+    memory = [content.bits(128) | (1 << 127) for _ in range(16)]
+    lines = content.lines(32, 2, [2, 8])
+    engine = Engine(3, memory).push_all(setup(content, tables, decays, weights, width=32) + frame(lines))
+
+    outputs, drains, _ = expected_frame(lines, memory, 32, True, 1, tables, decays, weights)
+    assert engine.outputs == outputs
+    assert engine.drains == drains
     for lane in range(4):
         slices = isc_ref.word_slices(engine.drains[lane][1])
-        assert slices[2:] == [s & 0x3FFFFFFF for s in isc_ref.word_slices(memory[lane])[2:]]
-        assert all(s >> 30 == 0 for s in slices)
+        assert slices[2:] == [0, 0]
+        assert all(s != 0 for s in slices[:2])
+        assert engine.drains[4 + lane][1] == 0
+
+
+def test_cut_zero_frame_leaves_zero_state_to_the_frame_that_resumes():
+    content = Content(18)
+    tables = content.tables()
+    decays, weights = coefficients(content)
+    memory = [content.bits(128) for _ in range(96)]
+    cut = content.lines(64, 6, [16, 16, 5])
+    passed, resumed, last = content.lines(64, 6), content.lines(64, 6), content.lines(64, 6)
+    cut_transfers = frame(cut)
+    cut_transfers[-1] = cut_transfers[-1][:1] + (0,) + cut_transfers[-1][2:]
+    stream = setup(content, tables, decays, weights, width=64, height=6)
+    stream += cut_transfers + frame(passed) + frame(resumed) + frame(last)
+    engine = Engine(3, memory).push_all(stream)
+
+    cut_outputs, cut_drains, cut_state = expected_frame(cut, memory, 64, True, 1, tables, decays, weights)
+    cut_outputs[-1] = cut_outputs[-1][:1] + (0,) + cut_outputs[-1][2:]
+    state = cut_state[:32] + memory[32:]
+    resumed_outputs, resumed_drains, state = expected_frame(resumed, state, 64, True, 3, tables, decays, weights)
+    last_outputs, last_drains, _ = expected_frame(last, state, 64, False, 4, tables, decays, weights)
+    assert engine.outputs == cut_outputs + frame(passed) + resumed_outputs + last_outputs
+    assert engine.drains == cut_drains[:32] + resumed_drains + last_drains
 
 
 def test_over_long_line_passes_extra_transfers():
--- a/model/README.rst
+++ b/model/README.rst
@@ -91,9 +91,9 @@
 #. The groups that an early end of line leaves out are drained exactly as
    filled, bits 31:30 included. The slices of the pixels missing from its last
    group keep their code bits, and the lane writes bits 31:30 of every slice of
-   that word as zero. This also holds in a frame that takes its state as zero:
-   the zero is applied where the lane reads the word, not where the fill writes
-   it.
+   that word as zero. A frame that takes its state as zero lets no filled word
+   reach the drain: its left-out groups drain as zero words, and the slices of
+   the missing pixels of a partial group drain as zero.
 #. After an early frame start, compensation resumes at the frame start that
    follows the uncompensated frame. This holds when the fabric answers the fill
    credits while that frame passes, and when the fill of the interrupted frame
@@ -103,8 +103,9 @@
    while the fill is still out of step.
 #. The frame that resumes after an early frame start reads the memory as
    drained, with new state in the lines completed before the interruption and
-   older state in the rest. It is not taken as zero, even when the interrupted
-   frame was the first compensated one.
+   older state in the rest. When the interrupted frame took its state as zero,
+   the zero state stays pending, and the frame that resumes takes its state as
+   zero as well.
 #. The model's fabric always follows the engine's geometry, so it never sends
    a ``fill_sof`` that disagrees with the engine's count. That outcome depends
    on when the word arrives and is not modelled.
