diff -ruN a/model/ffs_model.py b/model/ffs_model.py
--- a/model/ffs_model.py
+++ b/model/ffs_model.py
@@ -278,10 +278,19 @@
     return min((last_phase_cycle - last_target_cycle) // 2, SOLVE_TIME_LIMIT)
 
 
+SOLVE_CYCLES_LIMIT = 100000
+
+
+def overrun(last_target_cycle, last_phase_cycle):
+    """Whether a counted frame sets err_overrun, from the same two clk edges as solve_time."""
+    return last_phase_cycle - last_target_cycle > SOLVE_CYCLES_LIMIT
+
+
 def status_word(busy=False, eig_valid=False, err_restart=False, err_no_eig=False, err_ring=False,
-                frame_count=0, solve_time=0):
+                frame_count=0, solve_time=0, err_overrun=False):
     return (int(busy) << 39 | int(eig_valid) << 38 | int(err_restart) << 37 | int(err_no_eig) << 36
-            | int(err_ring) << 35 | (frame_count & 0xFFFF) << 16 | (solve_time & 0xFFFF))
+            | int(err_ring) << 35 | int(err_overrun) << 34
+            | (frame_count & 0xFFFF) << 16 | (solve_time & 0xFFFF))
 
 
 # Test inputs
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -156,6 +156,29 @@
         word = m.status_word(True, True, True, True, True, 0xFFFF, 0xFFFF)
         self.assertEqual(word, 0xF8_FFFF_FFFF)
 
+    def test_overrun_limit(self):
+        self.assertFalse(m.overrun(0, 99999))
+        self.assertFalse(m.overrun(0, 100000))
+        self.assertTrue(m.overrun(0, 100001))
+        self.assertTrue(m.overrun(0, 100002))
+
+    def test_overrun_example(self):
+        self.assertTrue(m.overrun(5000, 105001))
+        self.assertFalse(m.overrun(5000, 105000))
+        self.assertEqual(m.solve_time(5000, 105001), 50000)
+
+    def test_overrun_past_saturation(self):
+        for cycles in (131069, 131070, 131071, 131072, 263383):
+            self.assertTrue(m.overrun(0, cycles))
+        self.assertEqual(m.solve_time(0, 131070), 0xFFFF)
+
+    def test_overrun_in_place(self):
+        self.assertEqual(m.status_word(err_overrun=True), 0x04_0000_0000)
+        self.assertEqual(m.status_word(err_ring=True, err_overrun=True, frame_count=1), 0x0C_0001_0000)
+        word = m.status_word(True, True, True, True, True, 0xFFFF, 0xFFFF, True)
+        self.assertEqual(word, 0xFC_FFFF_FFFF)
+        self.assertEqual(m.status_word(err_overrun=False, solve_time=0xFFFF), 0xFFFF)
+
 
 if __name__ == "__main__":
     unittest.main()
