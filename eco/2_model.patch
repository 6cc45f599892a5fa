--- a/model/README.rst
+++ b/model/README.rst
@@ -28,6 +28,8 @@
 ``fit_axis``           parabolic fit of one axis with its flat fallback
 ``track``              the 64-bit result entry of a node, with the search and
                        fit details
+``written_entry``      the entry that the top writes for a tile result, with
+                       lost set when any edge flag is set
 ``run_volume``         the results of a whole volume read from a beat memory,
                        lost and outside seeds included
 ``table_word``         the 128-bit position table word after a volume
@@ -183,22 +185,25 @@
 =======  =====================================================================
 Nodes    Kind
 =======  =====================================================================
-0, 4,    interior, tracked in both volumes
-10, 12,
-14
-1        lost flag set in the seed, never dispatched
+0 to 3,  interior, tracked in both volumes
+8, 10,
+12, 14
+5        lost flag set in the seed, never dispatched
 7        range position 2048 (32 x size_r), never dispatched
 11       elevation position 1024 (32 x size_e), never dispatched
 15       azimuth position 0xFFFF, never dispatched
-2, 3     low and high range edge, saturated in the first volume
-5, 6     low and high azimuth edge, saturated in the first volume
-8, 9     low and high elevation edge, saturated in the first volume
+4        high range edge, saturated in the first volume
+6        low azimuth edge, saturated in the first volume
+9        high elevation edge, saturated in the first volume
 13       low range, high azimuth and low elevation edge together
 =======  =====================================================================
 
-The generator checks that the results read through the beat memory in load
-order equal those of the volumes sliced directly, and that every edge node
-saturates in the first volume. The volume bases lie off the 4 KB grid, so that
+An edge node is written with lost set, so it is not dispatched in the second
+volume, whose result for it is the first volume's entry. The generator checks
+that the results read through the beat memory in load order equal those of
+the volumes sliced directly, that the edge nodes and no others saturate in
+the first volume, and that at least eight nodes, 0 to 3 among them, are
+dispatched in the second volume. The volume bases lie off the 4 KB grid, so that
 some kernel and region bursts cross a 4 KB boundary and the seed beats do too.
 The files are listed in the following table.
 
@@ -221,11 +226,15 @@
                                            volume
 ``trk_table2.hex``       16 of 128 bits    expected table word after the
                                            second volume
+``trk_tile1.hex``        16 of 64 bits     tile result of node n as the tile
+                                           gives it (lost 0), first volume, 0
+                                           for a node not dispatched
+``trk_tile2.hex``        16 of 64 bits     the same for the second volume
 =======================  ================  ===================================
 
 Every node of the result and table files follows a comment line
-``// node N: kind``. A node whose expected result has the lost bit (48) set is
-not dispatched, and its result is written by the top. The parameters of
+``// node N: kind``. A node whose seed has the lost bit (48) set is not
+dispatched, and its result is written by the top. The parameters of
 ``trk_map.svh`` are given in the following table. Every base is a beat
 address (byte address divided by 32), as the configuration fields of the top
 segment take it.
@@ -259,5 +268,7 @@
 on three sample triples (positive, zero and negative denominator), the
 divider against floor division, the block centre with its clamping at both
 edges, saturation and the edge flags, the tie rules of the coarse search, the
-refinement and the flat fallback, and the beat layout. It uses plain asserts,
+refinement and the flat fallback, the beat layout, and the written entry of an
+edge result (lost set for each edge flag alone and all three, the rest kept,
+and the node not dispatched again). It uses plain asserts,
 prints ``model self-test passed`` and exits with 1 on the first failure.
--- a/model/ste_model.py
+++ b/model/ste_model.py
@@ -14,6 +14,7 @@
 READ_ERROR_BIT = 49
 FLAT_BIT = 50
 EDGE_BIT = 53
+EDGE_MASK = 0x7 << EDGE_BIT
 SUM_BIT = 56
 SUM_SHIFT = 11
 
@@ -94,6 +95,13 @@
     return seed | (1 << LOST_BIT)
 
 
+def written_entry(tile_entry):
+    # From release 1.1 a position saturated on any axis ends the node's track
+    if tile_entry & EDGE_MASK:
+        return lost_entry(tile_entry)
+    return tile_entry
+
+
 # -----------------------------------------------------------------------------
 # Block centre and load
 # -----------------------------------------------------------------------------
@@ -352,7 +360,7 @@
             continue
         requests = load_requests(seed, sizes, previous_base, current_base)
         kernel, region = unpack_load(load_beats(memory, requests))
-        results.append(track(seed & SEED_MASK, sizes, kernel, region).entry)
+        results.append(written_entry(track(seed & SEED_MASK, sizes, kernel, region).entry))
     return results
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -157,6 +157,53 @@
     assert model.table_word(1, 5, 7) == (5 << 64) | 7
 
 
+# -----------------------------------------------------------------------------
+# Edge rule
+# -----------------------------------------------------------------------------
+
+def test_edge_written_as_lost():
+    # one axis alone, every axis, and with a read error; the rest is kept
+    for edge in ((1, 0, 0), (0, 1, 0), (0, 0, 1), (1, 1, 1)):
+        tile = model.make_entry((2047, 5, 1023), read_error=1, flat=(0, 1, 1), edge=edge, best_sum=0x2A800)
+        assert model.written_entry(tile) == tile | (1 << 48)
+    assert model.written_entry(0xFF57_0003_0002_0001) == 0xFF57_0003_0002_0001
+
+    # no edge flag, lost stays clear, whatever the other flags
+    tile = model.make_entry((2047, 0, 1023), read_error=1, flat=(1, 1, 1), best_sum=0x7FFFF)
+    assert model.written_entry(tile) == tile
+    assert (model.written_entry(tile) >> 48) & 1 == 0
+
+
+def test_edge_node_not_dispatched_again():
+    sizes = (64, 64, 32)
+    tile = model.make_entry((0, 1000, 500), flat=(1, 0, 0), edge=(1, 0, 0), best_sum=0x10000)
+    written = model.written_entry(tile)
+    assert not model.seed_dispatched(written, sizes)
+    assert model.run_volume([written], sizes, {}, 0, 0) == [written]
+
+    # a seed that was lost already keeps its entry
+    seed = model.make_entry((100, 200, 300), lost=1, edge=(0, 1, 1))
+    assert model.run_volume([seed], sizes, {}, 0, 0) == [seed]
+
+
+def test_run_volume_applies_rule():
+    # uniform data moves every axis by -7, -7 and -3 voxels, flat, so a seed
+    # near the low corner saturates on every axis and one in the middle on none
+    sizes = (64, 64, 32)
+    volume = numpy.full(sizes, 9, dtype=numpy.uint8)
+    memory = {}
+    for base in (0, 4096):
+        for offset, beat in enumerate(model.volume_beats(volume)):
+            memory[base + offset] = beat
+    corner = model.make_entry((32 * 3, 32 * 3, 32 * 1))
+    middle = model.make_entry((32 * 32, 32 * 32, 32 * 16))
+    first, second = model.run_volume([corner, middle], sizes, memory, 0, 4096)
+    assert (first >> 48) & 0xFF == 0b1111_1101
+    assert model.position_of(first) == (0, 0, 0)
+    assert (second >> 48) & 0xFF == 0b0001_1100
+    assert model.run_volume([first], sizes, memory, 0, 4096) == [first]
+
+
 def main():
     tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
     for test in tests:
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -537,17 +537,20 @@
 RESULT_OFFSETS = (0x3240, 0x3280)
 MEMORY_BEATS = 0x3300
 
-# label, position in voxels or raw 11.5 words, lost, first shift, second shift
+# label, position in voxels or raw 11.5 words, lost, first shift, second shift.
+# An edge node is written as lost and stays out of the second volume, so
+# nodes 0 to 3 and four more are interior in the first volume; the runs of
+# four nodes and the second volume then still load every one of them.
 TOP_NODES = (
     ("interior", (32.3, 32.4, 16.2), 0, (1.35, -0.6, 0.45), (-0.8, 1.2, -0.3)),
-    ("lost seed", (20.0, 40.0, 12.0), 1, None, None),
-    ("low range edge", (0.4, 32.6, 7.7), 0, (-1.7, 0.3, 0.6), (0.9, -0.4, 0.2)),
+    ("interior", (20.1, 44.6, 11.7), 0, (-1.1, 1.9, -0.7), (0.6, -1.4, 0.9)),
+    ("interior", (45.2, 20.7, 8.3), 0, (2.3, -1.2, 0.8), (-1.5, 0.7, -0.4)),
+    ("interior", (50.2, 54.3, 12.6), 0, (-0.7, 2.6, -1.3), (1.9, -0.3, 0.6)),
     ("high range edge", (63.6, 47.6, 24.3), 0, (1.8, -0.5, -0.2), (2.2, 0.3, 0.4)),
-    ("interior", (17.2, 15.7, 15.8), 0, (-2.6, 3.3, -1.1), (1.4, -1.7, 0.8)),
+    ("lost seed", (20.0, 40.0, 12.0), 1, None, None),
     ("low azimuth edge", (31.8, 0.9, 23.6), 0, (0.7, -2.4, 0.3), (-0.5, -1.3, -0.6)),
-    ("high azimuth edge", (15.5, 62.8, 16.3), 0, (0.2, 2.1, -0.4), (1.1, -0.9, 0.5)),
     ("range outside the volume", (2048, 1000, 500), 0, None, None),
-    ("low elevation edge", (48.9, 16.5, 0.5), 0, (-1.2, 0.8, -1.4), (0.6, 1.5, -0.9)),
+    ("interior", (17.2, 15.7, 15.8), 0, (-2.6, 3.3, -1.1), (1.4, -1.7, 0.8)),
     ("high elevation edge", (33.0, 48.4, 31.4), 0, (-0.4, -1.1, 1.3), (0.3, 0.7, 1.6)),
     ("interior", (47.3, 32.8, 15.9), 0, (3.6, 1.7, 2.3), (-2.2, 0.4, -1.8)),
     ("elevation outside the volume", (700, 900, 1024), 0, None, None),
@@ -557,8 +560,9 @@
     ("azimuth outside the volume", (1500, 0xFFFF, 20), 0, None, None),
 )
 
-TOP_EDGES = {2: (1, 0, 0), 3: (1, 0, 0), 5: (0, 1, 0), 6: (0, 1, 0), 8: (0, 0, 1), 9: (0, 0, 1),
-             13: (1, 1, 1)}
+TOP_EDGES = {4: (1, 0, 0), 6: (0, 1, 0), 9: (0, 0, 1), 13: (1, 1, 1)}
+SECOND_DISPATCHED = 8
+SECOND_KEPT = (0, 1, 2, 3)
 
 
 def top_seed(position, lost):
@@ -588,10 +592,11 @@
 
 
 def direct_results(seeds, previous, current):
+    """Tile results from the volumes sliced directly, 0 where a node is not dispatched."""
     results = []
     for seed in seeds:
         if not model.seed_dispatched(seed, TOP_SIZES):
-            results.append(model.lost_entry(seed))
+            results.append(0)
             continue
         centre = model.block_centres(seed, TOP_SIZES)
         kernel = previous[tuple(slice(centre[axis] - model.HALF_WIDTH[axis] // 2,
@@ -602,6 +607,16 @@
     return results
 
 
+def written_results(seeds, tiles):
+    results = []
+    for seed, tile in zip(seeds, tiles):
+        if model.seed_dispatched(seed, TOP_SIZES):
+            results.append(model.written_entry(tile))
+        else:
+            results.append(model.lost_entry(seed))
+    return results
+
+
 def split_bursts(seeds, previous_base, current_base):
     count = 0
     for seed in seeds:
@@ -633,12 +648,17 @@
 
     # first volume
     first = model.run_volume(seeds, TOP_SIZES, memory, bases[0], bases[1])
-    if first != direct_results(seeds, volumes[0], volumes[1]):
+    first_tiles = direct_results(seeds, volumes[0], volumes[1])
+    if first != written_results(seeds, first_tiles):
         raise AssertionError("memory load and direct slicing disagree in the first volume")
-    for index, edge in TOP_EDGES.items():
+    for index, seed in enumerate(seeds):
         flags = tuple((first[index] >> (model.EDGE_BIT + axis)) & 1 for axis in range(3))
+        edge = TOP_EDGES.get(index, (0, 0, 0)) if model.seed_dispatched(seed, TOP_SIZES) else flags
         if flags != edge:
             raise AssertionError("node {} edge flags {} instead of {}".format(index, flags, edge))
+    kept = [index for index, result in enumerate(first) if model.seed_dispatched(result, TOP_SIZES)]
+    if len(kept) < SECOND_DISPATCHED or not set(SECOND_KEPT) <= set(kept):
+        raise AssertionError("second volume dispatches only nodes {}".format(kept))
 
     # second volume, seeded by the first results
     second_anchors = anchors_of(first, 4)
@@ -647,7 +667,8 @@
     for offset, beat in enumerate(model.volume_beats(volumes[2])):
         memory[bases[2] + offset] = beat
     second = model.run_volume(first, TOP_SIZES, memory, bases[1], bases[2])
-    if second != direct_results(first, volumes[1], volumes[2]):
+    second_tiles = direct_results(first, volumes[1], volumes[2])
+    if second != written_results(first, second_tiles):
         raise AssertionError("memory load and direct slicing disagree in the second volume")
 
     splits = (split_bursts(seeds, bases[0], bases[1]), split_bursts(first, bases[1], bases[2]))
@@ -665,17 +686,22 @@
         seed_lines.append(hex_word(beat, 256))
     write_lines(folder, "trk_seeds.hex", seed_lines)
 
-    for volume_index, (results, previous_seeds) in enumerate(((first, seeds), (second, first))):
+    volumes_run = ((first, seeds, first_tiles), (second, first, second_tiles))
+    for volume_index, (results, previous_seeds, tiles) in enumerate(volumes_run):
         result_lines = []
         table_lines = []
+        tile_lines = []
         for index, result in enumerate(results):
             title = "// node {}: {}".format(index, TOP_NODES[index][0])
             result_lines.append(title)
             result_lines.append(hex_word(result, 64))
             table_lines.append(title)
             table_lines.append(hex_word(model.table_word(volume_index, previous_seeds[index], result), 128))
+            tile_lines.append(title)
+            tile_lines.append(hex_word(tiles[index], 64))
         write_lines(folder, "trk_results{}.hex".format(volume_index + 1), result_lines)
         write_lines(folder, "trk_table{}.hex".format(volume_index + 1), table_lines)
+        write_lines(folder, "trk_tile{}.hex".format(volume_index + 1), tile_lines)
 
     parameters = [
         ("TRK_NODES", len(seeds), "nodes per volume"),
