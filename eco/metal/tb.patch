--- a/tb/rha_tb.sv
+++ b/tb/rha_tb.sv
@@ -1,4 +1,4 @@
-// Self-checking top-level testbench of Mannheim-RHA, driven by the cases in tests/cases_1v1.
+// Self-checking top-level testbench of Mannheim-RHA, driven by the cases in tests/cases_1v3.
 `timescale 1ns / 1ps
 
 module rha_tb;
@@ -15,6 +15,13 @@
   localparam logic [31:0] MARKER = 32'hB5A3_C01E;
   localparam logic [31:0] IDLE = 32'h1D1E_0000;
 
+  // QUEUE OCCUPANCY
+  localparam int QUIET_SLOTS = 64;          // slots without a record ahead of a status request
+  localparam int BUILD_EDGES = 11;          // core edges from the buffer write to the build
+  localparam int QUEUE_DEPTH = 256;
+  localparam int WAIT_OUTSIDE = 6;          // FIFO, skid buffer and a queue read in flight
+  localparam int DELIVERED_DEPTH = EXPECTED_DEPTH + 64;
+
   // EXPECTED RECORD CLASSES AND STATUS MODES
   localparam logic [1:0] EXACT = 2'd0;
   localparam logic [1:0] DROPPABLE = 2'd1;
@@ -75,10 +82,10 @@
 
   // CASE FILES
   string test = "";
-  string cases = "tests/cases_1v1";          // +cases=FOLDER reads another set
+  string cases = "tests/cases_1v3";          // +cases=FOLDER reads another set
   logic [31:0] setup [SETUP_DEPTH];
   logic [159:0] stream [STREAM_DEPTH];
-  logic [287:0] expected [EXPECTED_DEPTH];
+  logic [319:0] expected [EXPECTED_DEPTH];
   logic [127:0] events [EVENT_DEPTH];
   int stream_count;
   int functional_count;                     // stream entries before the scan clock phase
@@ -187,6 +194,29 @@
   int window_records = 0;
   bit window_open = 1'b0;
 
+  // PACKET WRITES
+  // For the packet of each expected record, the first port edge at or after the last lane's
+  // buffer write, and the slots without a record that lane 0 sent just before it.
+  int port_edges = 0;
+  real port_edge_ns = -1.0;
+  int packet_write_edge [EXPECTED_DEPTH];
+  logic [3:0] packet_lanes [EXPECTED_DEPTH];
+  int packet_quiet [EXPECTED_DEPTH];
+  bit packet_scan [EXPECTED_DEPTH];
+  int quiet_slots = 0;
+
+  task automatic note_write(int packet, int lane);
+    int edge_number;
+    edge_number = port_edge_ns == $realtime ? port_edges : port_edges + 1;
+    packet_lanes[packet][lane] = 1'b1;
+    if (edge_number > packet_write_edge[packet])
+      packet_write_edge[packet] = edge_number;
+  endtask
+
+  function automatic int packet_word(int packet);
+    return int'(expected[packet][319:288]);
+  endfunction
+
   for (genvar lane = 0; lane < 4; lane++) begin : lanes
     initial begin
       real edge_ns;
@@ -198,6 +228,10 @@
       logic [159:0] slot;
       logic [32:0] word;
       int after;
+      bit rose;
+      int packet_next;
+      int captured;
+      int written;
 
       wait (loaded);
       lane_period_ns[lane] = NOMINAL_WORD_NS / (1.0 + real'($signed(setup[4 + lane])) * 1.0e-6);
@@ -209,16 +243,28 @@
       entry = 0;
       repeats = 0;
       after = 0;
+      packet_next = 0;
+      captured = -1;
+      written = -1;
 
       forever begin
         jitter_ns = 0.0;
         if (setup[16] != 0)
           jitter_ns = (real'($urandom_range(2 * setup[16])) - real'(setup[16])) / 1000.0;
         #(edge_ns + jitter_ns - $realtime);
-        if ($realtime >= lane_stop_until_ns[lane])
+        rose = $realtime >= lane_stop_until_ns[lane];
+        if (rose)
           rxclk[lane] = 1'b1;
         ticks++;
 
+        // buffer write of a packet captured at the last rising edge
+        if (rose) begin
+          if (written >= 0)
+            note_write(written, lane);
+          written = captured;
+        end
+        captured = -1;
+
         // capture edge of a probed word
         if (probe_pending[lane]) begin
           probe_pending[lane] = 1'b0;
@@ -239,12 +285,24 @@
             end
             word = slot[33 * lane +: 33];
             lane_words[lane]++;
+            while (packet_next < expected_count && packet_word(packet_next) < lane_words[lane])
+              packet_next++;
+            if (packet_next < expected_count && packet_word(packet_next) == lane_words[lane])
+              captured = packet_next;
             if (slot[152]) begin
               probe_pending[lane] = 1'b1;
               if (lane == 1)
                 probe_ident = word[31:16];
             end
             if (lane == 0) begin
+              if (captured >= 0)
+                packet_quiet[captured] = quiet_slots;
+              if (slot[32] && slot[65] && slot[98] && slot[131] && $realtime >= lane_stop_until_ns[0]
+                  && $realtime >= lane_stop_until_ns[1] && $realtime >= lane_stop_until_ns[2]
+                  && $realtime >= lane_stop_until_ns[3])
+                quiet_slots++;
+              else
+                quiet_slots = 0;
               if (slot[153] && window_start_ns < 0.0) begin
                 window_start_ns = $realtime;
                 window_open = 1'b1;
@@ -332,6 +390,8 @@
       lane_edge(target[3:0]);
     #(offset_ns);
 
+    if (kind == EVENT_RESET || kind == EVENT_CLOCK_STOP || kind == EVENT_CLOCK_PPM)
+      quiet_slots = 0;
     case (kind)
       EVENT_RESET: begin
         lane_rst_n = lane_rst_n & ~target[3:0];
@@ -343,6 +403,7 @@
         lane_rst_n = lane_rst_n | target[3:0];
         if (target[4])
           core_rst_n = 1'b1;
+        quiet_slots = 0;
       end
       EVENT_CLOCK_STOP: begin
         for (int lane = 0; lane < 4; lane++)
@@ -380,6 +441,8 @@
   int latency_worst = -1;
   logic [15:0] previous [6];
   real last_transfer_ns = 0.0;
+  int delivered_edge [DELIVERED_DEPTH];     // port edge of each transfer
+  int delivered_packet [DELIVERED_DEPTH];   // its expected record, -1 when it has none
 
   function automatic logic [15:0] tag_check(logic [15:0] ident, logic [2:0] bank, logic [9:0] row);
     logic [15:0] spread;
@@ -408,9 +471,9 @@
                        record[63:48], record[4:2], record[14:5], record[24:15], record[28:25],
                        record[79:64], record[95:80], record[111:96], record[127:112]);
     if (record[1:0] == 2'b10)
-      return $sformatf("status id %0d bank %0d overflow %0d %0d %0d %0d lock losses %0d dropped %0d",
+      return $sformatf("status id %0d bank %0d overflow %0d %0d %0d %0d lock losses %0d dropped %0d queue %0d",
                        record[31:16], record[4:2], record[39:32], record[47:40], record[55:48],
-                       record[63:56], record[71:64], record[87:72]);
+                       record[63:56], record[71:64], record[87:72], record[96:88]);
     return $sformatf("record of type %b: %h", record[1:0], record);
   endfunction
 
@@ -472,11 +535,110 @@
         previous[place] = 16'(status_field(record, place));
   endtask
 
+  // QUEUE OCCUPANCY
+  // A status record built in the cycle that starts at port edge b counts only records that
+  // were delivered before it and left the port after edge b, and at most six of those wait
+  // outside the queue. With E the first core edge at or after the last lane's buffer write
+  // of its packet, b is E + 11, or E + 12 when E falls on the write. A backlog ahead of the
+  // packet can only delay it, so E + 12 bounds b from above only after QUIET_SLOTS slots
+  // without a record. In the scan clock phase the write edge itself is the lower bound.
+  int occupancy_exact = 0;
+  int occupancy_exact_nonzero = 0;
+  int occupancy_bounded = 0;
+  int occupancy_lower_nonzero = 0;
+  int occupancy_lower_largest = 0;
+  int occupancy_upper_largest = 0;
+
+  function automatic int waiting_after(int position, int edge_number);
+    int count;
+    count = 0;
+    for (int look = position - 1; look >= 0; look--) begin
+      if (delivered_edge[look] <= edge_number)
+        break;
+      count++;
+    end
+    return count;
+  endfunction
+
+  // The block is empty when the first waiting record is built if the record delivered
+  // before it left the port no later than that build's earliest edge.
+  function automatic bit from_empty(int first);
+    int packet;
+    if (first == 0)
+      return 1'b1;
+    packet = delivered_packet[first];
+    if (packet < 0 || packet_lanes[packet] != 4'hF || packet_scan[packet])
+      return 1'b0;
+    return delivered_edge[first - 1] <= packet_write_edge[packet] + BUILD_EDGES;
+  endfunction
+
+  // Held from an empty block, the first two records take the bypass into the skid buffer
+  // and every later one is written into the queue in the cycle after its build. The quiet
+  // slots ahead of the request put its build well after the last of those writes.
+  task automatic check_occupancy(logic [127:0] record, int packet, int position);
+    int occupancy;
+    int low_edge;
+    int ahead_low;
+    int ahead_high;
+    int lower;
+    int upper;
+    int exact;
+    occupancy = int'(record[96:88]);
+    if (packet_lanes[packet] != 4'hF) begin
+      fail($sformatf("no lane buffer write seen for the packet of %s", describe(record)));
+      return;
+    end
+    low_edge = packet_write_edge[packet] + (packet_scan[packet] ? 0 : BUILD_EDGES);
+    ahead_low = waiting_after(position, low_edge);
+    upper = ahead_low < QUEUE_DEPTH ? ahead_low : QUEUE_DEPTH;
+    lower = 0;
+    exact = upper == 0 ? 0 : -1;
+    if (!packet_scan[packet] && packet_quiet[packet] >= QUIET_SLOTS) begin
+      ahead_high = waiting_after(position, low_edge + 1);
+      if (ahead_high > WAIT_OUTSIDE)
+        lower = ahead_high - WAIT_OUTSIDE;
+      if (ahead_low > 0 && ahead_high == ahead_low && ahead_low <= QUEUE_DEPTH + 5
+          && from_empty(position - ahead_low))
+        exact = ahead_low < 2 ? 0 : (ahead_low - 2 < QUEUE_DEPTH ? ahead_low - 2 : QUEUE_DEPTH);
+    end
+
+    if (exact >= 0) begin
+      occupancy_exact++;
+      if (exact > 0)
+        occupancy_exact_nonzero++;
+      $display("  queue occupancy %0d, exactly %0d with %0d records waiting", occupancy, exact, ahead_low);
+      if (occupancy != exact)
+        fail($sformatf("queue occupancy %0d of status id %0d, expected %0d with %0d records held from an empty block",
+                       occupancy, record[31:16], exact, ahead_low));
+    end else begin
+      occupancy_bounded++;
+      if (lower > 0)
+        occupancy_lower_nonzero++;
+      if (lower > occupancy_lower_largest)
+        occupancy_lower_largest = lower;
+      if (upper > occupancy_upper_largest)
+        occupancy_upper_largest = upper;
+      $display("  queue occupancy %0d, bounds %0d to %0d", occupancy, lower, upper);
+      if (occupancy < lower)
+        fail($sformatf("queue occupancy %0d of status id %0d below its lower bound %0d",
+                       occupancy, record[31:16], lower));
+      else if (occupancy > upper)
+        fail($sformatf("queue occupancy %0d of status id %0d above its upper bound %0d",
+                       occupancy, record[31:16], upper));
+    end
+  endtask
+
   task automatic take(logic [127:0] record);
     logic [15:0] ident;
-    logic [287:0] entry;
+    logic [319:0] entry;
     int found;
+    int position;
+    position = received;
     received++;
+    if (position < DELIVERED_DEPTH) begin
+      delivered_edge[position] = port_edges;
+      delivered_packet[position] = -1;
+    end
     if (record[1:0] != 2'b01 && record[1:0] != 2'b10) begin
       fail($sformatf("result of wrong type: %s", describe(record)));
       return;
@@ -509,6 +671,8 @@
                        describe(entry[127:0])));
     end
     pointer = found + 1;
+    if (position < DELIVERED_DEPTH)
+      delivered_packet[position] = found;
 
     entry = expected[found];
     if ((record & entry[255:128]) != (entry[127:0] & entry[255:128]))
@@ -519,6 +683,8 @@
     if (record[1:0] == 2'b10) begin
       $display("%0.3f ns: %s", $realtime, describe(record));
       check_status(record, entry[127:0], entry[287:256]);
+      if (position < DELIVERED_DEPTH)
+        check_occupancy(record, found, position);
     end
 
     if (record[1:0] == 2'b01 && ident == probe_ident && probe_armed[0] && probe_armed[1]
@@ -586,6 +752,8 @@
   int reset_edges = 0;
 
   always @(posedge port_clock) begin
+    port_edges++;
+    port_edge_ns = $realtime;
     if (!core_rst_n) begin
       reset_edges++;
       holding = 1'b0;
@@ -646,6 +814,8 @@
     logic [159:0] slot;
     int repeats;
     bit probe_next;
+    int packet_next;
+    int word_index;
 
     @(negedge clk_core);
     scan_phase = 1'b1;
@@ -662,6 +832,10 @@
 
     // every lane sends the same slot on each scan_clk edge
     probe_next = 1'b0;
+    packet_next = 0;
+    word_index = 0;
+    for (int entry = 0; entry < functional_count; entry++)
+      word_index += int'(stream[entry][151:132]);
     for (int entry = functional_count; entry < stream_count; entry++) begin
       slot = stream[entry];
       repeats = int'(slot[151:132]);
@@ -682,6 +856,16 @@
         #(LAUNCH_NS);
         for (int lane = 0; lane < 4; lane++)
           lane_data[lane] = slot[33 * lane +: 33];
+
+        // captured on the next scan_clk edge and written on the one after
+        while (packet_next < expected_count && packet_word(packet_next) < word_index)
+          packet_next++;
+        if (packet_next < expected_count && packet_word(packet_next) == word_index) begin
+          packet_lanes[packet_next] = 4'hF;
+          packet_scan[packet_next] = 1'b1;
+          packet_write_edge[packet_next] = port_edges + 2;
+        end
+        word_index++;
       end
     end
     @(posedge scan_clk);
@@ -698,7 +882,7 @@
 
   // END OF RUN
   task automatic check_arrived(int last);
-    logic [287:0] entry;
+    logic [319:0] entry;
     for (int look = pointer; look < last; look++) begin
       entry = expected[look];
       if (entry[257:256] == EXACT)
@@ -728,6 +912,15 @@
 
     $display("received %0d records, %0d dropped records skipped, %0d core resets", received,
              skipped, core_resets);
+    $display("queue occupancy: %0d status records exact (%0d nonzero), %0d bounded (%0d with a nonzero lower bound, largest %0d, largest upper bound %0d)",
+             occupancy_exact, occupancy_exact_nonzero, occupancy_bounded, occupancy_lower_nonzero,
+             occupancy_lower_largest, occupancy_upper_largest);
+    if (occupancy_exact_nonzero < int'(setup[24]))
+      fail($sformatf("only %0d status records with an exact nonzero queue occupancy, the case holds %0d",
+                     occupancy_exact_nonzero, setup[24]));
+    if (occupancy_lower_nonzero < int'(setup[25]))
+      fail($sformatf("only %0d status records with a nonzero queue occupancy lower bound, the case holds %0d",
+                     occupancy_lower_nonzero, setup[25]));
     if (setup[22][0]) begin
       if (window_end_ns <= window_start_ns) begin
         fail("throughput window never closed");
