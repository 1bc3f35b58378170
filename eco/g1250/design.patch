--- a/design.json
+++ b/design.json
@@ -1,29 +1,29 @@
 {
   "top": "rha",
   "files": [
-    "build/metal/src/rtl/rha_sync.sv",
-    "build/metal/src/rtl/rha_reset_sync.sv",
-    "build/metal/src/rtl/rha_clock_mux.sv",
-    "build/metal/src/rtl/rha_clock_gate.sv",
-    "build/metal/src/rtl/rha_sram_256x64.sv",
-    "build/metal/src/rtl/rha_sram_256x128.sv",
-    "build/metal/src/rtl/rha_lane.sv",
-    "build/metal/src/rtl/rha_align.sv",
-    "build/metal/src/rtl/rha_decode.sv",
-    "build/metal/src/rtl/rha_dispatch.sv",
-    "build/metal/src/rtl/rha_bank.sv",
-    "build/metal/src/rtl/rha_status.sv",
-    "build/metal/src/rtl/rha_collect.sv",
-    "build/metal/src/rtl/rha_core.sv",
-    "build/metal/src/rtl/rha.sv"
+    "build/g1250/src/rtl/rha_sync.sv",
+    "build/g1250/src/rtl/rha_reset_sync.sv",
+    "build/g1250/src/rtl/rha_clock_mux.sv",
+    "build/g1250/src/rtl/rha_clock_gate.sv",
+    "build/g1250/src/rtl/rha_sram_256x64.sv",
+    "build/g1250/src/rtl/rha_sram_256x128.sv",
+    "build/g1250/src/rtl/rha_lane.sv",
+    "build/g1250/src/rtl/rha_align.sv",
+    "build/g1250/src/rtl/rha_decode.sv",
+    "build/g1250/src/rtl/rha_dispatch.sv",
+    "build/g1250/src/rtl/rha_bank.sv",
+    "build/g1250/src/rtl/rha_status.sv",
+    "build/g1250/src/rtl/rha_collect.sv",
+    "build/g1250/src/rtl/rha_core.sv",
+    "build/g1250/src/rtl/rha.sv"
   ],
   "inc": [],
   "clocks": [
-    {"port": "clk_core", "period_ns": 0.941, "target_ns": 0.941},
-    {"port": "rxclk0", "period_ns": 1.881, "target_ns": 1.881},
-    {"port": "rxclk1", "period_ns": 1.881, "target_ns": 1.881},
-    {"port": "rxclk2", "period_ns": 1.881, "target_ns": 1.881},
-    {"port": "rxclk3", "period_ns": 1.881, "target_ns": 1.881},
+    {"port": "clk_core", "period_ns": 0.8, "target_ns": 0.8},
+    {"port": "rxclk0", "period_ns": 1.599, "target_ns": 1.599},
+    {"port": "rxclk1", "period_ns": 1.599, "target_ns": 1.599},
+    {"port": "rxclk2", "period_ns": 1.599, "target_ns": 1.599},
+    {"port": "rxclk3", "period_ns": 1.599, "target_ns": 1.599},
     {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
   ],
   "reset": {"port": "core_rst_n", "active": "low", "sync": false},
@@ -35,30 +35,30 @@
   ],
   "bench": {
     "top": "rha_tb",
-    "files": ["build/metal/src/tb/rha_tb.sv"],
+    "files": ["build/g1250/src/tb/rha_tb.sv"],
     "inc": [],
-    "data": ["tests/cases_1v3"],
+    "data": ["tests/cases_1250"],
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload",
-      "+test=samebank",
-      "+test=lanes",
-      "+test=skew_slow",
-      "+test=rows",
-      "+test=saturate",
-      "+test=drops",
-      "+test=ordering",
-      "+test=reset_core",
-      "+test=reset_lane",
-      "+test=align",
-      "+test=pause"
+      "+test=workload +cases=tests/cases_1250",
+      "+test=samebank +cases=tests/cases_1250",
+      "+test=lanes +cases=tests/cases_1250",
+      "+test=skew_slow +cases=tests/cases_1250",
+      "+test=rows +cases=tests/cases_1250",
+      "+test=saturate +cases=tests/cases_1250",
+      "+test=drops +cases=tests/cases_1250",
+      "+test=ordering +cases=tests/cases_1250",
+      "+test=reset_core +cases=tests/cases_1250",
+      "+test=reset_lane +cases=tests/cases_1250",
+      "+test=align +cases=tests/cases_1250",
+      "+test=pause +cases=tests/cases_1250"
     ]
   },
   "spec": "doc/specification.rst",
   "model": "model/rha_model.py",
   "macros": ["fakeram_256x64", "fakeram_256x128"],
   "platform": "asap7",
-  "flow": {"config": "flow/config.mk", "sdc": ["constraints/rha_func.sdc"]},
+  "flow": {"config": "flow/config_1250.mk", "sdc": ["constraints/rha_1250_func.sdc"]},
   "goal": {"figure": "bench_records_per_us", "claimed": null},
   "lineage": {"kind": "own", "documents": []}
 }
