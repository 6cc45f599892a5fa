--- a/model/README.rst
+++ b/model/README.rst
@@ -33,6 +33,9 @@
 ``run_volume``         the results of a whole volume read from a beat memory,
                        lost and outside seeds included
 ``table_word``         the 128-bit position table word after a volume
+``next_status``        aborted, refused, read_error and write_error of the top
+                       segment after one cycle, with its accepted command and
+                       errors
 =====================  ========================================================
 
 Arrays are indexed ``[range, azimuth, elevation]``. Beats are Python integers
@@ -268,7 +271,9 @@
 on three sample triples (positive, zero and negative denominator), the
 divider against floor division, the block centre with its clamping at both
 edges, saturation and the edge flags, the tie rules of the coarse search, the
-refinement and the flat fallback, the beat layout, and the written entry of an
+refinement and the flat fallback, the beat layout, the written entry of an
 edge result (lost set for each edge flag alone and all three, the rest kept,
-and the node not dispatched again). It uses plain asserts,
+and the node not dispatched again), and the error flags, which from release
+1.3 stay set through starts, refused commands and aborts until the next seed
+load, and take an error of the start's own cycle. It uses plain asserts,
 prints ``model self-test passed`` and exits with 1 on the first failure.
--- a/model/ste_model.py
+++ b/model/ste_model.py
@@ -64,6 +64,13 @@
     edge: tuple
 
 
+class Status(NamedTuple):
+    aborted: int = 0
+    refused: int = 0
+    read_error: int = 0
+    write_error: int = 0
+
+
 # -----------------------------------------------------------------------------
 # Entries
 # -----------------------------------------------------------------------------
@@ -378,3 +385,21 @@
             beat |= seed << (64 * lane)
         beats.append(beat)
     return beats
+
+
+# -----------------------------------------------------------------------------
+# Status flags
+# -----------------------------------------------------------------------------
+
+def next_status(status, accepted=None, refused=0, aborted=0, read_error=0, write_error=0):
+    """Flags after one clk_core cycle, with the command accepted in it
+    ("start", "seed" or None) and the events of the same cycle. A core reset
+    gives Status()."""
+    if accepted is None:
+        return Status(status.aborted | aborted, status.refused | refused,
+                      status.read_error | read_error, status.write_error | write_error)
+
+    # From release 1.3 a start keeps the error flags, with an error of its own
+    # cycle, and only a seed load clears them
+    keep = int(accepted == "start")
+    return Status(0, 0, (status.read_error | read_error) & keep, (status.write_error | write_error) & keep)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -204,6 +204,39 @@
     assert model.run_volume([first], sizes, memory, 0, 4096) == [first]
 
 
+# -----------------------------------------------------------------------------
+# Status flags
+# -----------------------------------------------------------------------------
+
+def test_error_flags_held_from_seed_load():
+    status = model.next_status(model.Status(1, 1, 1, 1), accepted="seed")
+    assert status == model.Status()
+
+    # a read error in one volume and a write error in the next both stay
+    status = model.next_status(status, read_error=1)
+    status = model.next_status(status, accepted="start")
+    assert status == model.Status(0, 0, 1, 0)
+    status = model.next_status(status, write_error=1)
+    status = model.next_status(status, accepted="start")
+    assert status == model.Status(0, 0, 1, 1)
+
+    # a refused start and an abort set their own flags and keep the errors
+    status = model.next_status(status, refused=1)
+    status = model.next_status(status, aborted=1)
+    assert status == model.Status(1, 1, 1, 1)
+    assert model.next_status(status, accepted="start") == model.Status(0, 0, 1, 1)
+
+    # the next seed load clears them, even with an error in its own cycle
+    assert model.next_status(status, accepted="seed", read_error=1, write_error=1) == model.Status()
+
+
+def test_error_at_start_kept():
+    status = model.next_status(model.Status(), accepted="start", read_error=1)
+    assert status == model.Status(0, 0, 1, 0)
+    status = model.next_status(model.Status(), accepted="start", write_error=1)
+    assert status == model.Status(0, 0, 0, 1)
+
+
 def main():
     tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
     for test in tests:
