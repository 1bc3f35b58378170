--- a/rtl/rha_collect.sv
+++ b/rtl/rha_collect.sv
@@ -147,6 +147,11 @@ module rha_collect (
   assign collect_counts = {collect_counts_high, collect_counts_low};
 
   // RECORD BUILD
+  // A status record carries the correlation queue's occupancy in bits 96:88:
+  // the count register as it stands in the build cycle, before that cycle's
+  // queue write or read. The FIFO ahead of the queue and the skid buffer are
+  // not counted.
+  logic [8:0]   queue_count;
   logic [54:0]  head;
   logic [2:0]   head_bank;
   logic [9:0]   head_row;
@@ -166,7 +171,7 @@ module rha_collect (
 
   always_comb begin
     if (head_status)
-      new_record = {40'd0, drop_count, lock_loss_count, overflow_count, head_tag[15:0], 11'd0, head_bank, 2'b10};
+      new_record = {31'd0, queue_count, drop_count, lock_loss_count, overflow_count, head_tag[15:0], 11'd0, head_bank, 2'b10};
     else
       new_record = {collect_counts, head_tag, 3'd0, collect_flags, head_physical_row, head_row, head_bank, 2'b01};
   end
@@ -182,7 +187,6 @@ module rha_collect (
   logic [2:0]   fifo_count;
   logic [1:0]   fifo_write_pointer;
   logic [1:0]   fifo_read_pointer;   // the queue write pointer counts the FIFO reads
-  logic [8:0]   queue_count;
   logic [7:0]   queue_write_pointer;
   logic [7:0]   queue_read_pointer;
   logic         read_pending;
