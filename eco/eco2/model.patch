--- a/model/isc_ref.py
+++ b/model/isc_ref.py
@@ -81,6 +81,9 @@
 
 
 def predistort(code, gain, residual_value, offset):
+    # a black input leaves as 0, because a negative offset would light a subpixel that the scaler turned off
+    if code == 0:
+        return 0
     value = code - correction(gain, residual_value) - offset
     return min(max(value, 0), 1023)
 
@@ -114,7 +117,11 @@
 
     if stats is not None:
         raw = code - correction(gain, residual_value) - offset
-        if raw < 0:
+        if code == 0:
+            stats["black"] += 1
+            if raw > 0:
+                stats["black_held"] += 1
+        elif raw < 0:
             stats["clamp_low"] += 1
         elif raw > 1023:
             stats["clamp_high"] += 1
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -78,7 +78,11 @@
             stress = random.bits(10)
             gain = random.bits(9)
             offset = random.between(-128, 127)
-            if bin_index < 4:
+            if bin_index == 0:
+                # small gains let the negative offset win, so black inputs leave above 0 without the black rule
+                gain = random.bits(5)
+                offset = random.between(-256, -1)
+            elif bin_index < 4:
                 offset = random.between(48, 255)
             elif bin_index >= 60:
                 gain = random.bits(5)
@@ -122,13 +126,20 @@
 
 # image content
 
+def random_transfer(random):
+    # random codes are 0 in one subpixel of 1024 and never make a black pixel, so one transfer in 64 is black
+    if random.below(64) == 0:
+        return 0
+    return random.bits(120)
+
+
 def random_line(random, transfers):
-    return [random.bits(120) for _ in range(transfers)]
+    return [random_transfer(random) for _ in range(transfers)]
 
 
 def moving_image(random, base, change_one_in):
     """A still image with a share of its transfers replaced in each frame."""
-    return [[random.bits(120) if random.below(change_one_in) == 0 else data for data in line]
+    return [[random_transfer(random) if random.below(change_one_in) == 0 else data for data in line]
             for line in base]
 
 
@@ -260,7 +271,7 @@
 
 def new_stats():
     return {"bins": [set() for _ in range(isc_ref.COLORS)], "clamp_low": 0,
-            "clamp_high": 0, "code_saturated": 0}
+            "clamp_high": 0, "code_saturated": 0, "black": 0, "black_held": 0}
 
 
 def generate(name, time_constants, directory):
@@ -277,14 +288,16 @@
     engine = isc_ref.run_case(parameters, stream.transfers, memory, stats)
 
     bins = min(len(color) for color in stats["bins"])
-    if bins != isc_ref.BINS or not (stats["clamp_low"] and stats["clamp_high"] and stats["code_saturated"]):
+    covered = ("clamp_low", "clamp_high", "code_saturated", "black_held")
+    if bins != isc_ref.BINS or not all(stats[item] for item in covered):
         raise RuntimeError(f"{name}: coverage short: {bins} bins, {stats}")
 
     isc_ref.write_case(directory / name, parameters, stream.transfers, memory, engine)
     print(f"{name}: {stream.frames} frames, {len(stream.transfers)} input transfers, "
           f"{len(engine.outputs)} output transfers, {len(engine.drains)} drained words, "
           f"{len(memory)} memory words, clamps {stats['clamp_low']} low "
-          f"{stats['clamp_high']} high, {stats['code_saturated']} saturated codes")
+          f"{stats['clamp_high']} high, {stats['code_saturated']} saturated codes, "
+          f"{stats['black']} black subpixels of which {stats['black_held']} held at 0")
 
 
 def main(argv=None):
--- a/model/test_isc_ref.py
+++ b/model/test_isc_ref.py
@@ -103,6 +103,91 @@
     assert isc_ref.predistort(100, 0, 0, 101) == 0
 
 
+# black inputs
+
+def without_black_rule(code, gain, residual_value, offset):
+    return min(max(code - isc_ref.correction(gain, residual_value) - offset, 0), 1023)
+
+
+def test_black_input_leaves_as_black():
+    lifted = ((0, 0, -256, 256), (511, 0, -256, 256), (7, 0, -5, 5), (0, 65535, -1, 1),
+              (1, 2047, -1, 1), (23, 89, -1, 1))
+    for gain, residual_value, offset, code in lifted:
+        assert without_black_rule(0, gain, residual_value, offset) == code
+        assert isc_ref.predistort(0, gain, residual_value, offset) == 0
+
+
+def test_black_input_under_a_large_correction():
+    for gain, residual_value, offset in ((511, 65535, -256), (511, 65535, 255), (1, 2048, -1), (300, 1655, -3)):
+        assert without_black_rule(0, gain, residual_value, offset) == 0
+        assert isc_ref.predistort(0, gain, residual_value, offset) == 0
+
+
+def test_code_1_with_a_negative_offset():
+    assert isc_ref.predistort(1, 0, 0, -256) == 257
+    assert isc_ref.predistort(1, 0, 0, -1) == 2
+    assert isc_ref.predistort(1, 23, 89, -1) == 2
+    assert isc_ref.predistort(1, 1, 2048, -1) == 1
+    assert isc_ref.predistort(1, 1, 4096 + 2048, -1) == 0
+    assert isc_ref.predistort(1, 511, 65535, -256) == 0
+
+
+def test_other_codes_unchanged():
+    entries = ((0, 0, -256), (23, 89, -1), (1, 2048, -1), (300, 1655, -3), (511, 65535, 255), (31, 12271, 0))
+    for code in range(1, 1024):
+        for gain, residual_value, offset in entries:
+            assert isc_ref.predistort(code, gain, residual_value, offset) == \
+                without_black_rule(code, gain, residual_value, offset)
+
+
+def test_black_input_updates_the_state():
+    entry = make_entry(100, 1, -256)
+    decays, weights = [1000, 2048, 4095], [100, 200, 300]
+    assert isc_ref.compensate_color(0, entry, 0x2D3, decays, weights, 5, 7, 3) == (0, 0x22)
+    assert isc_ref.compensate_color(15, entry, 0x2D3, decays, weights, 5, 7, 3) == (271, 0x22)
+    assert isc_ref.compensate_color(0, entry, 0x2D3, decays, weights, 5, 7, 3, zero=True) == (0, 0)
+
+
+def test_black_pixel_state_follows_its_bin():
+    content = Content(18)
+    tables = content.tables()
+    decays, weights = coefficients(content)
+    state = content.bits(32)
+    black = isc_ref.compensate_pixel(isc_ref.make_pixel([0, 0, 300]), state, tables, decays, weights, 9, 3, 3)
+    dark = isc_ref.compensate_pixel(isc_ref.make_pixel([15, 15, 300]), state, tables, decays, weights, 9, 3, 3)
+    assert black[1] == dark[1]
+    assert isc_ref.pixel_colors(black[0]) == [0, 0, isc_ref.pixel_colors(dark[0])[2]]
+
+
+def test_black_inputs_counted_apart_from_the_clamps():
+    # G R = 2048 as in the clamp count test, so the correction is 1
+    decays, weights = [2048, 0], [2048, 0]
+    stats = {"clamp_low": 0, "clamp_high": 0, "code_saturated": 0, "black": 0, "black_held": 0}
+    for offset in (-4, -1, 16):
+        y, _ = isc_ref.compensate_color(0, make_entry(512, 1, offset), 0, decays, weights, 0, 1, 2, True, stats)
+        assert y == 0
+    assert stats["black"] == 3 and stats["black_held"] == 1 and stats["clamp_low"] == 0
+    isc_ref.compensate_color(1, make_entry(512, 1, 16), 0, decays, weights, 0, 1, 2, True, stats)
+    assert stats["black"] == 3 and stats["clamp_low"] == 1
+
+
+def test_black_in_compensated_and_bypass_frames():
+    content = Content(19)
+    tables = [[make_entry(0, 0, -256)] * 64 for _ in range(3)]
+    decays = [[0] * 3 for _ in range(3)]
+    codes = [[0, 0, 0], [0, 1, 700], [5, 0, 767], [1023, 16, 0]]
+    line = [isc_ref.make_transfer([isc_ref.make_pixel(colors) for colors in codes])] + [0] * 3
+
+    stream = setup(content, tables, decays, decays, height=1) + frame([line])
+    engine = Engine(3, [0] * 4).push_all(stream)
+    expected = [[0, 0, 0], [0, 257, 956], [261, 0, 1023], [1023, 272, 0]]
+    assert [isc_ref.pixel_colors(pixel) for pixel in isc_ref.transfer_pixels(engine.outputs[0][2])] == expected
+    assert engine.outputs[1:] == frame([line])[1:]
+
+    stream = setup(content, tables, decays, decays, control=0, height=1) + frame([line])
+    assert Engine(3, [0] * 4).push_all(stream).outputs == frame([line])
+
+
 def test_dither():
     assert isc_ref.dither(5, 7, 10) == 32
     assert isc_ref.dither(5, 7, 9) == 16
