--- a/tb/rha_tb.sv
+++ b/tb/rha_tb.sv
@@ -7,7 +7,7 @@
   localparam int STREAM_DEPTH = 16384;
   localparam int EXPECTED_DEPTH = 8192;
   localparam int EVENT_DEPTH = 64;
-  localparam real NOMINAL_WORD_NS = 1000.0 / 531.25;
+  localparam real NOMINAL_WORD_NS = 1000.0 / 625.0;
   localparam real LAUNCH_NS = 0.3;           // lane data change after its rxclk edge
   localparam real READY_NS = 0.05;           // res_ready change after the clk_core edge
   localparam real SCAN_PERIOD_NS = 10.0;
@@ -93,7 +93,7 @@
   int functional_expected;
   int event_count;
   bit loaded = 1'b0;
-  real core_period_ns = 0.941;
+  real core_period_ns = 0.800;
 
   initial begin
     string folder;
