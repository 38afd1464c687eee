diff --git a/design.json b/design.json
index 7d0ea53..92dba03 100644
--- a/design.json
+++ b/design.json
@@ -33,8 +33,8 @@
       "+test=mbist",
       "+test=mbist_fault +fault_fakeram_256x128 +fault_fakeregfile_64x64",
       "+test=mbist_fault +fault_fakeregfile_32x46 +fault_fakeram7_128x64",
-      "+test=resets +seed=1",
-      "+test=resets +seed=2",
+      "+test=resets +seed=1 +reseed=2",
+      "+test=levels",
       "+test=seed_write",
       "+test=backpressure",
       "+test=races",
