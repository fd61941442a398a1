--- a/model/margay_model.py
+++ b/model/margay_model.py
@@ -421,6 +421,20 @@
     return out
 
 
+# Output port
+
+def output_bus(pixel):
+    """pix_out_valid, pix_out_sof, pix_out_eol and pix_out_data in one cycle.
+
+    pixel is the (sof, eol, Rcode, Gcode, Bcode) that leaves in the cycle, or
+    None for a cycle without a pixel, in reset too.
+    """
+    if pixel is None:
+        return 0, 0, 0, 0
+    sof, eol, r, g, b = pixel
+    return 1, sof, eol, (r << 24) | (g << 12) | b
+
+
 # Status events
 
 class CoreTracker:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -270,6 +270,28 @@
             assert code == model.pq_encode(tables, 0, v), f"component {v} is not passed at unity gain"
 
 
+def check_output_bus(output_bus):
+    assert output_bus(None) == (0, 0, 0, 0), f"a cycle without a pixel drives {output_bus(None)}"
+    assert output_bus((1, 0, 0xABC, 0x123, 0x456)) == (1, 1, 0, 0xABC123456), "codes are not R, G, B from bit 35 down"
+
+    # Two lines, each followed by three blanking cycles
+    pixels = [(int(x == 0 and y == 0), int(x == 3), 4000 * x + 7, 90000 * y + 5, FULL - x)
+              for y in range(2) for x in range(4)]
+    cycles = []
+    for pixel in model.run_frame(pixels, model.Settings(4, 2), model.MapStore(), realistic_like_tables()):
+        cycles.append(pixel)
+        if pixel[1]:
+            cycles += [None] * 3
+    for cycle, pixel in enumerate(cycles):
+        valid, sof, eol, data = output_bus(pixel)
+        if pixel is None:
+            assert (valid, sof, eol, data) == (0, 0, 0, 0), \
+                f"cycle {cycle} without a pixel drives sof {sof}, eol {eol}, data {data:09X}"
+        else:
+            assert (valid, sof, eol) == (1, pixel[0], pixel[1]), f"cycle {cycle}: valid {valid}, sof {sof}, eol {eol}"
+            assert (data >> 24, (data >> 12) & 0xFFF, data & 0xFFF) == pixel[2:], f"cycle {cycle}: data {data:09X}"
+
+
 # Tests
 
 def realistic_like_tables():
@@ -482,6 +504,27 @@
     assert positions == [(0, 0), (1, 0), (2, 0), (0, 1), (1, 1), (0, 0)]
 
 
+def test_output_bus():
+    print("output bus in pixel and blanking cycles")
+    check_output_bus(model.output_bus)
+
+    # A code register that keeps the last pixel's codes through blanking
+    def keeps_codes():
+        data = 0
+
+        def bus(pixel):
+            nonlocal data
+            if pixel is None:
+                return 0, 0, 0, data
+            data = model.output_bus(pixel)[3]
+            return model.output_bus(pixel)
+
+        return bus
+
+    with pytest.raises(AssertionError, match="without a pixel drives sof 0, eol 0, data [0-9A-F]*[1-9A-F]"):
+        check_output_bus(keeps_codes())
+
+
 def compare_trees(expected, actual):
     names = sorted(os.listdir(expected))
     assert names == sorted(os.listdir(actual)), f"files differ in {expected}"
