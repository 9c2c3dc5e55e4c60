diff --git a/design.json b/design.json
index 2a58586..cea8687 100644
--- a/design.json
+++ b/design.json
@@ -70,7 +70,8 @@
       "+test=edges",
       "+test=onesided",
       "+test=defmask",
-      "+test=patterns"
+      "+test=patterns",
+      "+test=ties"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/model/bbe_model.py b/model/bbe_model.py
index 45313c4..446d3a8 100644
--- a/model/bbe_model.py
+++ b/model/bbe_model.py
@@ -134,17 +134,18 @@ def majority(assign):
     return mask
 
 
+def assignment(errors, foreground, background):
+    """Raw assignment before the majority: ties go to background."""
+    return sum(1 << n for n in range(64) if errors[foreground][n] < errors[background][n])
+
+
 def one_pass(errors, mask):
     sums = [masked_sums(candidate, mask) for candidate in errors]
     foreground = lowest([inside for inside, _ in sums])
     background = lowest([outside for _, outside in sums])
     if foreground == background:
         return foreground, background, ALL_ONES, sums
-    assign = 0
-    for n in range(64):
-        if errors[foreground][n] <= errors[background][n]:
-            assign |= 1 << n
-    return foreground, background, majority(assign), sums
+    return foreground, background, majority(assignment(errors, foreground, background)), sums
 
 
 def run_block(window, block, candidates, first_mask, clip, passes, defmask):
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 2a2ea2c..91582f5 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -8,8 +8,8 @@ import sys
 import time
 from collections import deque
 
-from bbe_model import (ALL_ONES, RESET_DEFMASK, WINDOW_BEATS, BbeModel, clamp_vector, decode_result,
-                       effective_default, majority, one_pass, one_sided,
+from bbe_model import (ALL_ONES, RESET_DEFMASK, WINDOW_BEATS, BbeModel, assignment, clamp_vector, decode_result,
+                       effective_default, effective_passes, majority, one_pass, one_sided,
                        pack_descriptor, pack_tag, run_block, unpack_window, window_beats)
 
 OUTPUT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
@@ -259,10 +259,6 @@ def replay(errors, first_mask, defaults, also_one_sided=None):
     return foreground, background, mask
 
 
-def assignment(errors, foreground, background):
-    return sum(1 << n for n in range(64) if errors[foreground][n] <= errors[background][n])
-
-
 def regions_of(mask):
     return [mask >> n & 1 for n in range(64)]
 
@@ -883,8 +879,140 @@ def patterns_case():
     return phases
 
 
+# TIES
+# Ties between the winners come from two sources. In p1 a pixel's window
+# source under the second motion is made a copy of its source under the
+# first, so both errors are zero. In p2 pixels that match neither motion
+# (newly uncovered picture) clip at a low CLIP under both. Each tie group
+# touches a block edge, and every block must give another result when ties
+# go to foreground.
+
+def tie_groups(rng):
+    """A corner group, an edge group and an inner group of pixels."""
+    corner_row, corner_column = rng.choice(((0, 0), (0, 5), (5, 0), (5, 5)))
+    corner = [8 * (corner_row + i) + corner_column + j for i in range(3) for j in range(3)]
+    side = rng.randrange(4)
+    offset = rng.randint(1, 4)
+    if side < 2:
+        edge = [8 * (7 * side - (2 * side - 1) * i) + offset + j for i in range(2) for j in range(3)]
+    else:
+        edge = [8 * (offset + j) + 7 * (side - 2) - (2 * side - 5) * i for i in range(2) for j in range(3)]
+    inner_row, inner_column = rng.randint(2, 4), rng.randint(2, 4)
+    inner = [8 * (inner_row + i) + inner_column + j for i in range(2) for j in range(2)]
+    return sorted(set(corner + edge + rng.choice((inner, []))))
+
+
+def shared_sources(window, block, motions, pixels):
+    """Gives every chosen pixel the same window source under both motions."""
+    (first_dx, first_dy), (second_dx, second_dy) = motions
+    changed = True
+    while changed:
+        changed = False
+        for n in pixels:
+            r, c = divmod(n, 8)
+            value = window[r + first_dy + 8][c + first_dx + 16]
+            if window[r + second_dy + 8][c + second_dx + 16] != value:
+                window[r + second_dy + 8][c + second_dx + 16] = value
+                changed = True
+    for n in pixels:
+        r, c = divmod(n, 8)
+        block[r][c] = window[r + first_dy + 8][c + first_dx + 16]
+
+
+def foreground_tie_result(errors, first_mask, config):
+    """Winners and final mask when ties go to foreground."""
+    clip, passes, defmask = config
+    mask = first_mask
+    for _ in range(effective_passes(passes)):
+        if one_sided(mask):
+            mask = effective_default(defmask)
+        foreground, background, mask, _ = one_pass(errors, mask)
+        if foreground != background:
+            mask = majority(sum(1 << n for n in range(64) if errors[foreground][n] <= errors[background][n]))
+    return foreground, background, mask
+
+
+def pass_ties(errors, trace, pixels):
+    """Ties between the winners at the chosen pixels, and at their edge pixels, in each pass."""
+    edges = [n for n in pixels if n // 8 in (0, 7) or n % 8 in (0, 7)]
+    counts = []
+    for _, foreground, background, _, _ in trace:
+        if foreground == background:
+            return None
+        tied = [n for n in pixels if errors[foreground][n] == errors[background][n]]
+        counts.append((len(tied), len([n for n in tied if n in edges])))
+    return counts
+
+
+def ties_case():
+    scene = Scene(101)
+    phases = [
+        StreamSet("ties.p1", clip=0xFF, passes=3),
+        StreamSet("ties.p2", clip=0x08, passes=2),
+    ]
+    no_above = [(0, 0), (0, 0)]
+    for number, stream in enumerate(phases):
+        frame = 110 + number
+        default = effective_default(stream.config[2])
+        picture = scene.picture(frame)
+        for column in range(20):
+            row = 60
+            for _ in range(200):
+                motions = (random_vector(scene.rng), random_vector(scene.rng))
+                if motions[0] == motions[1]:
+                    continue
+                regions = region_map(scene.rng, scene.rng.choice(("steep", "straight", "bent")))
+                pixels = tie_groups(scene.rng)
+                window, block = build_block(picture, row, 100 + column, motions, regions, scene.rng, scene.noise)
+                if number == 0:
+                    shared_sources(window, block, motions, pixels)
+                else:
+                    for n in pixels:
+                        block[n // 8][n % 8] = mix(frame, column, n) & 0xFF
+                payloads = window_beats(window, block)
+                vectors = descriptor_vectors(scene.rng, list(motions))
+                foreground, background, mask, _, errors, trace = predict(payloads, vectors, no_above, default,
+                                                                         stream.config)
+                counts = pass_ties(errors, trace, pixels)
+                if counts is None or any(tied < len(pixels) // 2 or edge == 0 for tied, edge in counts):
+                    continue
+                if foreground_tie_result(errors, default, stream.config) == (foreground, background, mask):
+                    continue
+                break
+            else:
+                raise SystemExit("gen_cases: %s: no tie block for column %d" % (stream.name, column))
+            tag = pack_tag(frame, row, 100 + column)
+            stream.window(tag, payloads)
+            stream.descriptor(tag, vectors)
+    return phases + [same_winner_set(scene)]
+
+
+# In p3 one candidate is both foreground and background in the last pass.
+# Every pixel's errors then tie, so the votes alone would give all zeros
+# under the new rule, and the new mask must still be all ones.
+
+def same_winner_set(scene):
+    stream = StreamSet("ties.p3", clip=0xFF, passes=3)
+    no_above = [(0, 0), (0, 0)]
+    default = effective_default(stream.config[2])
+    for column in range(8):
+        for _ in range(200):
+            motions = (random_vector(scene.rng), random_vector(scene.rng))
+            payloads = scene.content(112, 60, 100 + column, motions, "single")
+            vectors = descriptor_vectors(scene.rng, list(motions))
+            foreground, background, mask = predict(payloads, vectors, no_above, default, stream.config)[:3]
+            if foreground == background and mask == ALL_ONES:
+                break
+        else:
+            raise SystemExit("gen_cases: ties.p3: no block with one winner for column %d" % column)
+        tag = pack_tag(112, 60, 100 + column)
+        stream.window(tag, payloads)
+        stream.descriptor(tag, vectors)
+    return stream
+
+
 CASES = [workload_case, random_case, malformed_case, edges_case, onesided_case,
-         resets_case, defmask_case, apb_case, patterns_case]
+         resets_case, defmask_case, apb_case, patterns_case, ties_case]
 
 
 # OUTPUT
diff --git a/model/test_model.py b/model/test_model.py
index 1b971e8..837dd5c 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -8,7 +8,7 @@ import unittest
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
-from bbe_model import (ALL_ONES, RESET_DEFMASK, BbeModel, clamp_vector, decode_result,
+from bbe_model import (ALL_ONES, RESET_DEFMASK, BbeModel, assignment, clamp_vector, decode_result,
                        effective_default, lowest, majority, one_pass, pack_descriptor,
                        pack_result, pack_tag, run_block, unpack_descriptor, unpack_window,
                        window_beats)
@@ -137,11 +137,20 @@ class Pass(unittest.TestCase):
         self.assertEqual((foreground, background), (1, 5))
         self.assertEqual(lowest([4, 2, 9, 2, 2]), 1)
 
-    def test_assignment_ties_to_foreground(self):
+    def test_assignment_ties_to_background(self):
         errors = self.candidates()
         errors[5] = column_errors([10, 10, 10, 10, 10, 0, 0, 0])
         _, _, mask, _ = one_pass(errors, LEFT_HALF)
-        self.assertEqual(mask, 0x1F1F1F1F1F1F1F1F)
+        self.assertEqual(mask, LEFT_HALF)
+
+    def test_ties_at_block_edge(self):
+        # column 0 ties, so the edge column goes to background
+        errors = self.candidates()
+        errors[5] = column_errors([0, 10, 10, 10, 10, 0, 0, 0])
+        foreground, background, mask, _ = one_pass(errors, LEFT_HALF)
+        self.assertEqual((foreground, background), (2, 5))
+        self.assertEqual(assignment(errors, 2, 5), 0x0E0E0E0E0E0E0E0E)
+        self.assertEqual(mask, 0x0E0E0E0E0E0E0E0E)
 
     def test_equal_candidates_give_all_ones(self):
         errors = self.candidates()
diff --git a/rtl/bbe_assign.sv b/rtl/bbe_assign.sv
index 204e232..04937f2 100644
--- a/rtl/bbe_assign.sv
+++ b/rtl/bbe_assign.sv
@@ -45,14 +45,13 @@ module bbe_assign (
   end
 
   // PIXEL COMPARE AND TIE RULE
+  // A pixel whose errors are equal goes to background.
   (* keep *) logic [63:0] pixel_less;
-  (* keep *) logic [63:0] pixel_equal;
   (* keep *) logic [63:0] pixel_foreground;
 
   for (genvar n = 0; n < 64; n++) begin : g_pixel
     assign pixel_less[n]       = foreground_error_q[8*n +: 8] < background_error_q[8*n +: 8];
-    assign pixel_equal[n]      = foreground_error_q[8*n +: 8] == background_error_q[8*n +: 8];
-    assign pixel_foreground[n] = pixel_less[n] | pixel_equal[n];
+    assign pixel_foreground[n] = pixel_less[n];
   end
 
   // 3X3 MAJORITY
diff --git a/tb/bbe_tb.sv b/tb/bbe_tb.sv
index 2c3f4f2..4212573 100644
--- a/tb/bbe_tb.sv
+++ b/tb/bbe_tb.sv
@@ -936,6 +936,13 @@ module bbe_tb;
       run_set($sformatf("patterns.p%0d", phase), phase == 1);
   endtask
 
+  task automatic test_ties();
+    stall_first = 3;
+    stall_every = 7;
+    for (int phase = 1; phase <= 3; phase++)
+      run_set($sformatf("ties.p%0d", phase), phase == 1);
+  endtask
+
   // Index of the beat with the n-th win_last of the set, counted from 0
   function automatic int last_beat_index(input int n);
     int found;
@@ -1329,6 +1336,7 @@ module bbe_tb;
       "onesided": test_onesided();
       "defmask": test_defmask();
       "patterns": test_patterns();
+      "ties": test_ties();
       default: fail({"unknown test ", test_name});
     endcase
     finish_run();
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 6b97372..d2fdbb3 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -140,9 +140,14 @@ Cases
      - reset values
    * - ``patterns``
      - 3
-     - 76, 79, 79
-     - 76, 155 and 234 blocks, no drops
+     - 74, 79, 79
+     - 74, 153 and 232 blocks, no drops
      - see below
+   * - ``ties``
+     - 3
+     - 20, 20, 8
+     - 20, 40 and 48 blocks, no drops
+     - 0xFF, 3, reset value, then 0x08, 2, then 0xFF, 3
 
 workload
    Good blocks back to back in frame 3, block rows 30 to 35 and columns 0, 1, 2, 60 to 64, 150, 238 and 239, in raster order, so 55 of the 66 have a valid entry above.
@@ -238,3 +243,10 @@ patterns
    The four walks visit every pixel, so every single-pixel mask starts a pass, and each such block gives another result when its first mask is taken as one-sided.
    A walk cannot leave a corner, so each ends in one, followed by a block whose mask is all zeros.
    p3 does the same with masks that have a single pixel clear.
+
+ties
+   Blocks whose winners have equal errors on chosen pixels in every pass: a group of nine at a corner, six along an edge and sometimes four inside, 20 blocks in one row of each of p1 and p2, each from the default mask.
+   In p1 each chosen pixel's window source under the second motion is a copy of its source under the first, so both errors are zero.
+   In p2 the chosen pixels match neither motion, as in newly uncovered picture, and clip at CLIP 0x08 under both.
+   The generator keeps a block only when at least half of its chosen pixels, and one at an edge, tie in every pass, and when the block gives another result with ties sent to foreground.
+   p3 has 8 single-vector blocks, in which one candidate is both foreground and background in every pass, so that every pixel ties and each result mask is all ones.
