--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -65,7 +65,13 @@
 
 ALL_ONES = (1 << 128) - 1
 CORRELATION_LOOSE_MASK = (0xFFFF_FFFF << 32) | (0x7 << 29) | ((1 << 25) - 1)
-STATUS_MASK = 0xFFFF_FFFF | (((1 << 40) - 1) << 88)
+OCCUPANCY_MASK = ((1 << rm.OCCUPANCY_WIDTH) - 1) << rm.OCCUPANCY_LOW
+STATUS_MASK = (0xFFFF_FFFF | (((1 << 40) - 1) << 88)) & ~OCCUPANCY_MASK
+
+# STATUS RECORDS BEHIND A BACKLOG
+# The bench knows the build edge of a status request only when this many slots
+# ahead of it carry no record, so that no lane holds a backlog when it arrives.
+QUIET_WORDS = 64
 
 
 def word_ps(ppm):
@@ -96,7 +102,7 @@
             control |= self.thresh << 3
         for place, mode in enumerate(self.modes):
             control |= mode << (20 + 2 * place)
-        return f"{control:08x}{self.mask:032x}{self.data:032x}"
+        return f"{self.index:08x}{control:08x}{self.mask:032x}{self.data:032x}"
 
 
 class Case:
@@ -118,6 +124,8 @@
         self.phases = [self.rng.randrange(0, 1880) for _ in range(4)]
         self.marker_period = marker_period
         self.figures = 0
+        self.occupancy_exact = 0
+        self.occupancy_lower = 0
         self.scan_words = 0
         self.scan_expect = 0
 
@@ -571,6 +579,8 @@
             (self.watchdog(), "watchdog ns"),
             (self.figures, "figures"),
             (self.scan_expect, "expected records before the scan clock phase"),
+            (self.occupancy_exact, "least status records with an exact nonzero occupancy"),
+            (self.occupancy_lower, "least status records with a nonzero occupancy lower bound"),
         ]
         return values
 
@@ -599,7 +609,7 @@
             lines.append(f"{(attr << 152) | (repeat << 132) | packed:040x}")
         (folder / "stream.hex").write_text("\n".join(lines) + "\n")
 
-        # control in 287:256, compare mask in 255:128, record in 127:0
+        # packet word index in 319:288, control in 287:256, compare mask in 255:128, record in 127:0
         lines = [HEADER] + [entry.line() for entry in self.expect]
         (folder / "expected.hex").write_text("\n".join(lines) + "\n")
 
@@ -773,8 +783,11 @@
         case.fail(6, 698)
         case.fail(1, 320)
         case.fail(6, 702)
+        # a status request behind the queued records, with a known occupancy
+        case.idles(QUIET_WORDS)
         case.status(1)
 
+    case.occupancy_exact = 1
     case.queued_burst(burst)
     case.refresh(1 << 6)
     case.config(6, rm.REG_THRESH, 0)
@@ -822,6 +835,26 @@
     flagged(300)
     case.event(EVENT_READY_RATE, param=1000)
     case.traffic(300, fail_rate=0.1)
+
+    # Status requests behind a backlog that res_ready holds from an empty block. Each
+    # follows a quiet stretch, so its occupancy is fixed by the records ahead of it, and
+    # between them 85, 170 and 256 set and clear every bit of the field. res_ready stays
+    # low for 24 word times after the third request, past its build. The last request
+    # comes while the port drains the backlog, so only its bounds are known.
+    case.idles(QUIET_WORDS)
+    first = len(case.expect)
+    start = case.words
+    for ahead in (87, 172, 258):
+        while len(case.expect) - first < ahead:
+            flagged(1)
+        case.idles(QUIET_WORDS)
+        case.status()
+    case.event(EVENT_READY_LOW, param=int((case.words - start + 24) * word_ps(0)), index=start)
+    case.idles(QUIET_WORDS)
+    case.status()
+    case.occupancy_exact = 3
+    case.occupancy_lower = 1
+    case.idles(3 * QUIET_WORDS)
     case.finish()
     return case
 
--- a/model/rha_model.py
+++ b/model/rha_model.py
@@ -105,6 +105,12 @@
     return record
 
 
+# The queue occupancy in status bits 96:88 depends on when the record is built
+# and on res_ready, so the model leaves it at zero and the bench bounds it.
+OCCUPANCY_LOW = 88
+OCCUPANCY_WIDTH = 9
+
+
 def status_record(bank, echo, overflow, lock_losses, dropped):
     record = 2 | (bank << 2) | (echo << 16)
     for lane, count in enumerate(overflow):
