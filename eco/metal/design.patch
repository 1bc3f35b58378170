--- a/design.json
+++ b/design.json
@@ -1,21 +1,21 @@
 {
   "top": "rha",
   "files": [
-    "build/eco/src/rtl/rha_sync.sv",
-    "build/eco/src/rtl/rha_reset_sync.sv",
-    "build/eco/src/rtl/rha_clock_mux.sv",
-    "build/eco/src/rtl/rha_clock_gate.sv",
-    "build/eco/src/rtl/rha_sram_256x64.sv",
-    "build/eco/src/rtl/rha_sram_256x128.sv",
-    "build/eco/src/rtl/rha_lane.sv",
-    "build/eco/src/rtl/rha_align.sv",
-    "build/eco/src/rtl/rha_decode.sv",
-    "build/eco/src/rtl/rha_dispatch.sv",
-    "build/eco/src/rtl/rha_bank.sv",
-    "build/eco/src/rtl/rha_status.sv",
-    "build/eco/src/rtl/rha_collect.sv",
-    "build/eco/src/rtl/rha_core.sv",
-    "build/eco/src/rtl/rha.sv"
+    "build/metal/src/rtl/rha_sync.sv",
+    "build/metal/src/rtl/rha_reset_sync.sv",
+    "build/metal/src/rtl/rha_clock_mux.sv",
+    "build/metal/src/rtl/rha_clock_gate.sv",
+    "build/metal/src/rtl/rha_sram_256x64.sv",
+    "build/metal/src/rtl/rha_sram_256x128.sv",
+    "build/metal/src/rtl/rha_lane.sv",
+    "build/metal/src/rtl/rha_align.sv",
+    "build/metal/src/rtl/rha_decode.sv",
+    "build/metal/src/rtl/rha_dispatch.sv",
+    "build/metal/src/rtl/rha_bank.sv",
+    "build/metal/src/rtl/rha_status.sv",
+    "build/metal/src/rtl/rha_collect.sv",
+    "build/metal/src/rtl/rha_core.sv",
+    "build/metal/src/rtl/rha.sv"
   ],
   "inc": [],
   "clocks": [
@@ -35,9 +35,9 @@
   ],
   "bench": {
     "top": "rha_tb",
-    "files": ["build/eco/src/tb/rha_tb.sv"],
+    "files": ["build/metal/src/tb/rha_tb.sv"],
     "inc": [],
-    "data": ["tests/cases_1v1"],
+    "data": ["tests/cases_1v3"],
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload",
