Mannheim-RHA interface
======================

Mannheim-RHA takes four bonded SerDes lanes, each on its own recovered clock,
aligns them into 128-bit records, counts DRAM row activations in eight counter
banks and reports the neighbor counts of each fail capture over a 128-bit
valid/ready port. This note gives what is seen at the ports and in the
registers, fully enough to verify the block from. The plan with its floorplan
and clocking is in the specification.

Ports
-----

====================  =====  =====  ==========  ================================================
Port                  Dir    Width  Clock       Use
====================  =====  =====  ==========  ================================================
``clk_core``          in     1                  core clock, 1.0625 GHz (0.941 ns)
``core_rst_n``        in     1      async       core reset, active low
``rxclk0..3``         in     1                  recovered clock of lane N, 531.25 MHz +/-300 ppm
``lane0..3_data``     in     33     rxclkN      lane word, bit 32 is the control flag
``lane0..3_rst_n``    in     1      async       lane N reset, active low
``res_data``          out    128    clk_core    result record
``res_valid``         out    1      clk_core    result record valid
``res_ready``         in     1      clk_core    result port ready
``scan_clk``          in     1                  scan shift clock, 100 MHz
``test_mode``         in     1      static      selects ``scan_clk`` at every clock root
``scan_en``           in     1      scan_clk    shift enable
``scan_in``           in     12     scan_clk    one bit per scan chain
``scan_out``          out    12     scan_clk    one bit per scan chain
====================  =====  =====  ==========  ================================================

In functional mode ``test_mode`` and ``scan_en`` are low. Lane inputs are
valid from 0.1 ns to 0.8 ns after the rising edge of their rxclk at the pin.
Every clocked input and output is timed on the rising edge.

Scan chains 0 to 7 hold clk_core registers and chains 8 to 11 hold the
registers of rxclk0 to rxclk3. The ASAP7 scan flop has an inverting output, so
the value at ``scan_out`` is the shifted bit or its complement, fixed for each
chain by the number of inversions along it. In the layout of run 007 every
chain delivers the complement.

Lane words
----------

Each lane delivers one 33-bit word on every rising edge of its rxclk. Bit 32
is the control flag and bits 31:0 are data.

============  ==========================  ===================================
Control flag  Data                        Meaning
============  ==========================  ===================================
0             any                         part of a record
1             ``32'hB5A3_C01E``           alignment marker
1             any other value             idle
============  ==========================  ===================================

A record occupies one word slot on all four lanes. Lane N carries record bits
32N+31 down to 32N. The control flags of the four words of a slot must agree.

Requirements on the link:

- Every lane carries the words of one transmitter, so the four recovered
  clocks share one average rate within +/-300 ppm of 531.25 MHz. Lanes may
  differ in phase and jitter, and by at most 8 words of skew.
- An alignment marker is sent on all four lanes in the same slot at least
  once every 2,048 words and at most once every 64 words.

Alignment and lock
------------------

After reset the block searches for alignment. Each lane discards words until
a marker reaches the head of its buffer and holds it there. When all four
lanes hold a marker, the block drops the markers and is in provisional lock.
A held marker is dropped at the end of its 25th core cycle at the head if the
other three have not joined it, and that lane searches on. A group that
completes in that 25th cycle is still taken.

In provisional lock the lanes are read in lockstep and every record is
discarded. The next slot whose four control flags are set with the marker code
on all four confirms the lock. From then on, every record passes to the
counter banks, and every idle or marker slot is dropped.

Provisional and confirmed lock are lost, and the search restarts, when:

- a slot has control flags that disagree,
- a slot has the marker code on some lanes and not on the others,
- the block reads a word that follows a word lost to a full buffer,
- a lane is in reset,
- a lane's skid slice in the aligner is empty while another lane's slice
  holds a word, at the end of the 3rd such core cycle.

The last rule catches a recovered clock that stops without a lane reset. On
the lane that delivers last, a stop that costs two or more words always drops
lock before a record is made from its later words, and a stop of one word is
caught in most phases. A lane that runs s words ahead of the last one is
caught this way only by a stop of s + 2 words or more. A shorter stop there, a
one-word stop that the rule misses, or a lane that loses words without a stop
or an overflow is found by the next idle or marker slot, and the records
between may be misassembled. Release 1.0 counted to the end of the 32nd
cycle. A loss of lock adds one to the lock-loss counter only when it
ends provisional or confirmed lock, so a lane reset during the search adds
nothing. Records that are in the pipeline when lock is lost are processed.

Records
-------

Bits 1:0 give the kind, bits 4:2 the counter bank and bits 14:5 the logical
row. Fields not listed are ignored.

==============  =====  ===========================================================
Kind            1:0    Fields
==============  =====  ===========================================================
activation      0      bank, logical row
fail capture    1      bank, logical row, fail tag in 63:32
refresh window  2      bank mask in 23:16 (bit 16 is bank 0)
configuration   3      bank, register select in 7:5, status request in 8,
                       write data in 127:64
==============  =====  ===========================================================

Configuration registers
-----------------------

Configuration packets are the only register access. A packet writes one
register of the bank in its bank field, chosen by the register select.
Register selects 3 to 7 write nothing. A packet with the status request bit
set also produces a status record, after the write.

======  ===========  =====  ============  =========================================
Select  Name         Width  Reset value   Meaning
======  ===========  =====  ============  =========================================
0       ``SELECT``   40     identity      field i (bits 4i+3:4i) names the logical
                                          row bit that drives physical row bit i;
                                          a value over 9 drives 0
1       ``MASK``     10     0             XOR mask applied after the permutation
2       ``THRESH``   16     ``16'hFFFF``  a neighbor is flagged when its count is
                                          greater than this value
======  ===========  =====  ============  =========================================

The identity value of ``SELECT`` is ``40'h98_7654_3210``. The write data's
low bits load the register and the upper bits are ignored.

Counter banks
-------------

Each bank holds 1,024 saturating 16-bit counters, one per physical row of the
DRAM bank that it tracks. The physical row of a record is
``p[i] = (SELECT field i > 9 ? 0 : r[SELECT field i]) ^ MASK[i]`` for the
logical row r.

- An activation adds one to the counter of its physical row. A counter at
  ``16'hFFFF`` stays there.
- A fail capture reads the counters of the physical rows p-2, p-1, p+1 and
  p+2. A row outside 0 to 1023 reads as zero and is never flagged. When at
  least one of the four counts is greater than ``THRESH``, the block emits a
  correlation record.
- A refresh-window marker sets every counter of each bank in its mask to
  zero.
- All counters are zero after ``core_rst_n``.

Result records
--------------

A record is transferred on a rising edge of clk_core with ``res_valid`` and
``res_ready`` high. While ``res_valid`` is high and ``res_ready`` low,
``res_valid`` and ``res_data`` hold. ``res_valid`` is low from the third
rising edge of clk_core after ``core_rst_n`` falls (the fourth when the fall
meets the synchronizer's setup window) until records pass again.

Correlation record:

=========  =========================================================
Bits       Field
=========  =========================================================
1:0        type, ``2'b01``
4:2        bank
14:5       logical row
24:15      physical row p
28:25      flags of p-2, p-1, p+1 and p+2 (bit 25 is p-2)
31:29      zero
63:32      fail tag
79:64      count of p-2
95:80      count of p-1
111:96     count of p+1
127:112    count of p+2
=========  =========================================================

Status record:

=========  =========================================================
Bits       Field
=========  =========================================================
1:0        type, ``2'b10``
4:2        bank field of the requesting packet
15:5       zero
31:16      bits 31:16 of the requesting packet
39:32      overflow events of lane 0
47:40      overflow events of lane 1
55:48      overflow events of lane 2
63:56      overflow events of lane 3
71:64      lock losses
87:72      records dropped
96:88      correlation queue occupancy (release 1.3; zero before)
127:97     zero
=========  =========================================================

The status counters saturate at their largest value and are cleared only by
``core_rst_n``. An overflow event is one or more consecutive words that a
lane drops because its buffer is full. A record is dropped when it finds the
correlation queue and the FIFO ahead of it full. A status record takes its
figures when it is built, 7 core cycles after the core accepts the packet
(cycle 10 of the count in Throughput and latency). They include every event
counted up to that cycle, every earlier drop and not its own.

The queue occupancy is the number of records in the correlation queue in the
build cycle, 0 to 256, before that cycle's queue write or read. It leaves out
the FIFO ahead of the queue and the output skid buffer, which hold up to six
more records. A status record that takes the empty queue's bypass reads 0. A
dropped status record never reaches the port, and its occupancy is lost.

Ordering
--------

Records act in the order in which they arrive on the lanes, and the result
records leave in that order. The cases where requests meet on one address or
resource are:

=====================================  ==================================================
Case                                   Outcome
=====================================  ==================================================
activations back to back, one row      each adds one; the count is the number sent,
                                       up to ``16'hFFFF``
activations back to back, one SRAM     each row's counter gets its own activations; the
word (rows 4k to 4k+3)                 other counters of the word keep their values
activation, then fail capture on a     the fail capture sees the count with that
neighbor                               activation included
refresh-window marker while a count    every later record reads zero in the masked
is still being written                 banks; the earlier count never reappears
refresh-window marker and fail         the fail capture before the marker sees the old
capture in one bank                    counts, the one after it sees zero
configuration write with records in    records before the packet use the old value and
flight                                 records after it the new one
queue full and ``res_ready`` low       new result records are dropped and counted; the
                                       lanes are never stalled by the port; the records
                                       already queued leave in order
status request with the queue full     the status record is dropped and counted like a
                                       correlation record
lane reset in the middle of traffic    lock is lost; no record made with words from
                                       before and after the reset passes; records pass
                                       again after a marker group gives provisional
                                       lock and the next one confirms it
last lane's recovered clock stopped    lock is lost and counted once, and can be
for two or more words, no lane reset   counted again when the lane's last word before
                                       the stop is a marker; no record made with words
                                       from before and after the stop passes; records
                                       pass again after a marker group gives
                                       provisional lock and the next one confirms it
=====================================  ==================================================

Throughput and latency
----------------------

The lanes deliver at most one record per rxclk cycle (531.41 M/s at
+300 ppm), and the block processes them without loss when records spread over
the banks. A bank takes one operation every second core cycle, which is
531.25 M/s, so traffic to one bank keeps up with the line only through the
idle and marker slots.

A record that goes to the correlation queue takes one write and one read of
its single port, so the queue path carries at most one record every second
core cycle. A backlog then drains at the difference between that and the rate
of new result records.

=====================================  =========================================
Case                                   Outcome
=====================================  =========================================
``res_ready`` held low                 262 records are stored (256 in the queue,
                                       4 in the FIFO, 2 in the output skid
                                       buffer), and the next one is dropped
``res_ready`` high, records arriving   the first drop can come when 258 to 262
faster than the port drains            records wait
a long burst of one result record per  the queue takes only writes, so
core cycle                             ``res_valid`` can go low in the middle of
                                       the burst with ``res_ready`` high
=====================================  =========================================

A fail capture that meets no contention reaches the port 11 core cycles
after the core side reads its words from the lane buffers, within the limit
of 14.

Resets
------

=================  =============================================  ===============
Reset              Clears                                         Minimum length
=================  =============================================  ===============
``laneN_rst_n``    lane N's buffer on both clocks, its output     8 ns
                   register and skid slice, its credits, its
                   overflow events not yet counted, and lock
``core_rst_n``     the core pipeline, the counters, the status    8 ns
                   counters, the queue and the write side of
                   every lane buffer
=================  =============================================  ===============

The minimum length is four cycles of the slowest clock that the reset clears,
and holds while those clocks run. Assertion reaches each domain through its
own synchronizer, so registers never see a reset edge that is not
synchronous to their clock.

- While lane N's rxclk side is in reset its words are dropped. Its
  registers are in reset up to and including the third rising edge of rxclkN
  after ``laneN_rst_n`` rises (the fourth when the rise meets the
  synchronizer's recovery window), and run from the next. The first word
  kept after ``laneN_rst_n`` or ``core_rst_n`` rises is the one sampled at
  the third edge (the fourth when the rise meets the recovery window), which
  the buffer writes at the next.
- A lane reset asserted while rxclkN is stopped is held, and clears the rxclk
  side when the clock runs again.
- The core side of lane N stays in reset until it sees, through a
  synchronizer, that the rxclk side has left reset. A lane reset released
  while rxclkN is stopped therefore keeps the lane out of use until the clock
  runs again.
- While any lane is in reset the block is not locked, and it searches again
  when all four lanes run.
- While the core is in reset ``res_valid`` is low and the lanes drop their
  words. After ``core_rst_n`` rises the block searches for alignment.
- With ``test_mode`` high every synchronized reset is held released.

Disruptions
-----------

A disruption is a lane or core reset, a stopped recovered clock, a buffer
overflow or a slot that breaks lock.

==================================  ===========================================
Case                                Outcome
==================================  ===========================================
words sent while a recovered clock  lost, not delayed; the last word before the
is stopped                          stop reaches the buffer at the first edge
                                    after it
records from 64 words before to 16  may pass or be lost. A record that passes
words after a disruption            is never misassembled
records after lock returns          exact again once two marker groups have
                                    locked, every bank has been refreshed and
                                    the configuration has been written again
==================================  ===========================================
