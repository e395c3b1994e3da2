diff -ru a/model/thebe_fbc_model.py b/model/thebe_fbc_model.py
--- a/model/thebe_fbc_model.py
+++ b/model/thebe_fbc_model.py
@@ -21,7 +21,7 @@
 PAYLOAD_BITS   = 128 - PAYLOAD_LSB
 WORDS_PER_RP   = 135
 MAX_WIDTH      = 1080
-MAX_HEIGHT     = 2400
+MAX_HEIGHT     = 2520
 MIN_EVALUATORS = 4
 MAX_EVALUATORS = 16
 
