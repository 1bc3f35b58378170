--- a/design.json
+++ b/design.json
@@ -1,21 +1,21 @@
 {
   "top": "rha",
   "files": [
-    "rtl/rha_sync.sv",
-    "rtl/rha_reset_sync.sv",
-    "rtl/rha_clock_mux.sv",
-    "rtl/rha_clock_gate.sv",
-    "rtl/rha_sram_256x64.sv",
-    "rtl/rha_sram_256x128.sv",
-    "rtl/rha_lane.sv",
-    "rtl/rha_align.sv",
-    "rtl/rha_decode.sv",
-    "rtl/rha_dispatch.sv",
-    "rtl/rha_bank.sv",
-    "rtl/rha_status.sv",
-    "rtl/rha_collect.sv",
-    "rtl/rha_core.sv",
-    "rtl/rha.sv"
+    "build/eco/src/rtl/rha_sync.sv",
+    "build/eco/src/rtl/rha_reset_sync.sv",
+    "build/eco/src/rtl/rha_clock_mux.sv",
+    "build/eco/src/rtl/rha_clock_gate.sv",
+    "build/eco/src/rtl/rha_sram_256x64.sv",
+    "build/eco/src/rtl/rha_sram_256x128.sv",
+    "build/eco/src/rtl/rha_lane.sv",
+    "build/eco/src/rtl/rha_align.sv",
+    "build/eco/src/rtl/rha_decode.sv",
+    "build/eco/src/rtl/rha_dispatch.sv",
+    "build/eco/src/rtl/rha_bank.sv",
+    "build/eco/src/rtl/rha_status.sv",
+    "build/eco/src/rtl/rha_collect.sv",
+    "build/eco/src/rtl/rha_core.sv",
+    "build/eco/src/rtl/rha.sv"
   ],
   "inc": [],
   "clocks": [
@@ -35,9 +35,9 @@
   ],
   "bench": {
     "top": "rha_tb",
-    "files": ["tb/rha_tb.sv"],
+    "files": ["build/eco/src/tb/rha_tb.sv"],
     "inc": [],
-    "data": ["tests/cases"],
+    "data": ["tests/cases_1v1"],
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload",
@@ -50,7 +50,8 @@
       "+test=ordering",
       "+test=reset_core",
       "+test=reset_lane",
-      "+test=align"
+      "+test=align",
+      "+test=pause"
     ]
   },
   "spec": "doc/specification.rst",
