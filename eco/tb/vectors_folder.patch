--- a/tb/tsf_tb.sv
+++ b/tb/tsf_tb.sv
@@ -196,7 +196,9 @@
     end
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("report_limit=%d", report_limit));
-    folder = {"tb/vectors/", test};
+    folder = "tb/vectors";
+    void'($value$plusargs("vectors=%s", folder));
+    folder = {folder, "/", test};
     $readmemh({folder, "_control.hex"}, control_vector);
     $readmemh({folder, "_ingress.hex"}, ingress_vector);
     $readmemh({folder, "_egress.hex"}, egress_vector);
