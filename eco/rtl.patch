--- a/rtl/rha_align.sv
+++ b/rtl/rha_align.sv
@@ -19,10 +19,12 @@
   localparam int COUNT_WIDTH = $clog2(STORAGE + 1);
 
   // A held marker is dropped at the end of its 25th cycle at the head, and
-  // lock is lost at the end of the 32nd cycle that a lane stays empty while
-  // another lane holds words. Both counters start at 0.
+  // lock is lost at the end of the 3rd cycle that a lane stays empty while
+  // another lane holds words. Both counters start at 0. A running lane leaves
+  // its slice empty for at most 2 such cycles (specification, Alignment and
+  // lock), so 3 is the smallest count that no running lane reaches.
   localparam logic [4:0] HOLD_LAST = 5'd24;
-  localparam logic [4:0] EMPTY_LAST = 5'd31;
+  localparam logic [4:0] EMPTY_LAST = 5'd2;
 
   typedef logic [POINTER_WIDTH-1:0] pointer_t;
   typedef enum logic [1:0] {
