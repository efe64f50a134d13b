--- a/model/controller.py
+++ b/model/controller.py
@@ -22,6 +22,7 @@
     tag: int
     seed_base: int
     signature_base: int
+    report_mask: int = -1
 
 
 @dataclass(frozen=True)
@@ -79,7 +80,8 @@
             counts[lane] = accumulate(counts[lane], flags[lane])
             if counts[lane] > setup.threshold and lane not in reported:
                 reported.add(lane)
-                reports.append((THRESHOLD_EXCEEDED, core.number, pattern % 256))
+                if setup.report_mask >> lane & 1:
+                    reports.append((THRESHOLD_EXCEEDED, core.number, pattern % 256))
 
         # signature
         if position == 0:
--- a/tests/model/test_controller.py
+++ b/tests/model/test_controller.py
@@ -65,6 +65,25 @@
         strict = replace(SETUP, threshold=len(flips))
         self.assertEqual(run_test(strict, self.seeds, self.healthy.signatures, [fault]).reports, [])
 
+    def test_masked_lane(self):
+        faults = [Fault(40, 9, 2, 1), Fault(7, 9, 2, 1)]
+        outcome = run_test(SETUP, self.seeds, self.healthy.signatures, faults)
+        self.assertEqual([core for _, core, _ in outcome.reports], [40, 7])
+
+        # lane 2 masked: its count stands, lane 3 is still reported
+        masked = replace(SETUP, report_mask=0b1111011)
+        outcome = run_test(masked, self.seeds, self.healthy.signatures, faults)
+        self.assertEqual(outcome.counts[2], outcome.counts[3])
+        self.assertGreater(outcome.counts[2], 0)
+        self.assertEqual([core for _, core, _ in outcome.reports], [7])
+        self.assertEqual(outcome.status, STATUS_DONE | STATUS_LANE_FAIL)
+
+        # every lane masked: no report and no lane_fail
+        silent = replace(SETUP, report_mask=0)
+        outcome = run_test(silent, self.seeds, self.healthy.signatures, faults)
+        self.assertEqual(outcome.reports, [])
+        self.assertEqual(outcome.status, STATUS_DONE)
+
     def test_common_fault(self):
         faults = [Fault(core, 100, 0, 0) for core in SETUP.lane_cores]
         flips = [pattern for pattern in range(SETUP.patterns)
