--- a/model/vfi_model.py
+++ b/model/vfi_model.py
@@ -29,7 +29,7 @@
 LABEL_COVERED      = 1
 LABEL_UNCOVERED    = 2
 
-COUNT_WRAP         = 1 << 8
+ERROR_COUNT_MAX    = (1 << 8) - 1
 FIELD_COUNT_WRAP   = 1 << 16
 
 # -----------------------------------------------------------------------------
@@ -153,10 +153,13 @@
         self.fields_sent = 0
 
     def registers(self):
-        """FIELD_COUNT and ERROR_COUNT fields, wrapped as the registers hold them."""
-        return (self.count_errors % COUNT_WRAP,
-                self.phase_errors % COUNT_WRAP,
-                self.flag_errors % COUNT_WRAP,
+        """ERROR_COUNT and FIELD_COUNT fields as the registers hold them.
+
+        The error counts saturate at 255 until rst_n, and the field count wraps.
+        """
+        return (min(self.count_errors, ERROR_COUNT_MAX),
+                min(self.phase_errors, ERROR_COUNT_MAX),
+                min(self.flag_errors, ERROR_COUNT_MAX),
                 self.fields_sent % FIELD_COUNT_WRAP)
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -261,6 +261,26 @@
     assert counters.registers() == (0, 0, 0, 0)
 
 
+def test_error_counts_saturate():
+    flags = [vfi.pack_stream_word(0, 0, 10, 0, 1)] * 300
+    phases = [vfi.pack_stream_word(0, 0, 10, 1, 1)] * 256
+    prev_words = flags + phases + field_words(64, 2)
+    next_words = field_words(64, 2)
+    fields, counters = vfi.split_fields(prev_words, next_words, SMALL)
+    assert len(fields) == 1 and fields[0].complete
+    assert (counters.phase_errors, counters.flag_errors) == (256, 300)
+    assert counters.registers() == (0, 255, 255, 0)
+
+
+def test_register_limits():
+    counters = vfi.Counters()
+    counters.count_errors = 254
+    counters.phase_errors = 255
+    counters.flag_errors = 1000
+    counters.fields_sent = (1 << 16) + 3
+    assert counters.registers() == (254, 255, 255, 3)
+
+
 def test_ended_field_is_sent_whole():
     result = vfi.run_segment(field_words(20, 1) + field_words(1, 2), field_words(64, 1), SMALL)
     assert len(result.words) == 64
