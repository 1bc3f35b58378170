--- a/tb/rha_tb.sv
+++ b/tb/rha_tb.sv
@@ -1,4 +1,4 @@
-// Self-checking top-level testbench of Mannheim-RHA, driven by the cases in tests/cases.
+// Self-checking top-level testbench of Mannheim-RHA, driven by the cases in tests/cases_1v1.
 `timescale 1ns / 1ps
 
 module rha_tb;
@@ -75,6 +75,7 @@
 
   // CASE FILES
   string test = "";
+  string cases = "tests/cases_1v1";          // +cases=FOLDER reads another set
   logic [31:0] setup [SETUP_DEPTH];
   logic [159:0] stream [STREAM_DEPTH];
   logic [287:0] expected [EXPECTED_DEPTH];
@@ -94,7 +95,8 @@
       $finish;
     end
     void'($value$plusargs("period_ns=%f", core_period_ns));
-    folder = {"tests/cases/", test, "/"};
+    void'($value$plusargs("cases=%s", cases));
+    folder = {cases, "/", test, "/"};
     $readmemh({folder, "setup.hex"}, setup);
     stream_count = setup[0];
     expected_count = setup[1];
@@ -535,8 +537,8 @@
   // edges for the pointer synchronizer and the read. The queue path adds at least two cycles.
   // With test_mode high every domain runs on scan_clk, so the same count gives exactly 14 whole
   // scan_clk cycles, plus the words that each lane buffer brought over from the functional
-  // clocks. One clock on both sides of a buffer never drains them, and the skew limit keeps
-  // them to 8.
+  // clocks. One clock on both sides of a buffer never drains them. The skew limit keeps them
+  // to 8, and the fractional phase between two recovered clocks can add one more.
   task automatic measure_latency();
     real arrival_ns;
     real bound_ns;
@@ -561,8 +563,8 @@
     if (scan_phase) begin
       cycles = int'($floor(cycles_real + 0.5));
       if (cycles_real - real'(cycles) > 0.001 || real'(cycles) - cycles_real > 0.001
-          || cycles < 14 || cycles > 14 + 8)
-        fail($sformatf("fail capture %0d reached the port %0.3f scan_clk cycles after its lane words, expected 14 to 22 whole cycles",
+          || cycles < 14 || cycles > 14 + 9)
+        fail($sformatf("fail capture %0d reached the port %0.3f scan_clk cycles after its lane words, expected 14 to 23 whole cycles",
                        probe_ident, cycles_real));
     end else begin
       bound_ns += 2.0 * real'(setup[16]) / 1000.0 + 0.002;
