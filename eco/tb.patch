diff -ruN a/tb/vnle_tb.sv b/tb/vnle_tb.sv
--- a/tb/vnle_tb.sv
+++ b/tb/vnle_tb.sv
@@ -312,7 +312,7 @@
   task automatic load_case();
     if (!$value$plusargs("test=%s", test_name))
       $display("no +test given, running %s", test_name);
-    folder = {"tests/cases/", test_name};
+    folder = {"tests/cases/status/", test_name};
     if ($value$plusargs("seed=%d", seed))
       folder = $sformatf("%s_%0d", folder, seed);
     meta[0] = '1;
