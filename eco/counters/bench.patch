--- a/design.json
+++ b/design.json
@@ -38,7 +38,7 @@
       "+test=seed_write",
       "+test=backpressure",
       "+test=races",
-      "+test=ring",
+      "+test=ring +counters",
       "+test=random +seed=3"
     ]
   },
