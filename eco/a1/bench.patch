--- a/design.json
+++ b/design.json
@@ -82,7 +82,15 @@
       "+test=ahb_reset +blocks=2",
       "+test=ahb_errors",
       "+test=bad_shape",
-      "+test=reset_races"
+      "+test=reset_races",
+      "+test=a1_two_blocks",
+      "+test=a1_bounds",
+      "+test=a1_resets +reset=core",
+      "+test=a1_resets +reset=ahb",
+      "+test=a1_resets +reset=core_first",
+      "+test=a1_resets +reset=ahb_first",
+      "+test=a1_last_beat",
+      "+test=a1_revision"
     ],
     "seconds": 40,
     "timescale": "1ns/1ps"
