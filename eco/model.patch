diff -ruN -x __pycache__ a/model/check_model.py b/model/check_model.py
--- a/model/check_model.py	2026-12-24 20:34:59.242583774 +0000
+++ b/model/check_model.py	2026-12-24 20:36:25.931544764 +0000
@@ -10,10 +10,12 @@
 import networkx
 
 import qdec_graph
-from qdec_model import Decoder, DecodeError, CORR_TAG_LSB
+from qdec_model import Decoder, DecodeError, CORR_TAG_LSB, CORR_COUNT_LSB, SYN_LAST_BIT
 from qdec_tiles import FWD_LINKED, FWD_OPEN, NUM_TILES, WEIGHT_DEFAULT
 
 QUBIT_MASK = (1 << 81) - 1
+COUNT_BITS = 6
+COUNT_MASK = (1 << COUNT_BITS) - 1
 BOUNDARY = "boundary"
 
 
@@ -173,13 +175,15 @@
         self.inconsistent = 0
         self.failures = 0
         self.overflows = 0
+        self.count_errors = 0
         self.worst_slide = 0
         self.peak_blossoms = 0
         self.max_defects = 0
         self.events = {}
 
     def merge(self, other):
-        for name in ("windows", "mismatches", "parity_errors", "streams", "inconsistent", "failures", "overflows"):
+        for name in ("windows", "mismatches", "parity_errors", "streams", "inconsistent", "failures", "overflows",
+                     "count_errors"):
             setattr(self, name, getattr(self, name) + getattr(other, name))
         self.worst_slide = max(self.worst_slide, other.worst_slide)
         self.peak_blossoms = max(self.peak_blossoms, other.peak_blossoms)
@@ -209,6 +213,20 @@
         return ok
 
 
+def check_counts(graph, beats, words, tally, label):
+    """Check each word's defect count against the defects formed from its beat."""
+    mask = (1 << graph.num_vertices) - 1
+    previous = 0
+    for index, (beat, word) in enumerate(zip(beats, words)):
+        outcomes = beat & mask
+        expected = bin(outcomes ^ previous).count("1")
+        previous = 0 if (beat >> SYN_LAST_BIT) & 1 else outcomes
+        field = (word >> CORR_COUNT_LSB) & COUNT_MASK
+        if field != expected or word >> (CORR_COUNT_LSB + COUNT_BITS):
+            tally.count_errors += 1
+            print(f"COUNT {label}: word {index} counts {field}, its round has {expected} defects")
+
+
 def run_stream(graph, beats, data, tally, label, ring=None):
     decoder = Decoder(graph, ring)
     try:
@@ -219,6 +237,7 @@
         return None
     tally.streams += 1
     tally.add_windows(graph, decoder, label)
+    check_counts(graph, beats, words, tally, label)
     correction = 0
     for word in words:
         correction ^= word & QUBIT_MASK
@@ -269,7 +288,8 @@
             total = totals.setdefault(rate, Tally())
             total.merge(tally)
             print(f"rate {rate}: {total.streams} streams, {total.windows} windows, {total.mismatches} mismatches, "
-                  f"{total.parity_errors} parity errors, {total.inconsistent} inconsistent, {total.failures} failures",
+                  f"{total.parity_errors} parity errors, {total.inconsistent} inconsistent, {total.failures} failures, "
+                  f"{total.count_errors} count errors",
                   flush=True)
 
     grand = Tally()
@@ -279,8 +299,8 @@
               f"most defects {tally.max_defects}, peak blossoms {tally.peak_blossoms}, events {tally.events}")
     print(f"total: {grand.streams} streams, {grand.windows} windows, {grand.mismatches} mismatches, "
           f"{grand.parity_errors} parity errors, {grand.inconsistent} inconsistent, {grand.failures} failures, "
-          f"{grand.overflows} overflows, worst slide {grand.worst_slide} model cycles")
-    bad = grand.mismatches + grand.parity_errors + grand.inconsistent + grand.failures
+          f"{grand.count_errors} count errors, {grand.overflows} overflows, worst slide {grand.worst_slide} model cycles")
+    bad = grand.mismatches + grand.parity_errors + grand.inconsistent + grand.failures + grand.count_errors
     print("PASS" if bad == 0 else "FAIL")
     return 1 if bad else 0
 
diff -ruN -x __pycache__ a/model/qdec_model.py b/model/qdec_model.py
--- a/model/qdec_model.py	2026-12-24 20:34:59.243019052 +0000
+++ b/model/qdec_model.py	2026-12-24 20:35:07.287395764 +0000
@@ -26,6 +26,7 @@
 CORR_TAG_LSB = 81
 CORR_LAST_BIT = 89
 CORR_OVERFLOW_BIT = 90
+CORR_COUNT_LSB = 91
 SYN_TAG_LSB = 40
 SYN_LAST_BIT = 48
 
@@ -801,20 +802,20 @@
         tag = (beat >> SYN_TAG_LSB) & 0xFF
         defects = outcomes ^ self.previous
         self.previous = 0 if last else outcomes
-        return defects, tag, last
+        return defects, tag, last, bin(defects).count("1")
 
     def run(self, beats):
         for beat in beats:
-            defects, tag, last = self.ingress(beat)
-            self.load(defects, tag, last)
+            defects, tag, last, defect_count = self.ingress(beat)
+            self.load(defects, tag, last, defect_count)
             if len(self.window) == NUM_TILES or last:
                 self.slide()
         return self.words
 
-    def load(self, defects, tag, last):
+    def load(self, defects, tag, last, defect_count):
         tile = (self.oldest + len(self.window)) % NUM_TILES
         self.controller.send(OP_LOAD, addr=tile << 8, load=defects)
-        self.window.append((tag, last))
+        self.window.append((tag, last, defect_count))
 
     def slide(self):
         controller = self.controller
@@ -865,8 +866,9 @@
             controller.cycle = begin + ITERATION_CYCLES + 2
             if controller.overflow:
                 flips = 0
-            tag, is_last = self.window[position]
+            tag, is_last, defect_count = self.window[position]
             word = flips | (tag << CORR_TAG_LSB) | (is_last << CORR_LAST_BIT) | (int(controller.overflow) << CORR_OVERFLOW_BIT)
+            word |= defect_count << CORR_COUNT_LSB
             self.words.append(word)
         self.slides.append(controller.cycle - start)
 
