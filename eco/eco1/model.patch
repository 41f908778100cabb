--- a/model/isc_ref.py
+++ b/model/isc_ref.py
@@ -76,8 +76,12 @@
     return sum(term * weight for term, weight in zip(terms, weights)) // 4096
 
 
+def correction(gain, residual_value):
+    return (gain * residual_value + 2048) // 4096
+
+
 def predistort(code, gain, residual_value, offset):
-    value = code - (gain * residual_value) // 4096 - offset
+    value = code - correction(gain, residual_value) - offset
     return min(max(value, 0), 1023)
 
 
@@ -109,7 +113,7 @@
     new_codes = [recompress(term, width, index, frame) for term, width in zip(terms, widths)]
 
     if stats is not None:
-        raw = code - (gain * residual_value) // 4096 - offset
+        raw = code - correction(gain, residual_value) - offset
         if raw < 0:
             stats["clamp_low"] += 1
         elif raw > 1023:
--- a/model/test_isc_ref.py
+++ b/model/test_isc_ref.py
@@ -1,4 +1,6 @@
 import filecmp
+import math
+from fractions import Fraction
 from pathlib import Path
 
 import pytest
@@ -52,6 +54,46 @@
     assert isc_ref.residual([16383] * 4, [4095] * 4) == 65516
 
 
+def test_correction_rounds_half_up():
+    assert isc_ref.correction(1, 2047) == 0
+    assert isc_ref.correction(1, 2048) == 1
+    assert isc_ref.correction(29, 1483) == 10
+    assert isc_ref.correction(448, 96) == 11
+    assert isc_ref.correction(1, 4 * 4096 + 2047) == 4
+    assert isc_ref.correction(1, 4 * 4096 + 2048) == 5
+    assert isc_ref.correction(511, 65535) == 8176
+    assert isc_ref.correction(0, 65535) == 0
+    assert isc_ref.correction(511, 0) == 0
+
+
+def test_correction_against_exact_quotient():
+    for gain in range(512):
+        for residual_value in list(range(0, 65536, 4093)) + [65535]:
+            exact = Fraction(gain * residual_value, 4096)
+            assert isc_ref.correction(gain, residual_value) == math.floor(exact + Fraction(1, 2))
+            assert abs(isc_ref.correction(gain, residual_value) - exact) <= Fraction(1, 2)
+
+
+def test_predistortion_rounding_at_the_clamps():
+    assert isc_ref.predistort(10, 1, 5 * 4096 + 2047, 4) == 1
+    assert isc_ref.predistort(10, 1, 5 * 4096 + 2048, 4) == 0
+    assert isc_ref.predistort(10, 1, 6 * 4096 + 2048, 4) == 0
+    assert isc_ref.predistort(1020, 1, 2047, -4) == 1023
+    assert isc_ref.predistort(1020, 1, 2048, -4) == 1023
+    assert isc_ref.predistort(1020, 1, 4096 + 2047, -4) == 1023
+    assert isc_ref.predistort(1020, 1, 4096 + 2048, -4) == 1022
+
+
+def test_clamp_counts_follow_the_rounded_value():
+    # zero state, decay 2048 and weight 2048 on term 0 give R = 4 S, so stress 512 and gain 1 make G R = 2048
+    decays, weights = [2048, 0], [2048, 0]
+    stats = {"clamp_low": 0, "clamp_high": 0, "code_saturated": 0}
+    low = isc_ref.compensate_color(16, make_entry(512, 1, 16), 0, decays, weights, 0, 1, 2, True, stats)
+    assert low[0] == 0 and stats["clamp_low"] == 1
+    high = isc_ref.compensate_color(1020, make_entry(512, 1, -4), 0, decays, weights, 0, 1, 2, True, stats)
+    assert high[0] == 1023 and stats["clamp_high"] == 0
+
+
 def test_predistortion_and_clamps():
     assert isc_ref.predistort(500, 300, 1655, -3) == 382
     assert isc_ref.predistort(10, 511, 4096, 0) == 0
@@ -82,7 +124,7 @@
 def test_whole_color():
     entry = make_entry(100, 300, -3)
     decays, weights = [1000, 2048, 4095], [100, 200, 300]
-    assert isc_ref.compensate_color(500, entry, 0x2D3, decays, weights, 5, 7, 3) == (469, 0x22)
+    assert isc_ref.compensate_color(500, entry, 0x2D3, decays, weights, 5, 7, 3) == (468, 0x22)
     assert isc_ref.compensate_color(500, entry, 0x2D3, decays, weights, 5, 7, 3, zero=True) == (491, 0)
 
 
