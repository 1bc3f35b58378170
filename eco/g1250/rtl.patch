--- a/rtl/rha_lane.sv
+++ b/rtl/rha_lane.sv
@@ -246,9 +246,15 @@
   end
 
   // CHECKS
+  // Each check is on once its domain's reset has acted. clk_core runs through
+  // every reset, so the core side's check waits for rst_n. rxclkN may start
+  // only after a reset has come and gone, and rx_rst_n comes from a flop
+  // without a clear that takes the reset at the clock's first edge, so the
+  // rxclk side's check waits for rx_running: the reset input clears it at
+  // once, and it rises on the first edge on which that side's registers run.
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
     credits <= CREDIT_WIDTH'(CREDITS));
-  assert property (@(posedge rx_clk) disable iff (rx_rst_n !== 1'b1)
+  assert property (@(posedge rx_clk) disable iff (rx_running !== 1'b1)
     fill <= FULL_FILL);
 
 endmodule
