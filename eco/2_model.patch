diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -555,6 +555,7 @@
         assert all(beat.iload or beat.idle == 0 for beat in beats)
     if name == "lastdrop":
         assert not any(passed for _, passed in shapes)
+        assert result.drops >= len(shapes)
     if name == "errors":
         kinds = [outcome.error for outcome in result.outcomes]
         assert "chunk" in kinds and "orphan" in kinds
@@ -580,6 +581,7 @@
         result.masks,
         result.errors,
         result.cuts,
+        result.drops,
     ]
     directory = os.path.join(root, name)
     os.makedirs(directory, exist_ok=True)
@@ -596,13 +598,14 @@
     tested = [outcome for outcome in result.outcomes if outcome.tested]
     bits = sum(bin(outcome.mask).count("1") for outcome in tested)
     bound, cycles = model.throughput_bound(beats, result)
-    return "%-9s %6d %7d %7d %6d %6d %4d %5.1f %5.1f %6.0f %6.1f" % (
+    return "%-9s %6d %7d %7d %6d %6d %6d %4d %5.1f %5.1f %6.0f %6.1f" % (
         name,
         len(beats),
         stream_cycles,
         len(result.words),
         result.pairs,
         result.masks,
+        result.drops,
         result.errors,
         100.0 * result.pairs / offered if offered else 0.0,
         bits / len(tested) if tested else 0.0,
@@ -618,8 +621,8 @@
     parser.add_argument("cases", nargs="*", default=list(CASES))
     arguments = parser.parse_args()
 
-    print("%-9s %6s %7s %7s %6s %6s %4s %5s %5s %6s %6s" % (
-        "case", "beats", "stream", "words", "pairs", "masks", "err", "pass%", "bits", "cycles", "bound"))
+    print("%-9s %6s %7s %7s %6s %6s %6s %4s %5s %5s %6s %6s" % (
+        "case", "beats", "stream", "words", "pairs", "masks", "drops", "err", "pass%", "bits", "cycles", "bound"))
     total_words = 0
     for name in arguments.cases:
         beats, list_cutoff, pair_cutoff = CASES[name]()
diff -ruN a/model/plb_model.py b/model/plb_model.py
--- a/model/plb_model.py
+++ b/model/plb_model.py
@@ -247,6 +247,7 @@
         self.open_chunk = None
         self.pairs = 0
         self.masks = 0
+        self.drops = 0
         self.errors = 0
         self.chunk_errors = 0
         self.orphan_errors = 0
@@ -295,8 +296,10 @@
             self.pairs += 1
             if outcome.mask:
                 self.masks += 1
-        elif beat.last:
-            self.send_end(outcome)
+        else:
+            self.drops += 1
+            if beat.last:
+                self.send_end(outcome)
 
         if beat.last:
             self.open_chunk = None
@@ -321,6 +324,7 @@
     outcomes: list
     pairs: int
     masks: int
+    drops: int
     errors: int
     cuts: int
     end_markers: int
@@ -337,7 +341,7 @@
 def run_stream(beats, list_cutoff, pair_cutoff):
     model = TileModel(list_cutoff, pair_cutoff)
     outcomes = [model.step(beat) for beat in beats]
-    return StreamResult(outcomes, model.pairs, model.masks, model.errors, model.cuts, model.end_markers)
+    return StreamResult(outcomes, model.pairs, model.masks, model.drops, model.errors, model.cuts, model.end_markers)
 
 
 @dataclass
@@ -375,7 +379,7 @@
         cut = False
         if segment.end == "disable":
             cut = model.disable()
-        stream = StreamResult(outcomes, model.pairs, model.masks, model.errors, model.cuts, model.end_markers)
+        stream = StreamResult(outcomes, model.pairs, model.masks, model.drops, model.errors, model.cuts, model.end_markers)
         results.append(SegmentResult(stream, segment.end != "reset", cut))
     return results
 
diff -ruN a/model/test_plb_model.py b/model/test_plb_model.py
--- a/model/test_plb_model.py
+++ b/model/test_plb_model.py
@@ -182,6 +182,14 @@
 
     assert (tile.pairs, tile.masks, tile.errors, tile.end_markers) == (2, 2, 4, 3)
 
+    # Drops count only candidates of an open chunk, the last one included
+    assert tile.drops == 2
+    tile.step(i_beat)
+    tile.step(dropped)
+    assert tile.step(dropped_last).entries == [(model.KIND_END, True)]
+    tile.step(dropped)
+    assert (tile.drops, tile.orphan_errors) == (4, 3)
+
 
 def test_cut_segments():
     near = [(1000, 1000, 1000)] * 8
@@ -199,6 +207,7 @@
     assert before.required and before.cut
     assert before.stream.pairs == 1 and len(before.stream.words) == 64
     assert after.stream.errors == 1 and after.stream.pairs == 1
+    assert before.stream.drops == 0 and after.stream.drops == 0
     assert model.words_by_pair(after.stream.words).keys() == {(11, 23)}
 
     # Reset at the same point: the words already accepted may be lost.
@@ -238,7 +247,7 @@
         beats = [model.parse_beat_line(line) for line in lines]
         info = [int(value, 16) for value in read_hex(os.path.join(folder, "info.hex"))]
         result = model.run_stream(beats, info[2], info[3])
-        assert info == [len(beats), len(result.words), info[2], info[3], result.pairs, result.masks, result.errors, 0]
+        assert info == [len(beats), len(result.words), info[2], info[3], result.pairs, result.masks, result.errors, 0, result.drops]
         assert [int(value, 16) for value in read_hex(os.path.join(folder, "words.hex"))] == result.words
         assert [int(value, 16) for value in read_hex(os.path.join(folder, "beat_words.hex"))] == result.beat_words
 
