Mannheim-RHA specification
==========================

Mannheim-RHA counts DRAM row activations per physical row and, when a fail
capture arrives, reports how often the rows next to it were activated. It is
one of four such blocks in a DRAM tester's fail-analysis ASIC, one for each
channel pair of the device under test, and it sits in a long strip between
the capture-link SerDes quad and the fail-memory controller. The block is one
level, ``rha``, built flat on ASAP7 with clk_core at 1.0625 GHz (0.941 ns). It
holds nine SRAM macros, eight ``fakeram_256x64`` counter banks and one
``fakeram_256x128`` correlation queue, and 37,833 placed standard cells (run
009). The requirements estimated about 51,000, and Size explains the
difference.

The ports, record formats, registers and the outcome wherever requests meet
are given in Mannheim-RHA interface. We do not repeat them here.

Data flow
---------

Four bonded lanes each deliver one 33-bit word per cycle of their own
recovered clock (rxclk0 to rxclk3, 531.25 MHz +/-300 ppm). A lane writes its
words into an elastic buffer on its own clock. The core side of each lane
reads the buffer on clk_core and streams the words to the aligner, which finds
the alignment markers, reads the four lanes in lockstep and assembles 128-bit
records. The decoder sorts records by kind, applies configuration writes and
maps each logical row to its physical row through the bank's scrambler. The
dispatcher sends one operation per cycle, in record order, to the eight
counter banks. Each bank counts activations in its SRAM and answers a fail
capture with the counts of its four neighbors. The collector turns flagged
fail captures and status requests into result records, which leave over the
valid/ready port, through the correlation queue when the port falls behind.

=================  ===================  =================================================
Unit               Clock                Contents
=================  ===================  =================================================
``rha_lane`` x4    rxclkN and clk_core  input capture, elastic buffer of ``EB_DEPTH``
                                        entries, Gray pointers and their synchronizers,
                                        reset handshake, credit-controlled stream to the
                                        aligner
``rha_align``      clk_core             skid slice per lane (head register and 7
                                        entries), marker search, lock, lockstep read,
                                        record assembly
``rha_decode``     clk_core             record kinds, ``SELECT`` and ``MASK`` registers,
                                        per-bank scrambler
``rha_dispatch``   clk_core             in-order dispatch, one operation per cycle, stall
                                        while the target bank is busy
``rha_bank`` x8    clk_core             256x64 SRAM, word-valid map, read-modify-write
                                        with forwarding, neighbor read, ``THRESH``
                                        compare
``rha_collect``    clk_core             tag line, result records, flop FIFO, 256x128
                                        queue, two-entry output skid buffer
``rha_status``     clk_core             saturating event counters
=================  ===================  =================================================

SRAMs, clock gates, clock muxes and synchronizers sit behind the wrappers
``rha_sram_256x64``, ``rha_sram_256x128``, ``rha_clock_gate`` (one ICGx4),
``rha_clock_mux``, ``rha_sync`` and ``rha_reset_sync``.

Pipeline and latency
--------------------

We count fail-capture latency from the core-side read of the lane buffers that
yields the record's words (cycle 0) to the cycle in which the record is at the
port. This is the stricter reading of the requirement's start point, because
the aligned lanes are read two cycles later. The limit is 14 core cycles.

=======  ======================================================================
Cycle    Stage
=======  ======================================================================
0        lane buffer read in each lane region, into the lane output register
1        wire from the lane output register into the aligner's head register
2        lockstep read of the four head registers into the record register
3        decode and scramble into the dispatch register (``rec_valid`` high)
4        dispatch wire stage into the bank's stage registers
5 to 8   reads of the words of p-2 and p+2, forwarding, count select,
         threshold compare
9        return wire stage into the collector
10       record build, written into the output skid buffer when nothing older
         waits
11       record at the port
=======  ======================================================================

The wire of cycle 1 has no register of its own. If placement ever needs one,
``rec_valid`` moves to cycle 4 and the latency to 12. The record is at the
port in cycle 11, three cycles inside the limit. We keep them for a one-cycle
wait for the bank's free slot, a wire stage on the far lanes if placement
needs it, and one cycle of margin. The empty-queue bypass is part of the
design. Without it the record would take a queue write and a queue read and
reach the port in cycle 13, and the bank wait and a wire stage together would
break the limit.

The unit testbenches hold the two halves to 3 cycles (read to ``rec_valid``)
and 8 cycles (acceptance to ``res_valid``).

The latency check (``make check-latency``) measures the figure itself in an
RTL run of the top-level testbench on test=rows. A monitor is bound into
``rha`` for that run only, because the bench also runs on netlists. Its count
starts at the clk_core edge at which the last of the record's four lane words
is read from its lane buffer (cycle 0), and ends at the first clk_core edge
that samples ``res_valid`` high with the matching correlation record, matched
by fail tag, bank and row. Each of the three isolated fail captures takes 11
core cycles, and the lockstep read falls in cycle 2, as the table gives. The
check fails on a copy of the RTL with four more register stages in front of
the result port, where it measures 15.

From the rxclkN edge that samples the record's last word at the pins, the
same captures take 14.7 to 14.8 core cycles (the bench's figure of 15 whole
cycles). The pin side adds one rxclk period to write the
buffer entry, up to one core cycle to the next clk_core edge and two edges for
the pointer synchronizer and the read. The bench stops at the edge that raises
``res_valid``, one edge before the monitor does.

Throughput
----------

The lanes deliver at most one record per rxclk cycle, which is 531.41 M/s at
+300 ppm. The core side reads up to one word per lane in every core cycle,
twice the line rate, so the buffers stay near empty while records spread over
the banks.

A bank has one SRAM port and takes one operation every second core cycle,
which is 531.25 M/s. Records for one bank at +300 ppm therefore arrive 0.03%
faster than that bank can take them, a deficit of one slot in 3,333 records.
Marker and idle slots make up the difference, because the aligner drops them
and each one leaves a bank slot free. With a marker every 2,048 words, records
arrive at 531.41 x 2047/2048 = 531.15 M/s, just under the bank's rate.

The goal is 531 records per microsecond. The figure ``records_per_us`` counts
the record slots that the lanes deliver in a steady window of the workload
run, every one of which must then come through without loss. With markers at
the 2,048-word maximum it should give 531.15 at +300 ppm, but only 530.99 at
the nominal rate, so test=workload runs at +300 ppm with the maximum marker
spacing. In run 007 it counts 4,801 records in 9,038.2 ns, which is 531.2
and printed as 531.

Elastic buffers and alignment
-----------------------------

Each lane's storage, write pointer, Gray pointers and both synchronizer banks
stay inside the lane's region under its pins, so the Gray buses are short and
local. The read side lives in clk_core in the same region and streams words
to the aligner. Only data words and credits travel along the strip, and the
four pointers do not meet at the alignment point.

- A lane writes each word it receives while it is out of reset. An entry holds
  the 33-bit word and a loss mark, 34 bits.
- A full buffer drops the word, marks the next entry as following a loss and
  flips an overflow toggle toward ``rha_status``.
- The aligner drops lock when it reads a marked entry.
- The toggle's edge detector on clk_core follows the synchronized toggle
  during reset, and no event is counted while the lane is in reset. The
  toggle clearing with the lane therefore never counts as an overflow.
- Lanes at different average rates are outside the specification. The block
  then overflows, drops lock and counts it, and never passes a misassembled
  record.

Pointers
~~~~~~~~

Pointers count modulo 2 x ``EB_DEPTH`` in a Gray code whose cycle has that
length, so depths that are not a power of two keep one-bit steps. For a depth
D we take N = ceil(log2(2D)) bits and the reflected Gray codes of indices
2^(N-1) - D up to 2^(N-1) + D - 1. In the reflected code, codes i and 2^N - 1 - i
differ only in the top bit. The first and last codes of the slice therefore
differ in one bit, and the wrap is a one-bit step as well.

=========  ====  =========================
D          N     Indices used
=========  ====  =========================
24         6     8 to 55
32         6     0 to 63 (the whole code)
48         7     16 to 111
=========  ====  =========================

Both sides turn the code back into an index and subtract the offset. The
buffer is empty when the two codes are equal and full when the indices differ
by D. The read multiplexer is an AND-OR tree, which stays balanced at depths
that are not a power of two.

Synchronizers have two stages. The first flops of a synchronizer bank sit next
to each other and within 500 ps of their source, and the bit-to-bit spread of
each Gray bus at its first stage stays under 200 ps. The constraints bound
each Gray bus with a datapath-only maximum delay of 0.5 ns, because a bus that
arrives late or spread out can be sampled as a code that was never sent. The
spread has no constraint, so our own script measures it on the routed layout
for each bus in both directions.

A buffer entry is read on clk_core at least two core cycles after its write,
behind the synchronized write pointer. The path from the entries to the lane
output register carries the same 0.5 ns bound, which leaves that time as
margin.

Credits and skid slices
~~~~~~~~~~~~~~~~~~~~~~~

The read side sends a word only while it holds a credit, and the aligner
returns one credit for each word it pops. To stream one word per cycle a lane
needs as many credits as the credit loop has registers.

=====  =====================================  ==================
Stage  Register                               Place
=====  =====================================  ==================
1      credit counter                         lane
2      lane output register                   lane
3      head register of the skid slice        aligner
4      credit return register                 aligner
=====  =====================================  ==================

Four credits would carry one word per cycle. Each skid slice is a head
register with 7 entries behind it, 8 words in all, and each credit counter
loads 8 at reset. The 4 spare credits cover up to two wire stages each way
on the far lanes, which sit about 128 um from the aligner. Run 007 meets setup
without them. All four slices are alike, so the aligner treats every lane the
same way.

Alignment and lock
~~~~~~~~~~~~~~~~~~

The search, provisional lock, confirmation and loss of lock follow
Mannheim-RHA interface, Alignment and lock. Two of its figures are derived
here.

A marker is held at the head of its lane while the other lanes catch up, and
is dropped at the end of its 25th cycle there. A group that completes in that
cycle is still taken. Eight words of skew take 15.05 ns at +300 ppm, which is
16.0 core cycles. The fractional phase between two recovered clocks adds up to
two cycles, sampling in the pointer synchronizers one, and a wire stage on a
far lane one more. That gives 20 cycles, and we hold for 25 (a counter from 0
to 24). The window is 23.5 ns, or 12.5 words.

Lock is lost at the end of the 3rd cycle in which a lane's skid slice is
empty while another lane's slice holds a word (``EMPTY_LAST`` is 2, in the
same 5-bit counter). This catches a recovered clock that stops without a lane
reset. Release 1.0 counted to the end of the 32nd cycle, which let a stop of a
few words pass until the next marker group and misassemble the records in
between. The count is the smallest that no running lane can reach.

A running lane's words reach its slice head at most 3 core cycles apart:

=================================================  ===========  ======================================
Term                                               Core cycles  Basis
=================================================  ===========  ======================================
one word at -300 ppm                               2.0006       1.8829 ns against 0.9412 ns
rxclk cycle jitter                                 0.05         the 50 ps setup uncertainty of rxclk
spread of the Gray pointer bits across the         0.53         the 0.5 ns bound on the crossing
crossing                                                        (run 009: 69 ps)
synchronizer sampling                              1            a bit that changes at an edge can be
                                                                taken one edge later
longest gap between two words                      3.58         at most 3 whole cycles
=================================================  ===========  ======================================

The lockstep read takes a slot in the cycle after the last of its four words
reaches its head, so every lane is empty after that read. A lane then waits
for its own next word, which comes at most 3 cycles after its last one, and
the slice is empty for at most 2 cycles. Lock is lost in the 3rd, so the
margin is one cycle, and the time terms above may grow by 0.42 cycles
(0.39 ns) before a running lane could reach it. The other terms add nothing
to one lane's wait:

- Skew of up to 8 words and the fractional phase between the recovered
  clocks decide which lane delivers last, not how long that lane waits. A lane
  that delivers earlier is read later, so its wait is shorter.
- A wire stage on a far lane delays every word of that lane by one cycle and
  leaves the spacing of its words as it was.
- After a stall (``res_ready`` low or a full bank) the read drains the slices
  at one slot per cycle. The credit loop takes 4 cycles, and 8 with the two
  spare wire stages each way, so the 8 credits keep a slice from running dry
  while its lane buffer still holds words.
- Loss marks, marker disagreement and lane resets drop lock by the other
  rules, before the empty rule matters.

A stop that costs the last lane two words makes a gap of at least 6 cycles
less the 0.58 cycles of jitter and spread and one of sampling, 4.4 cycles. The
slice is then empty for at least 4 cycles and lock is lost before the lane's
next word is read, so every stop of two words or more on the last lane is
caught. A stop that costs it exactly one word makes a gap of 3 to 5 cycles. It
is caught when the gap is 4 or 5 cycles, and at 3 only the next marker group
catches it, with the records in between misassembled.

A lane that runs s words ahead of the last one holds those s words in its
buffers, and a stop first uses them up. The empty rule catches the stop only
when it costs s + 2 words or more. A shorter stop shifts that lane's words
against the others, and lock is lost at the next slot whose control flags or
markers disagree, which is the next idle or marker slot. The records in
between are misassembled. At the 8 words of skew that the interface allows, a
stop of up to 9 words on the leading lane can pass in this way. A lane that
slips words without a stop (a fault of the deserializer) is also left to the
next idle or marker slot.

The test=pause run
stops the last lane's recovered clock for 4 core cycles (two words) in the
middle of traffic, and later for one word at a phase that leaves its slice
empty for exactly 3 cycles. It checks that lock is lost and counted once for
each stop, that it returns at the next marker groups and that every record is
as the reference model predicts. The same run fails on release 1.0, which lets
both stops pass.

- A slot that causes a loss of lock is not consumed. The search rules then
  handle it, so its markers can be held for the next group, and loss marks
  are ignored during the search.
- A loss counts in the lock-loss counter only when it ends provisional or
  confirmed lock. A lane reset during the search adds nothing.
- The words that a link sends while a recovered clock is stopped are lost,
  not delayed. The last word before the stop reaches the buffer at the first
  edge after it.

Marker spacing
~~~~~~~~~~~~~~

The link must send a marker on all four lanes in one slot at least once every
2,048 words and at most once every 64 words.

The lower bound keeps markers of different periods apart. A lane up to 8 words
ahead can deliver marker k+1 while the others still hold marker k, and if that
arrives inside the 12.5-word hold window the aligner pairs the two. The next
marker group is then displaced by the same period, so it confirms the wrong
lock. Markers must therefore be more than 8 + 12.5 = 20.5 words apart. With
markers every 12 words and lane 1 ahead by 8, lane 1's marker k+1 comes 4
words after lane 0's marker k, well inside the window.

The alignment model found that this bound is not enough after a loss of
lock. A lane that stops while the others run leaves them with words already
buffered when the empty rule drops lock, and they hold their next marker at
once, while the stopped lane may restart up to a skew earlier. The spacing
must then exceed the skew twice over plus half the hold window and half the
empty window: 8 + 12.5 + 1.5 + 8 = 30 words with the 3-cycle empty window
(44.5 words with release 1.0's 32 cycles). We require 64 words, which leaves
34 words over that bound. ``make model`` runs the alignment model at the
3-cycle window: its scaled sum is 2 + 3 + 1.5 + 2 = 8.5 words, and it passes at
a spacing of 8 (1,290,368 states) and fails at 7 with a lock confirmed one
period off, so the sum stays a safe bound (Protocol models, Lane alignment
model). A backlog already buffered when lock drops
adds to the sum, so a later change that deepens the skid slices or lengthens
either window must repeat this sum.

The upper bound comes from same-bank traffic. At +300 ppm one bank needs one
free slot per 3,333 words. A marker every 2,048 words gives more than that, and
the backlog that builds within one marker period stays at 2,048 x 0.0003 =
0.61 words. It also bounds the time to regain lock after a loss to two marker
periods, 7.7 us at the maximum spacing.

Buffer depth
~~~~~~~~~~~~

The buffer must hold the words that the writer still counts as occupied in
the worst case, in lock and during the search.

=================================  =====  ==================================================
Term                               Words  Basis
=================================  =====  ==================================================
lane-to-lane skew                  8      the earliest lane holds what the latest lane has
                                          not delivered yet
marker hold window                 13     25 core cycles (23.5 ns) at 1.882 ns a word,
                                          12.5 words rounded up
pointer round trip                 6      write pointer to the read side (one rxclk and up
                                          to three core cycles, 4.7 ns) and read pointer
                                          back (one core cycle and up to three rxclk
                                          cycles, 6.6 ns)
credit loop restart                4      eight core cycles (7.5 ns) before a stalled lane
                                          reads again, with the spare wire stages in use
same-bank backlog in one period    2      0.61 words from the rate difference, and one for
                                          the bank's two-cycle slot
=================================  =====  ==================================================

In lock the skew, round trip, restart and backlog add up to 20 words. During
the search no record reaches the banks, and the hold window, round trip and
restart add up to 23 words. The skid slices are left out of both sums because
their entries already serve the credit loop. A buffer must therefore hold at
least 23 words.

=========  ===========================  ==================================
EB_DEPTH   Margin over 23 words         Buffer flops (4 lanes, 34 bits)
=========  ===========================  ==================================
24         1                            3,264
32         9                            4,352
48         25                           6,528
=========  ===========================  ==================================

Any even depth from 24 to 48 meets the function. At 24 the margin is one word,
and in one seed of a paused-clock case depth 24 overflowed on two lanes. That
case is outside the specification and was counted correctly, but it shows how
little room 24 leaves. The depth is chosen for size, and run 001 swept it.

========  =======  ======  ===============
EB_DEPTH  cells    flops   cell area (um2)
========  =======  ======  ===============
24        28,786   10,946  5,012
32        29,497   12,034  5,401
40        32,528   13,154  5,859
48        33,691   14,242  6,245
========  =======  ======  ===============

Each step of 8 entries adds 1,088 flops (1,120 from 32 to 40, where the
pointers grow a bit). No depth comes near 51,000 placed cells, so we set
``EB_DEPTH`` to 48, the nearest. It leaves 25 words of margin.

Counter banks
-------------

Each bank's SRAM holds 256 words of four 16-bit counters. The physical row p
is {word address, counter index}, so p[9:2] addresses the word and p[1:0]
selects the counter. A word-valid map of 256 flops marks the words written
since the last clear, and a word that is not valid reads as zero. A write
always stores the whole word and sets its valid bit. When the word was not
valid, the three other counters are written as zero.

Dispatch
~~~~~~~~

The dispatcher holds one operation and sends it on when its banks are free. An
activation or a fail capture holds its bank for two cycles, and a refresh
marker holds every bank of its mask for two cycles. A refresh with an empty
mask does nothing. Configuration packets and status requests never stall.

``rec_ready`` leaves a flop that is computed a cycle ahead. It is low for
exactly the one cycle after the dispatcher accepts a record whose bank, or any
bank of its refresh mask, took an operation at that same edge. Records to
one bank therefore pass at one every second cycle, and records to different
banks at one per cycle.

Bank pipeline
~~~~~~~~~~~~~

The SRAM has one port, so a bank takes a new operation every second cycle.
An activation reads its word in its first cycle and leaves the second, its
update cycle, free for a write. A fail capture uses both cycles for its two
reads.

- An activation computes the new count in its update cycle, from the SRAM
  data or from the pending write, and registers the whole word in the bank's
  write register as the new pending write.
- The pending write goes to the SRAM in the update cycle of that bank's next
  activation, when the port is free, and not in idle cycles. Until then every
  read whose word address matches it takes its data from the write register.
  The compare uses registered addresses, so it settles before the SRAM data
  arrives.
- A counter at ``16'hFFFF`` stays there.
- A fail capture reads word(p-2) and then word(p+2), modulo 256. The five rows
  p-2 to p+2 lie in these two words. At the ends of the bank the address wraps,
  and the wrapped word feeds only neighbors outside 0 to 1023, which read as
  zero. The capture sees the pending write in the same way and flags each
  neighbor whose count is greater than ``THRESH``.
- A refresh-window marker is processed in order by each bank in its mask. It
  clears the word-valid map and cancels the pending write, so no count from
  the old window is written back after the clear.
- The tag, rows and bank of each fail capture and status request travel a
  6-stage line in the collector rather than through the banks, and meet the
  bank's result in the build cycle.

Counter loop
~~~~~~~~~~~~

The forwarding compare, the counter select and the saturating increment form
a one-cycle loop from the write register back to itself. Back-to-back
activations to one row cannot be pipelined around it, so the loop must settle
in one core cycle at SS with the SRAM's read in it.

============================================================  ========
Item                                                          ps
============================================================  ========
clock period                                                  941
setup uncertainty                                             -28
SRAM clock to ``rd_out`` (218 typical, 10% derate)            -240
write register setup at SS                                    -40
skew between the macro clock pin and the write register       -40
5% OCV on the remaining logic                                 -28
wire from the macro pins across the channel                   -50
left for select, forward and increment                        about 515
============================================================  ========

The logic that uses it is a 4:1 counter select, the forwarding multiplexer, a
16-bit increment with an all-ones detect, and the write register's input
multiplexer. On the routed layout of run 007 the worst setup path at SS is in
lane 2's buffer read, at +117.7 ps, so the loop has at least that. The SRAM
figure rests on a typical-only view, so this slack is an estimate.

Configuration ordering
~~~~~~~~~~~~~~~~~~~~~~

Operations act in record order. A fail capture sees all earlier
activations, and a configuration write applies to the records after it. The
pipeline does not drain for a configuration write. ``SELECT`` and ``MASK``
load at decode (cycle 3). A ``THRESH`` write travels the target bank's stage
registers like an operation and loads at stage 3, in the cycle in which a
fail capture sent with it would compare, so captures before it use the old
value and captures after it the new one. A status request builds its record
when its packet reaches the end of the collector's line, in order with the
correlation records.

Correlation queue and result port
---------------------------------

Results leave the banks in dispatch order, at most one per cycle, because all
operations have the same latency. The collector builds one 128-bit record for
each flagged fail capture and each status request.

- When nothing older waits in the FIFO, the queue or a queue read, and the
  output skid buffer has room, the record goes straight into the skid buffer.
  Steady traffic at the port's rate uses no SRAM slot.
- Otherwise the record enters a four-entry flop FIFO ahead of the queue. The
  queue's single port alternates between a write from the FIFO and a read
  when both wait, and takes only writes while the FIFO holds more than two
  records.
- A queue read starts only if the skid buffer has room for it, counting a
  read still in flight.
- The output skid buffer has two entries in flops, so ``res_ready`` enables
  only local registers.
- The pipeline never stalls for the port. A record that finds the FIFO and the
  queue full is dropped and counted.

With ``res_ready`` held low the block stores exactly 262 records before it
drops one: 256 in the queue, 4 in the FIFO and 2 in the skid buffer. With
``res_ready`` high the first drop can come at 258 to 262 records, depending on
the phase of the reads. During a long burst of one record per cycle the FIFO
stays above two, the port takes only writes, and ``res_valid`` can go low in
the middle of the burst although ``res_ready`` is high.

The ``res_`` registers sit by their pins, drive them directly and are clocked
close to the mean clock arrival, because the port budgets count from that
mean.

Queue occupancy in status records
---------------------------------

From release 1.3 a status record carries the correlation queue's occupancy in
bits 96:88, so that software sees how close the port is to dropping before a
drop happens. The field is the collector's queue count register as it stands
in the cycle in which the status record is built. That register already exists
for the full and empty tests, so the field needs no adder and no new register.
The size (Size) and the latency (Pipeline and latency) are unchanged.

- It counts records written into the queue and not yet read from it, 0 to 256.
- It is taken before that cycle's queue write or read. A record that the FIFO
  writes into the queue in the build cycle is not counted, and a record that
  the queue reads in the build cycle still is.
- The FIFO ahead of the queue, a read in flight and the output skid buffer are
  not counted. Up to six records can wait there: four in the FIFO and two in
  the skid buffer and the read in flight together.
- A status record that is itself dropped never reaches the port. Its
  occupancy is lost and the next status record counts the drop.
- A status record that takes the empty-queue bypass reads 0.

The queue has one port, so a write and a read never meet in one cycle. The
cycle-level rules below fix the field exactly. In each core cycle, with r the
record built in that cycle, n_f the FIFO count (0 to 4), n_q the queue count,
p a queue read issued in the previous cycle, o and s the skid buffer's output
and second entry, and w the kind of the last queue access (1 for a write):

=============  ============================================================
Term           Rule
=============  ============================================================
empty          n_f = 0 and n_q = 0 and not p
bypass         r and empty and not s
want write     n_f > 0 and n_q < 256
want read      n_q > 0 and not s and not (o and p)
write          want write and (not want read or n_f > 2 or not w)
read           want read and not write
FIFO push      r and not bypass and (n_f < 4 or write)
dropped        r and not bypass and not FIFO push
push           bypass or p
pop            o and ``res_ready``
=============  ============================================================

At the clock edge n_f gains the push and loses the write, n_q gains the write
and loses the read, p takes the read and w the last access. The output entry
loads when (s and pop) or (push and (not o or pop)), and the second entry
loads when push and o and not pop. A status record built in the cycle reads
n_q of that cycle.

The collector's unit bench (``tests/unit/rha_collect_tb.sv``) keeps these
rules as its own cycle model and checks the field of every status record
exactly.

The reference model cannot know the build cycle or ``res_ready``, so the
top-level testbench leaves bits 96:88 out of its compare and derives the
field from what it sees at the ports. Let b be the clock edge that starts S's
build cycle, and R(e) the number of records delivered before S whose transfer
came after edge e. Records leave in order, so each of them was built before S
and at b waits in the queue, the FIFO, a read in flight or the skid buffer.
At most six wait outside the queue, so R(b) - 6 <= occupancy <= R(b), and
for any window b_lo <= b <= b_hi:

    max(0, R(b_hi) - 6) <= occupancy <= min(256, R(b_lo))

Let E be the first clk_core edge at or after the last lane's buffer write of
the status packet. The packet is read at E + 2 (Mannheim-RHA interface,
Throughput and latency) and the record built in cycle 10 of that count, so
b_lo = E + 11 always holds, and E + 12 when an edge meets the write. A later
build needs something ahead of the packet that holds it back: words in the
lane buffers or a record in the record register. A lane holds at most 57
words in lock, and without records the aligner takes a slot every cycle while
the lanes bring one every two, so after 64 slots without a record, and with
no reset, clock stop or rate change among them, b_hi = E + 12. Elsewhere b_hi
is S's own transfer, and the lower bound is 0.

The ports decide the field exactly in two cases, which the testbench checks
as equalities:

- R(b_lo) = 0 (a ready port on a quiet block): the field reads 0.
- N = R(b_lo) records held behind a low ``res_ready`` from an empty block,
  none of them transferred by b_hi, the last at least one slot ahead of S and
  S after 64 quiet slots: the first two records take the bypass into the skid
  buffer, whose full second entry then stops every queue read, and each later
  record enters the queue through the FIFO two edges after its build. The
  field reads 0 for N = 1 and min(N - 2, 256) for 2 <= N <= 261.

Runs saturate and drops build status records behind such a backlog, so a
field stuck at zero fails them. Each run's case file states the least number
of exact nonzero checks and nonzero lower bounds that it must reach.

A record that goes through the queue takes one write and one read, so the
queue path carries one record every second core cycle, 531.25 M/s, while new
records keep arriving. A backlog with no new records drains at up to two
records every three core cycles. The worst arrival rate is every fail capture
flagged at +300 ppm with markers at the 2,048-word maximum, 531.41 x 2047/2048
= 531.15 M/s. A backlog in that traffic drains at only about 0.1 M
records/s. A full block (262 records) then takes about 2.6 ms to empty, and a
second ``res_ready`` gap within that time drops records. At the nominal rate a
backlog drains at 0.26 M records/s. Idle slots, activations and unflagged
fail captures drain it much faster.

Clocks and modes
----------------

=======  =============  ===========  ==================================================
Mode     ``test_mode``  ``scan_en``  Clocks
=======  =============  ===========  ==================================================
func     0              0            clk_core and rxclk0 to rxclk3
shift    1              1            scan_clk at all five roots
=======  =============  ===========  ==================================================

=============  =========================  ============  ===========================  ===========
Clock          Period                     Source        Tree                         Setup
                                                                                     uncertainty
=============  =========================  ============  ===========================  ===========
``clk_core``   0.941 ns                   chip PLL      trunk on M6 and M7 from the  28 ps
                                                        west end
``rxclkN``     1.881 ns (531.25 MHz       SerDes lane   small tree in lane N's       50 ps
               + 300 ppm)                 N             region
``scan_clk``   10 ns                      tester        M7 from the west end to the  100 ps
                                                        five muxes
=============  =========================  ============  ===========================  ===========

Hold uncertainty is 10 ps on all clocks. The recovered clocks are
asynchronous to clk_core and to each other.

Clock structure
~~~~~~~~~~~~~~~

Each of the five functional roots has an ``rha_clock_mux`` next to its pin,
which selects ``scan_clk`` while ``test_mode`` is high. The kit has no mux
cell, so the wrapper is built from two named kit cells, an ``INVx2`` on the
select and an ``AO22x2``. Synthesis keeps them as they are, and the layout
finds each root by name and places it under its pin. ``scan_clk`` runs on M7
from the west end to the five muxes.

Clock gates are ICG cells in ``rha_clock_gate`` with their test enable on
``scan_en``. They gate the buffer entries (one gate per entry), the word-valid
maps (one gate per 32 bits) and the pipeline registers (one gate per stage
valid). The wrapper uses the strong ICGx4 and a gate drives at most about 32
flops, because an ICGx1 leaf alone costs 120 ps or more. The macros' clock
pins hang on the register tree after the tree is built.

We read the 350 ps insertion delay as a budget that no clock may exceed, in
either mode. The measured value of each clock goes to the integration notes so
that the chip can pad the shorter branches. Skew stays under 80 ps in each
domain and mode.

=============  ==================================================  ===========  ==============
Clock          Estimate                                            Estimate     Run 007 at SS
=============  ==================================================  ===========  ==============
``clk_core``   trunk 150, mux 45, buffer 50, ICGx4 leaf 70         315 ps       239 ps
``rxclkN``     mux 45, lane tree 75                                120 ps       120 to 124 ps
``scan_clk``   M7 branch, mux and the domain's tree, with delay    at most      242 ps
               on the lane branches to match clk_core's registers  350 ps       (shift)
=============  ==================================================  ===========  ==============

The run 007 column is sign-off's mean arrival at each clock's port registers,
which the port budgets count from. In that run sign-off's worst skew is 49 ps,
the port registers sit within 23.2 ps of their clock's mean arrival, and the
worst slew at a register clock pin is 36.0 ps at TT. Our own clock report,
which counts late arrivals with the 5% derate, gives a skew of 65 ps for
clk_core and scan_clk at SS and at most 26 ps for the lane clocks.

Lane trees are kept short because lane inputs are timed against the clock at
the pin. Data may change 100 ps after rxclkN at the pin, so a 120 ps tree needs
only one or two delay cells on each of the 132 input bits, which the size
budget carries. A 350 ps tree would need about 313 ps on each bit. Capture on
the falling edge of rxclkN is the fallback if that repair grows. Run 007 meets
lane input hold without it, by 17.2 ps at SS and 35.3 ps at FF.

In shift mode the lane registers are reached through short lane trees while
the core registers sit behind the full clk_core tree. The branches of
``scan_clk`` to the lanes therefore carry delay so that its skew over all
registers stays inside 80 ps. The branch to lane 3 is the longest and is
checked first.

Constraints
~~~~~~~~~~~

The constraints follow the specification's limits with 5% OCV on cells and
wires. The SRAM views are typical only, so the macros get 10% each way in
place of 5%.

- In func mode ``scan_clk`` is held low by case analysis, and in shift mode
  the functional clock pins are. Each reaches only the deselected mux input,
  so no timed path is cut.
- The result port's input and output delays count from the mean clock
  arrival at the port registers.
- In func mode each scan pin gets 376 ps in its own chain's clock (chains 0 to
  7 clk_core, chain 8 + N rxclkN), counted from that clock's mean arrival.
- The reset ports have no input delay. Their paths may reach only the reset
  synchronizer flops, bounded by a 500 ps maximum delay without clock
  latency, and have no hold check.
- The paths into the first stage of every Gray pointer, overflow toggle and
  running flag synchronizer, and the paths from the buffer entries into the
  lane output register, get the same 500 ps bound and no hold check.

Crossings
~~~~~~~~~

=============================  ====================  ====================================
Signal                         From, to              Scheme
=============================  ====================  ====================================
Gray write pointer, lane N     rxclkN to clk_core    two-stage synchronizer
Gray read pointer, lane N      clk_core to rxclkN    two-stage synchronizer
buffer entries, lane N         rxclkN to clk_core    qualified by the write pointer
overflow toggle, lane N        rxclkN to clk_core    ``rha_sync`` bit synchronizer
running flag, lane N           rxclkN to clk_core    ``rha_sync`` bit synchronizer
``core_rst_n``                 pin to every domain   ``rha_reset_sync``, and the clear of
                                                     all running flags
``laneN_rst_n``                pin to rxclkN         ``rha_reset_sync``, and the clear of
                                                     lane N's running flag
``test_mode``, ``scan_en``     pin                   static in each mode
=============================  ====================  ====================================

Resets
------

Each clock domain has its own reset, synchronized into it. Registers behind
the synchronizers take reset as data, because ASAP7 scan flops have no reset
pin.

=====================================  ===========================================
Domain                                 Reset
=====================================  ===========================================
rxclkN (lane N write side)             ``laneN_rst_n`` or ``core_rst_n``, through
                                       ``rha_reset_sync`` on rxclkN
lane N core side (read side, skid      lane N's running flag low, which either
slice, credit counter, status          reset pin clears
synchronizers)
core pipeline, aligner, banks,         ``core_rst_n`` through ``rha_reset_sync``
collector, status                      on clk_core
=====================================  ===========================================

Synchronizer
~~~~~~~~~~~~

``rha_reset_sync`` has two stages that the reset input clears
asynchronously, then an output flop without a reset. The domain's reset is
the output flop ORed with ``test_mode``, so the registers behind it see both
assertion and release on a clock edge. A reset that arrives while the clock is
stopped clears the two stages at once and waits there until the clock runs.

The domain's registers are in reset at each rising edge from the second after
the input falls up to and including the third after it rises, and run from
the fourth. The fall comes one edge later when the cleared stage reaches the
output flop within its setup window, and the rise when it meets the first
stage's recovery window. The result port therefore stops on the second rising
edge of clk_core after ``core_rst_n`` falls, and ``res_valid`` is low at the
third and stays low until records pass again.

The synchronizer also has a running flag, a fourth flop that the reset input
clears at once. It is set one edge after the output flop releases, from the
second stage and the output flop together, which is the first edge on which
the registers behind it run. While the clock is stopped the output flop keeps
a stale release, and the flag waits for the second stage as well, so it never
reports that stale release.

The flops with the asynchronous reset stay off the scan chains. While
``test_mode`` is high all synchronized resets are held released.

Lane handshake
~~~~~~~~~~~~~~

The running flag of lane N's rxclkN synchronizer reaches clk_core through
``u_running_sync`` and one more register, ORed with ``test_mode``, and resets
the lane's core side while it reads low. The core side enters reset about
three core cycles after the pin falls and leaves it about three core cycles
after the flag rises. The asynchronous clear of the flag lets the core side
see a reset at once, even while rxclkN is stopped.

The core side stops first. Its last read happens no later than the third
core edge after the fall (2.82 ns). The rxclkN side clears its write pointer
on its second edge after the fall, no earlier than one rxclkN period
(1.88 ns), and the read side could act on the cleared pointer only on the
third core edge after that, no earlier than 3.76 ns. The read side therefore
never reads across a pointer that is being cleared, and the aligner has
dropped lock before it could.

When a lane reset comes and goes while rxclkN is stopped, the two cleared
stages keep the reset. The rxclkN side clears its pointers when the clock
returns, and only then does the flag rise and release the core side, so no
stale pointer is ever seen.

The aligner searches again when the core sides of all four lanes run.

Each reset alone
~~~~~~~~~~~~~~~~

=================  =====================================  ===================================
Reset              While it is asserted                   After it ends
=================  =====================================  ===================================
``laneN_rst_n``    lane N drops its words and lock is     lane N writes again from the fourth
                   lost. The other lanes keep writing,    rxclkN edge after the rise, and
                   and the aligner discards their words   records pass after one marker group
                   while it searches. The records         gives provisional lock and the next
                   already in the pipeline, the           confirms it
                   counters, the status counters, the
                   queue and the port carry on
``core_rst_n``     all lanes drop their words, the core   the block searches for alignment,
                   logic is cleared and ``res_valid`` is  and ``res_ready`` has no effect
                   low                                    until a record is ready
=================  =====================================  ===================================

The first word that lane N keeps after either reset rises is the one sampled
at the third rxclkN edge (the fourth when the rise meets the recovery window),
which the buffer writes at the next.

No port takes a transfer while the logic behind it is in reset.

Minimum lengths
~~~~~~~~~~~~~~~

A lane's rxclkN side must stay in reset until its read-pointer synchronizer
holds the cleared read pointer. Otherwise it leaves reset with a stale read
pointer, sees a full buffer and counts a false overflow. The core side clears
the read pointer no later than the fourth core edge after the fall (3.76 ns),
and the synchronizer passes it on within three rxclkN cycles more (5.65 ns at
-300 ppm). That is 9.41 ns after the fall. The rxclkN side runs from its
fourth edge after the rise, at least three rxclkN cycles (5.64 ns) later, so
the reset must last at least 3.8 ns, or 2.0 cycles of the slowest rxclk. With
the running-flag and read-pointer synchronizers each resolving one cycle late,
the need grows to 6.6 ns. The same length also flushes the synchronizers from
a random start state.

We set the minimum at four cycles of the slowest clock that the reset clears,
with those clocks running. The slowest clock is rxclkN at -300 ppm
(1.883 ns), so four cycles are 7.53 ns, rounded up to 8 ns for both resets.
The core pipeline needs only one edge in reset. The lane's core side stays in
reset until the running flag returns, so its skid slice and credit counter
are cleared together with the credits that were in flight.

=================  ===========================  ========  =====================================
Reset              Clocks it clears             Minimum   Cycles at the minimum
=================  ===========================  ========  =====================================
``laneN_rst_n``    rxclkN, clk_core             8 ns      4.2 of rxclkN, 8.5 of clk_core
``core_rst_n``     clk_core, rxclk0 to rxclk3   8 ns      4.2 of each rxclkN, 8.5 of clk_core
=================  ===========================  ========  =====================================

Scan
----

The design has full scan in 12 chains, each inside one functional clock
domain. Chains 0 to 7 hold the clk_core registers and chain 8 + N holds the
registers of rxclkN. Flops are swapped to scan flops after the floorplan and
stitched by location after a first global placement.

- The stitcher finds each flop's domain by tracing its clock pin back to a
  root.
- The core flops are split into 8 bands by height, one per chain. All flops
  of one lane form one chain.
- Each chain runs east along the lower half of its flops and back west along
  the upper half, so it starts and ends near the scan pins on the west edge.
- No chain ends on the first stage of a synchronizer, which would hand
  ``scan_out`` a crossing.
- ``scan_en`` reaches the SE pins through a buffer tree, one BUFx4 for every
  32 neighboring SE pins and one BUFx8 for every 16 buffers above them.
- The clock tree step copies clock gates next to their registers, and a
  gate's test-enable net that then has more than 16 pins, or spreads over more
  than 30 um, gets a BUFx4 for every 16 neighboring pins. In run 005 these
  pins hung unbuffered, and 85 of them broke the 320 ps slew limit.

The synchronizer flops with an asynchronous reset (both stages and the
running flag) are not on the chains. The output flop is, which does no harm
because ``test_mode`` holds every synchronized reset released. The clock gates
are open while ``scan_en`` is high. The ASAP7 scan flop has an inverting
output, so each chain gives the shifted bit or its complement at
``scan_out``, fixed by the inversions along it.

==========================  ============  ============================
Chain                       Flops         ``scan_out`` in run 007
==========================  ============  ============================
0 to 7 (clk_core)           931 each      complement
8 to 11 (rxclk0 to rxclk3)  1,695 each    complement
==========================  ============  ============================

That is 14,228 scan flops of 14,242. The 14 left are the reset synchronizer
flops with an asynchronous reset. At 100 MHz a full load of the longest chain
takes 16.95 us.

Floorplan
---------

The outline is a 4:1 die at 54% starting utilization, fixed at RTL freeze. The
core area A_core is the synthesized netlist's cell area A_cells plus the macro
area, divided by 0.54. The macros are eight 256x64 SRAMs of 16.72 x 42.0 um and
the queue of 16.72 x 84.0 um, 7,022 um2 in all.

- A_core = (A_cells + 7,022 um2) / 0.54
- The queue is 84.0 um tall and cannot be turned in a FinFET process, so the
  core is at least 312 rows of 0.27 um (84.24 um) tall.
- H_core = max(sqrt(A_core / 4), 84.24 um), rounded up to whole rows, and
  W_core = A_core / H_core, rounded up to whole sites.
- H_die is the larger of H_core plus two rows and the queue's height plus
  1 um, rounded up to whole rows, and W_die = 4 x H_die. H_die grows by whole
  rows until the core fits with 0.432 um on each side.
- The core sits on the die's south edge, so macros flush with it keep their
  M4 pins on the track grid. The north margin takes the rest of the height,
  and the core is centered along the width on a 0.432 um grid.

Across the budgeted cell area (6,000 to 8,000 um2) the die stays at
340.200 x 85.050 um, and the core is 84.24 um tall and narrower than the die.

=================  ==============  =====================  ======================  ==================
A_cells            A_core          Core (W x H)           Die (W x H)             Side margins
=================  ==============  =====================  ======================  ==================
6,000 um2          24,115 um2      286.3 x 84.24 um       340.2 x 85.05 um        27.0 um
8,000 um2          27,819 um2      330.2 x 84.24 um       340.2 x 85.05 um        5.0 um
6,245 um2 (run     24,570 um2      291.708 x 84.240 um    340.200 x 85.050 um     24.192 um west,
001, depth 48)                                                                    24.300 um east
=================  ==============  =====================  ======================  ==================

Above about 8,300 um2 of cells the 54% core becomes taller than 84.24 um, and
the die grows with it. At depth 48 the floorplan's utilization is 53.99%,
and the north margin is 0.81 um.

After routing, sign-off counts the core as the area of the rows. The rows end
at the queue's west edge, so that core is 273.888 x 84.240 um (23,072 um2) of
a 28,934 um2 die. Cells, taps and macros fill 64.5% of it in run 007, a figure
that counts the queue against rows that do not include it.

Macros
~~~~~~

- The eight 256x64 macros stand upright and flush with the core's south edge,
  in four pairs. In each pair the west macro is MY and the east one R0, so
  their pin edges face a common channel, and each bank's logic sits in that
  channel.
- Neighboring pairs stand back to back, so no sliver of rows is left between
  them. Six equal spaces share the free length: the west end, the four pin
  channels and the collector's space before the queue. At depth 48 each is
  23.538 um, above the 16.2 um that a tapped row piece needs.
- The queue stands upright (R0) at the east end of the core with its pin edge
  facing west. The collector and the output skid buffer sit between it and
  the last pair, above the ``res_`` pins.
- The lane regions fill the north band under their pins. The aligner, decoder
  and dispatcher sit in the middle of the north band.
- Macros keep R0 or MY, and no cell comes within 1.08 um of a macro.

Pins
~~~~

==========  ==================================================================
Edge        Pins
==========  ==================================================================
north       ``lane0_data`` to ``lane3_data`` in lane order from west to east,
            on M5 at a 0.432 um pitch, each with its ``rxclkN`` at the center
            of its group
south       ``res_data``, ``res_valid``, ``res_ready`` on M3 at a 0.108 um
            pitch, centered between the last bank SRAM and the queue. M3 is
            used because the M5 straps reach the core's south edge
west        ``clk_core`` and ``scan_clk`` on M6 at mid-height, the resets on
            M4 above them, and ``test_mode``, ``scan_en``, ``scan_in`` and
            ``scan_out`` on M4 below
==========  ==================================================================

We take the SerDes lane pitch as a quarter of the die width, so lane N's group
is centered at (2N+1)/8 of W_die. On the 340.2 um die that puts the centers at
42.5, 127.6, 212.6 and 297.7 um from the west edge, and lanes 0 and 3 are the
farthest from the aligner.

Power, routing and threshold voltages
-------------------------------------

The grid has one supply pair, VDD and VSS.

==============  ============================================================
Layer           Grid
==============  ============================================================
M1, M2          rails along every row
M5              straps 0.12 um wide at a 2.16 um pitch
M6              straps 0.288 um wide at a 4.32 um pitch
M7              straps 0.544 um wide at a 10.8 um pitch, the block's supply
                pins, 27 per net at depth 48
SRAM grid       M5 straps 0.12 um wide at a 2.16 um pitch across each macro's
                M4 supply bars, joined to the core's M6 and M7 straps
==============  ============================================================

The M6 to M7 vias are set to a 0.08 um cut pitch, because the grid generator
packs the cuts 34 nm apart and the rules want 45 nm.

The chip's M8 straps cross the block every 21.6 um per net, VDD at
y = 5.4 + 21.6k um and VSS at y = 16.2 + 21.6k um. They drop onto the M7
straps of their net, so each net has 108 feed points in 4 rows of 27.

Static IR drop stays under 3% per rail, counted from the feed points. The
chip's own drop down to them comes on top and is the chip's share. We load
each 256x64 macro with 3.5 mW and the queue with 6 mW, 34 mW in all, and take
the cells' power from the workload's activity.

=====================================  ==================================================
Figure (run 007)                       Value
=====================================  ==================================================
power on test=workload at TT           68.7 mW, of which 60.9 mW are the macros' own
                                       figures
static drop, VDD                       0.64% (4.47 mV), at bank 4's SRAM
static drop, VSS                       0.74% (5.16 mV), at bank 6's SRAM
=====================================  ==================================================

Sign-off takes the 108 feed points of each net as ideal supplies, so the
figures include the drop along the M7 straps between them. Run 005 fed every
M7 strap and gave 0.39%, so feeding at the crossings alone nearly doubles the
drop. The power and drop rest on the macros' typical-only views and are
estimates.

Signal routing stays on M2 to M7, inside the M1 to M7 that the requirements
allow, and M7 is also the top supply layer. Run 007 has 329,644 um of wire,
no router violations and no DRC markers beyond those of a stock block.

Synthesis gets LVT and RVT cells first and uses SLVT only where paths need it,
which keeps SLVT at most 32% of cells. Our own count on the layout of run 007
is 5.4% (2,042 of 37,833 cells).

Size
----

=======================================  ===============================  ==========================
Item                                     Estimate at ``EB_DEPTH`` 32      Built at ``EB_DEPTH`` 48
=======================================  ===============================  ==========================
flops                                    about 11,000                     14,242
buffer entries                           4,224 flops                      6,528 flops
word-valid maps                          2,048 flops                      2,048 flops
skid slices                              1,056 flops                      1,120 flops
cells                                    45,000 to 51,000                 33,691 synthesized,
                                                                          37,833 placed
cell area                                6,000 to 8,000 um2               6,245 um2 synthesized,
                                                                          7,775 um2 placed
macro area                               7,022 um2                        7,022 um2
=======================================  ===============================  ==========================

The requirements estimate about 51,000 placed standard cells. Sign-off run
009 counts 37,833 placed and 33,691 synthesized, the same as run 007. The
planned size is therefore about 38,000 placed cells, and the locked limits set
``cells`` to 76,000 as a ceiling at twice that figure, not as a size target. The buffer depth is the only
sizing parameter, and ``EB_DEPTH`` is already at 48, the largest allowed. At
depth 32 the core pipeline came to about 19,000 cells and each lane to about
2,900, so no allowed depth reaches the estimate. No logic was added to reach
it and none was cut, so every unit is at full size.

Release 1.1 keeps release 1.0's layout and changes 46 cells of it, so it has
37,855 placed cells (34 added, 12 removed, run 012). Its own synthesis of the
patched RTL gives 34,186 cells, because synthesis maps the whole design anew
from one changed constant. The layout takes only the three changed registers'
fan-in cones from it. Release 1.2 adds 554 spare cells to the 1.1 layout
(Spare cells). They are not part of the block's size, which stays at 37,855
placed cells, and the size table counts them in rows of their own. The other
tables below describe release 1.0.

Unit sizes
~~~~~~~~~~

The unit table comes from a second synthesis of the same RTL, with the same
libraries and settings, in which every module is kept (``make synth-units``).
It serves this table only, because the layout is built from the flat netlist.
A unit's row holds its own cells. The clock gates, clock muxes and
synchronizers inside the units are counted in their own rows, and a bank or
the collector includes its SRAM wrapper. Figures for one copy are means over
the copies. Kept modules cost 1,825 cells (5.4%) more than the flat build.
Most of them are inverters at module ports, which the flat build folds into
the gates on either side, and small logic that every instance now builds for
itself, such as a tie cell in each reset synchronizer. The flops agree,
because synthesis keeps every register.

.. Generated by scripts/size_table.py from build/synth/units/units.csv (make synth-units) and build/synth/reports/summary.txt.

======================  ==============  ======  =====  =====  =====  ======  ======  =======
                                                     Each copy              All copies
----------------------  --------------  ------  -------------------  -----------------------
Unit                    Module          Copies  Cells  Flops    um2   Cells   Flops      um2
======================  ==============  ======  =====  =====  =====  ======  ======  =======
lane                    rha_lane             4  2,785  1,735  640.2  11,140   6,940  2,560.9
aligner                 rha_align            1  2,240  1,111  437.1   2,240   1,111    437.1
decoder and scrambler   rha_decode           1    455    400  121.4     455     400    121.4
dispatcher              rha_dispatch         1    612     76   81.2     612      76     81.2
bank                    rha_bank             8  2,070    538  295.7  16,560   4,304  2,365.7
collector               rha_collect          1  2,936  1,208  513.3   2,936   1,208    513.3
status                  rha_status           1    252     56   35.3     252      56     35.3
clock gate              rha_clock_gate     449    1.7      0    0.4     765       0    167.2
clock mux               rha_clock_mux        5      2      0    0.2      10       0      1.0
synchronizer            rha_sync            16   12.2      8    2.5     196     128     40.3
reset synchronizer      rha_reset_sync       5    8.4    3.8    1.6      42      19      8.1
top and core glue       rha, rha_core        1    308      0   17.6     308       0     17.6
sum, every module kept                                               35,516  14,242  6,349.2
flat synthesis                                                       33,691  14,242  6,245.2
difference                                                           +1,825      +0   +104.0
======================  ==============  ======  =====  =====  =====  ======  ======  =======

Cells added by the layout
~~~~~~~~~~~~~~~~~~~~~~~~~

Placement, the clock trees and repair add a net 4,142 cells to the
synthesized netlist. The table sorts the cells of run 007's final layout by
the names that each flow step gives them, and counts placed cells as sign-off
does, with taps, end caps, decaps, fillers and macros apart. The ports get no
buffers in this flow. The ECO rounds after routing name their cells as hold
repair does, so their share is inside the hold row. They added 255 hold cells,
removed 129 lane input delay cells that had become spare and gave lane 2's
scan clock branch one more stage.

.. Generated by scripts/size_table.py from build/flow/results/asap7/rha/base/6_final.def and build/synth/rha.v.

==========================================  ======
Cells                                        Count
==========================================  ======
synthesized standard cells                  33,691
synthesized buffers removed                    -12
synthesized gates removed                     -286
synthesized tie cells removed                   -1
port buffers                                     0
repair buffers and inverters                 1,878
gates rebuilt by timing repair                 206
hold cells                                   1,077
tie cells                                        9
scan enable tree                               476
clock gate test enable buffers                 113
clock trunk, branch and lane entry buffers      10
clock taps                                     113
clock leaf buffers                              71
clock gate copies                              478
scan clock spine and branch stages              10
other inserted cells                             0
placed standard cells                       37,833
well taps and end caps, not counted          2,994
decaps, not counted                         37,957
fillers, not counted                        21,709
SRAM macros, not counted                         9
==========================================  ======

Release 1.2's spare cells have rows of their own, apart from the function's
placed cells, from the same script on the release 1.2 DEF (run 015).

.. Generated by scripts/size_table.py from build/spare/layout/rha.def.

================================================  ======
Cells                                              Count
================================================  ======
placed standard cells of the function             37,855
spare gates, not counted in the size                 416
spare flip-flops, not counted in the size             60
tie cells of the spares, not counted in the size      78
placed standard cells in all                      38,409
================================================  ======

The tables are generated by ``scripts/size_table.py``, which fails unless its
synthesized and placed counts equal the figures of the sign-off runs.
``make size-tables`` runs it after ``make synth-units``, and ``make signoff``
runs it after the sign-off command.

Spare cells
-----------

Release 1.2 carries spare cells, so that a fix found after tape-out can be
made in the metal layers only. They stand in 13 islands on the release 1.1
layout. Each island holds 32 gates, four to six flip-flops and the tie cells
that hold their inputs low. The plan is ``flow/spares.toml``, and
``make spare-check`` holds the layout to it.

Mix
~~~

The one fix that this design has seen is the 1.1 patch, whose 34 cells were
12 inverters, 11 AND and OR gates of two to five inputs, 8 AND-OR and OR-AND
gates, and one NAND2, NOR2 and OAI21 each. Built again from 2-input gates
and inverters, with an AOI21 or OAI21 where a term fits one, those 34 cells
come to about 105 gates: 39 inverters, 61 NAND2 or NOR2 and 5 AOI21 or OAI21.
An island leans the same way, with 18 of its 32 gates inverters, NAND2 or
NOR2. It also holds AOI, OAI, XOR and mux cells, because each of them builds
in one stage a term that takes three or more 2-input gates, which saves
spares and delay where a fix must meet the clock.

=============  ====================  ======  ==================================================
Kind           Cell                  Island  Typical use
=============  ====================  ======  ==================================================
inverter       INVx1                 8       polarity of an enable or select, a mux select,
                                             with a NAND or NOR any AND or OR
buffer         BUFx2                 2       drive on a long route to an island, a delay
NAND2, NOR2    NAND2x1, NOR2x1       6, 4    gating a condition, combining terms
AOI21, OAI21   AOI21x1, OAI21x1      2, 2    one more term in a next-state or enable equation
AOI22, OAI22   AOI22x1, OAI22x1      2, 2    two-term equations in one stage
XOR2, XNOR2    XOR2x1, XNOR2x1       1, 1    a compare or parity bit of a pointer, counter or
                                             tag
2:1 mux        AO22x1                2       a bypass or a changed forward, with an inverter
                                             on the select (the kit has no mux cell)
flip-flop      SDFHx1                4 to 6  a delayed or retimed control bit, a missing
                                             pipeline stage of an enable
tie            TIELOx1               6       one for every 16 tied inputs
=============  ====================  ======  ==================================================

Every island has four flip-flops for clk_core. The lane islands have four for
their rxclkN and two for clk_core instead, because a lane region holds both
domains. A fix of up to about a third of the 1.1 patch fits in one island.
One of the 1.1 patch's size takes the aligner's island and its three
neighbors (decoder and dispatcher, lane 1 and lane 2).

The 13 islands hold 416 gates, 60 flip-flops and 78 tie cells, 554 cells in
all. That is 1.46% of the 37,855 placed cells of the function, and their
64.7 um2 are 0.83% of its 7,777 um2 of placed cell area. They are not part of
the block's size.

Sites
~~~~~

The islands follow the floorplan and the data flow. Each lane has one in its
region under its pins, lane 3's west of the queue. The aligner, the decoder
and dispatcher, each bank channel (with the logic of its two banks), the
collector with the queue's control, and the status registers have one each.
One more stands at the west end, by the core reset synchronizer, the clock
muxes and bank 0's west side.

=======  ==============  ===================================================
Island   Center (um)     Serves
=======  ==============  ===================================================
lane0    42.5, 70.0      lane 0
lane1    127.6, 70.0     lane 1
lane2    212.6, 70.0     lane 2
lane3    273.0, 70.0     lane 3, west of the queue
align    170.0, 66.0     aligner
decode   172.0, 52.0     decoder and dispatcher
west     36.0, 21.0      reset synchronizer, clock muxes, bank 0's west side
bank01   76.2, 21.0      banks 0 and 1 in their pin channel
bank23   133.2, 21.0     banks 2 and 3
bank45   190.2, 21.0     banks 4 and 5
bank67   247.2, 21.0     banks 6 and 7
collect  287.4, 21.0     collector and the queue's control
status   283.0, 38.0     status registers
=======  ==============  ===================================================

Each island goes where the 1.1 layout has free sites around its center.
Fill is removed in a square around the center that grows until its freed
sites hold three times the island's cell area, and every spare must lie
within 6 um of the center on each axis. Fill within 1.08 um of a macro
stays, so the macro keep-out holds.

A later fix is budgeted from the distance between a register and the nearest
spare of the kind that it needs. We take the Manhattan distance between cell
centers, which ignores the SRAMs as obstacles. It must stay at or under
55 um for every kind. On the release 1.2 layout (run 014) the worst is
51.7 um (an XNOR2, from a bank 3 register), 48.4 um for a clk_core flip-flop
and 50.2 um for an rxclkN flip-flop (lane 0).

A wire of that length costs this much at SS, for a BUFx2 driving M2 (46.2 ohm
and 0.1845 fF per um) into one INVx1 input, from ``make wire-cost``:

==========  ===========  ========
Length      Added delay  Slew
==========  ===========  ========
10 um       7.1 ps       24 ps
20 um       14.2 ps      39 ps
40 um       28.9 ps      73 ps
60 um       45.1 ps      111 ps
100 um      84.0 ps      208 ps
==========  ===========  ========

A fix that takes a signal to a spare 50 um away and back therefore pays about
70 ps at SS, or a buffer from the island on the way. The worst setup slack of
release 1.2 at SS is +109.7 ps (run 014).

Connection
~~~~~~~~~~

- Every input of a spare is tied low to a TIELOx1 of its own island, at most
  16 inputs a tie cell. Outputs are left open.
- Spares are named ``spare_<island>_<kind>_<n>``, flip-flops
  ``spare_<island>_ff_<clock>_<n>``, tie cells ``spare_<island>_tie_<n>`` and
  their nets ``spare_<island>_tie_<n>_lo``. Scripts and the sign-off
  configuration find them by the prefix.
- Spares, tie cells and tie nets are dont_touch in the routed database. Tools
  downstream must keep every ``spare_*`` cell, since nothing reads it.
- A fix takes each input of a spare that it uses off the tie and onto its
  net. An input that the fix does not need stays tied, so no input floats.
  The freed tie connections are simply removed. Tie cells stay in place with
  the inputs that remain, and one that is left with none stays too, since
  removing a cell would change the base layers.

The spare flip-flops are scan flops (SDFHx1) with D, SI, SE and CLK tied low,
and no chain passes through them. A chain through a spare would shift a bit
that the test program does not expect and change the chain's length and
inversions. A clock pin on a tree would load that tree, whose skew and
insertion are signed off, and burn clock power for nothing. A fix that uses
a spare flip-flop must:

- move CLK from its tie to a leaf net of its clock's tree near the island (a
  clock gate's output or a leaf buffer's net of that domain), and run the
  clock check again for skew and insertion,
- connect D, and take QN from the open output,
- either leave SE and SI tied, so that the flop stays out of scan and the fix
  lists it as unscanned, or stitch it into its domain's chain (SI from the
  chain's previous flop, SE to the nearest net of the scan_en tree, the next
  flop's SI from its QN) and run the scan shift check with the chain's new
  length and polarity.

Queue occupancy fix in metal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 puts the queue occupancy into status records (Queue occupancy
in status records) as a change of wiring on the release 1.2 layout. The plan
is ``flow/metal.toml``.

In the 1.2 netlist each of record bits 88 to 96 is a NOR2 of head_status and
the QN of collect register bit 24 to 32, next to those registers (x = 244 to
253 um). A BUFx2 beside the NOR2 drives the four FIFO entries and the bypass
mux, which stand by the queue count registers 35 um to the east. These NOR2s
are the gates that force the bits to zero in a status record. The fix leaves
every buffer and the long nets behind them as they are, and drives each
buffer's input from a 2:1 mux of spares in the status island instead, with
head_status selecting the queue count. The queue count registers (x = 281 to
284 um) stand within 9 um of that island, and head_status is taken from the
inverter beside it (``rebuffer1679``).

=====================  =====  ============================================
Mux                    Bits   Inputs
=====================  =====  ============================================
AOI22                  88 89  head_status, count QN, complement, collect QN
OAI22                  91 96  head_status, collect QN, complement, count QN
OAI21 and INV          92 93  complement, count QN, inverted NOR2 output
XOR2 and NOR2          94     NOR2 output, NOR2(complement, count QN)
AO22 and NOR2          90 95  NOR2(complement, count QN) twice, NOR2 output
=====================  =====  ============================================

The two-gate forms use the existing NOR2's output, which is zero in a status
record, and add head_status AND the count. The XOR2 serves as an OR because
the two terms are never high together. Two more inverters make head_status's
complement, one for the muxes and one for the first gates, so that neither
drives more than five inputs. The fix uses 16 of the status island's 36
spares: 4 INV, 2 AOI22, 2 OAI22, 2 OAI21, 3 NOR2, 2 AO22 and the XOR2.
Every input of a used spare is connected, so 42 tie connections are freed.
The six tie cells keep their other 44 inputs, and a tie cell that loses all
its loads would stay in place, because removing it changes the base layers.

The nets that change:

- nine buffer inputs are cut from their NOR2 and joined to a new field net,
  so the NOR2 outputs of bits 88, 89, 91 and 96 are left with no load,
- five NOR2 outputs (bits 90 and 92 to 95) and the collect register QN of
  bits 88, 89, 91 and 96 gain a branch to the status island,
- the nine queue count QN nets and head_status gain loads,
- 16 nets are new (nine field bits, five inner nets, two complements),
- the status island's six tie nets lose inputs.

That is 45 nets in all, the bound on ``nets_rerouted`` in the sign-off
configuration. The planned length of each new connection is the Manhattan
distance between its pins. The longest are the collect register branches,
up to 39.9 um (28.9 ps at SS from the wire cost table), and the field nets
back to the buffers, 30.8 to 38.2 um (22 to 28 ps). All are under the 55 um
bound, and the routed lengths are listed in run 017.

Before routing, the new paths are timed at SS with wires estimated from
placement, and none may fall under release 1.2's worst setup slack of
+109.7 ps. A first assignment (run 017) put bit 96, whose NOR2 hangs on the
latest of the head_status buffers, on an AO22 and read +78.9 ps there after
routing. The one-gate muxes now serve bit 96 and the bits with the least
slack behind their buffers.

Masks
^^^^^

The router rebuilds a touched net whole, so every layer on which a touched
net has wiring in the 1.2 DEF changes with it. The touched nets reach M4 in
the 1.2 DEF (five queue count nets, one NOR2 output, two collect register
nets and two tie nets), and none reaches M5. The new wiring is held to M2 to M4 with
the cells' M1 pins, which takes M1, V1, M2, V2, M3, V3 and M4: four metal
and three via masks. M5 to M9, V4 to V9 and every base layer stay, and the
sign-off configuration holds them in ``[frozen] layers``.

Fewer masks would take two changes. Each re-driven net would have to keep
its 1.2 wiring and gain only a spliced branch, and the nine 35 um
connections across the bank 7 SRAM's top edge would have to run on M2 and
M3, where the channel is crowded. A pin on M1 needs V1 and an M2 landing in
any case, so five masks (M1 to M3 with V1 and V2) are the least that a
connection to a spare can change.

1.25 GHz grade
--------------

Release 2.0 is a second speed grade of the block, the 1.25 GHz grade. It is
release 1.3's design built again by synthesis and layout with clk_core at
1.25 GHz (0.800 ns), on the same outline, pins and pin order. The capture
links of faster testers carry 20 Gb/s of data per lane. A lane word holds 32
data bits beside its control flag and arrives once per recovered-clock cycle
(Mannheim-RHA interface, Lane words), so their recovered clocks run at
625 MHz +/-300 ppm, in the base grade's 2:1 ratio to clk_core.

The pipeline, the cycle counts, the record formats, ``EB_DEPTH`` and the
aligner's counts are release 1.3's. A figure counted in core cycles or in
words therefore holds at the grade as it stands, and the figures restated
here are those that rest on a period in ns. ``scan_clk`` stays at 100 MHz,
and both grades share the shift mode's constraints, because none of their
figures rests on the core period.

Clocks
~~~~~~

=============  ================================  ================================  ===========
Clock          Base grade                        1.25 GHz grade                    Setup
                                                                                   uncertainty
=============  ================================  ================================  ===========
``clk_core``   0.941 ns (1.0625 GHz)             0.800 ns (1.25 GHz)               28 ps
``rxclkN``     1.881 ns (531.25 MHz + 300 ppm)   1.599 ns (625 MHz + 300 ppm)      50 ps
``scan_clk``   10 ns                             10 ns                             100 ps
=============  ================================  ================================  ===========

Hold uncertainty stays 10 ps on all clocks. At both grades the recovered
clocks are timed at +300 ppm and rounded down to the picosecond. The base
grade's 1,882.35 ps / 1.0003 = 1,881.8 ps gives 1.881 ns, and 1,600 ps /
1.0003 = 1,599.52 ps gives 1.599 ns. The locked limits, the grade's
functional constraints and its design description all use 1.599 ns. The
testbench drives the lanes at +300 ppm (1.59952 ns), and sign-off runs the
workload with no clock faster than the period in the constraints, so the
rounding must go down.

Budgets
~~~~~~~

These budgets are absolute and stay as they are at the base grade:

- setup uncertainty of 28 ps on clk_core and 50 ps on each rxclk, and hold
  uncertainty of 10 ps,
- lane inputs valid 100 to 800 ps after rxclkN at the pin, a 470 ps output
  delay on ``res_data`` and ``res_valid`` and a 400 ps input delay on
  ``res_ready``,
- clock skew under 80 ps and insertion delay of at most 350 ps,
- Gray bus spread under 200 ps and delay under 500 ps, with the 500 ps
  maximum-delay bounds on the crossings,
- a fail-capture latency of at most 14 core cycles,
- SLVT on at most 32% of cells,
- the frozen 340.200 x 85.050 um outline, the pin sides and order, routing
  on M1 to M7 and a static IR drop of at most 3% per rail.

Timing is signed off at SS (0.63 V, 100 C) with 5% OCV, and hold at FF as
well.

Only the default port budget scales. It is 40% of the core period, 0.320 ns
in place of 0.376 ns, and the scan pins take it in the functional mode. The
neighbors' absolute budgets take a larger share of the shorter cycle. The
table gives what they leave of one cycle inside the block, before and after
the setup uncertainty.

======================================  ====================  ====================  =========
Port (budget)                           Base grade            1.25 GHz grade        Holds
======================================  ====================  ====================  =========
``res_data``, ``res_valid`` (470 ps)    471 ps, 443 ps        330 ps, 302 ps        yes
``res_ready`` (400 ps)                  541 ps, 513 ps        400 ps, 372 ps        yes
scan pins on clk_core (376, 320 ps)     565 ps, 537 ps        480 ps, 452 ps        yes
scan pins on rxclkN (376, 320 ps)       1,505 ps, 1,455 ps    1,279 ps, 1,229 ps    yes
lane inputs (800 ps after rxclkN)       1,081 ps, 1,031 ps    799 ps, 749 ps        yes
======================================  ====================  ====================  =========

The result port had +219 ps of output setup at SS in run 005. With the same
registers by the pins that is about +78 ps at 0.800 ns.

Lane input hold does not depend on the period, and run 007 meets it with
delay cells (17.2 ps at SS and 35.3 ps at FF). Falling-edge capture, the base
grade's fallback for that repair, no longer serves. At 1.881 ns the falling
edge of rxclkN at the pin comes about 140 ps after the latest lane data, and
at 1.599 ns it comes 0.5 ps before it. Setup would then rest on the lane
tree's own delay, less the 50 ps uncertainty and the flop's setup. The grade
must therefore meet lane input hold on the rising edge with delay cells.

Rates
~~~~~

The lanes deliver at most one record per recovered-clock cycle, which is
625 x 1.0003 = 625.19 M/s at +300 ppm. A bank takes one operation every
second core cycle, which is 625 M/s at 0.800 ns. Records for one bank at
+300 ppm therefore arrive 0.03% faster than that bank can take them, one
slot in 3,333 as at the base grade, and the marker and idle slots make up
the difference. With a marker every 2,048 words, records arrive at
625.19 x 2047/2048 = 624.88 M/s, just under the bank's rate.

=============================================  ==========  ==============  =====
Figure                                         Base grade  1.25 GHz grade  Holds
=============================================  ==========  ==============  =====
lane rate at +300 ppm                          531.41 M/s  625.19 M/s
bank rate, one operation every second cycle    531.25 M/s  625.00 M/s
records at +300 ppm, marker every 2,048 words  531.15 M/s  624.88 M/s      yes
records at the nominal rate, same markers      530.99 M/s  624.69 M/s      yes
goal (``bench_records_per_us``)                531         624             yes
queue path, one record every second cycle      531.25 M/s  625.00 M/s
backlog drain, every capture flagged, +300     0.10 M/s    0.12 M/s        yes
ppm
full block (262 records) emptied in that       2.6 ms      2.2 ms          yes
traffic
backlog drain at the nominal rate              0.26 M/s    0.31 M/s        yes
=============================================  ==========  ==============  =====

The testbench reports the figure rounded down, so the goal is 624 records
per microsecond, as the same rule gave 531 from 531.15 at the base grade. A
goal of 625, the nominal line rate, would fail on a correct design. Unlike
the base grade's, the goal is also met at the nominal rate, but test=workload
still runs at +300 ppm with the 2,048-word marker spacing, because that is
the fastest traffic that the banks must take.

Latency
~~~~~~~

The cycle counts of Pipeline and latency are unchanged.

==========================================================  ==================  ==================  =====
Figure                                                      Base grade          1.25 GHz grade      Holds
==========================================================  ==================  ==================  =====
lane buffer read to the record at the port                  11 cycles, 10.4 ns  11 cycles, 8.8 ns   yes
limit                                                       14 cycles, 13.2 ns  14 cycles, 11.2 ns
sampling rxclkN edge to the edge that raises ``res_valid``  13.2 to 14.1 ns     11.2 to 12.0 ns     yes
==========================================================  ==================  ==================  =====

The sampling edge is the rxclkN edge that samples the record's last word at
the pins. From it the count adds one rxclk period (two core cycles), up to one
core cycle to the next clk_core edge and two edges for the pointer
synchronizer and the read, so it lies between 14 and 15 core cycles at both
grades.

The far lanes stand about 128 um from the aligner and are more likely to need
their wire stages at 0.800 ns. The latency's three spare cycles, the 4 spare
credits and the credit restart term of the buffer depth already count them,
so such a stage changes no figure here.

Lanes and alignment
~~~~~~~~~~~~~~~~~~~

=======================================  ======================  ======================  =====
Figure                                   Base grade              1.25 GHz grade          Holds
=======================================  ======================  ======================  =====
8 words of skew at +300 ppm              15.05 ns, 16.0 cycles   12.80 ns, 16.0 cycles   yes
marker hold window of 25 cycles          23.5 ns, 12.5 words     20.0 ns, 12.5 words     yes
Gray delay and spread bounds (500 and    53% and 21%             63% and 25%             yes
200 ps) as a share of the core cycle
buffer entry written to its read (two    1.88 ns, 1.38 ns over   1.60 ns, 1.10 ns over   yes
core cycles)                             the 0.5 ns bound        the bound
longest gap between two words of a       3.58 cycles             3.69 cycles             yes
running lane
room before the 3-cycle empty rule       0.42 cycles (0.39 ns)   0.31 cycles (0.25 ns)   yes
gap of a two-word stop, at least         4.4 cycles              4.3 cycles              yes
pointer round trip                       4.7 and 6.6 ns,         4.0 and 5.6 ns,         yes
                                         6 words                 6 words
credit loop restart (8 cycles)           7.5 ns, 4 words         6.4 ns, 4 words         yes
buffer depth needed against              23 words, margin 25     23 words, margin 25     yes
``EB_DEPTH`` 48
lock regained within two marker periods  7.7 us                  6.6 us                  yes
=======================================  ======================  ======================  =====

The gap terms of Alignment and lock become 2.0006 cycles for one word at
-300 ppm (1.6005 ns against 0.800 ns), 0.06 for the 50 ps rxclk jitter, 0.63
for the 0.5 ns bound on the crossing and 1 for sampling, 3.69 in all. A
running lane's words still reach its slice head at most 3 whole cycles apart,
so the empty rule keeps its one cycle of margin, but the time terms may grow
by only 0.31 cycles (0.25 ns) before a running lane could reach it. A
one-word stop still makes a gap of 3 to 5 cycles, so the stops that the rule
catches are those of the base grade. Both Gray bounds stay under one core
cycle, the shorter of the two source periods.

Counter loop at 0.800 ns
~~~~~~~~~~~~~~~~~~~~~~~~

The compare-and-increment loop stays one core cycle, because back-to-back
activations to one row cannot be pipelined around it.

============================================================  ==========  ==========
Item                                                          Base, ps    Grade, ps
============================================================  ==========  ==========
clock period                                                  941         800
setup uncertainty                                             -28         -28
SRAM clock to ``rd_out`` (218 typical, 10% derate)            -240        -240
write register setup at SS                                    -40         -40
skew between the macro clock pin and the write register       -40         -40
5% OCV on the remaining logic                                 -28         -22
wire from the macro pins across the channel                   -50         -50
left for select, forward and increment                        about 515   about 380
============================================================  ==========  ==========

The OCV row is 5% of the logic and the wire together, as at the base grade.
Every other term is absolute, so the logic loses 135 ps, about a quarter of
its time. The routed layout of run 007 shows only that the loop had at least
+117.7 ps of slack at 0.941 ns, which is at least -23.3 ps with the same
cells at 0.800 ns. The loop is therefore not shown to hold at the grade by
the base grade's figures, and the grade is synthesized against 0.800 ns.
Synthesis put SLVT on 81 cells, most of them in the loop, and the flow's
repair swapped more of the loop's cells and its ``stage1_arg``,
``stage2_arg`` and ``read_forward`` registers to SLVT. The loop then had
+36.4 ps at placement and +48.1 ps on the final layout (runs 020 and 021),
and sign-off's worst setup at SS is +53.9 ps, so it holds in one core cycle
with no RTL change.

No 1.x layout can simply be timed at the grade. Releases 1.2 and 1.3 have a
worst setup slack of +109.7 ps at SS, which is about -31 ps at 0.800 ns. The
grade is synthesized and laid out against its own constraints.

Resets at 0.800 ns
~~~~~~~~~~~~~~~~~~

=================================================  ==================  ==================
Figure                                             Base grade          1.25 GHz grade
=================================================  ==================  ==================
core side's last read after a lane reset falls     2.82 ns             2.40 ns
(third core edge)
rxclkN side clears its write pointer, earliest     1.88 ns             1.60 ns
(one rxclk)
read side could act on the cleared pointer,        3.76 ns             3.20 ns
earliest
read pointer cleared (fourth core edge)            3.76 ns             3.20 ns
cleared read pointer through its synchronizer      9.41 ns             8.00 ns
(three rxclk at -300 ppm)
rxclkN side runs after the rise (three rxclk at    5.64 ns             4.80 ns
+300 ppm)
least reset length                                 3.8 ns, 2.0 rxclk   3.2 ns, 2.0 rxclk
with both synchronizers one cycle late             6.6 ns              5.6 ns
four cycles of the slowest clock                   7.53 ns             6.40 ns
minimum of ``laneN_rst_n`` and ``core_rst_n``      8 ns                8 ns
cycles at the minimum                              4.2 rxclkN, 8.5     4.99 rxclkN, 10.0
                                                   clk_core            clk_core
=================================================  ==================  ==================

Every step keeps its place in the cycles, so the handshake holds. The core
side still makes its last read one core cycle (0.80 ns) before it could act
on a cleared pointer. We keep the 8 ns minimum for both resets, so that the
interface is the same at both grades. It is above the four-cycle rule
(6.40 ns) and the 5.6 ns need, and the reset runs of the testbench use it.

Size and power
~~~~~~~~~~~~~~

The registers are release 1.3's 14,242 flops, and the chains keep their
lengths, so a full load of the longest chain still takes 16.95 us at
100 MHz.

The fixed core box of 291.708 x 84.240 um (24,573.5 um2) starts at 54%
within one point with 6,000 to 6,490 um2 of synthesized cells beside the
7,022 um2 of macros. Release 1.0 synthesized to 6,245 um2, so upsizing for
the shorter cycle may add about 4% of cell area before the outline check
fails. The cell ceiling of 76,000 in the locked limits stays.

=========================================  ==================  ==================  =====
Figure                                     Base grade          1.25 GHz grade      Holds
=========================================  ==================  ==================  =====
load of each 256x64 macro                  3.5 mW              4.12 mW
load of the 256x128 queue                  6.0 mW              7.06 mW
macro loads in all                         34 mW               40.0 mW
power on test=workload at TT               68.7 mW (run 007)   80.5 mW (run 021)
static drop, worst rail                    0.74%               0.87% (run 021)     yes
=========================================  ==================  ==================  =====

The macro loads are the base grade's scaled by 1.25/1.0625 and rounded up.
Sign-off measured the grade's power and drop on its own workload. Both rose
about as the clock did (81 mW and 0.87% were expected by scaling), and the
drop has a wide margin to 3%.

Vt plan
~~~~~~~

ASAP7's LVT and SLVT cells have the RVT footprints, so a Vt swap costs no
area and no change of placement, only leakage. We spend it in this order, and
upsizing and buffering only where a path report still asks for them:

- Clock tree. The clock gates and the tree buffers are SLVT at both grades,
  because insertion delay and skew are absolute budgets. They are about 1,100
  cells, close to 3% of the cell count.
- Synthesis. The libraries are read with LVT and RVT first and SLVT last, and
  SLVT is priced above its area, so synthesis takes it only on paths that miss
  0.800 ns by its own estimate. We expect a few tens of cells, on the bank
  loop's compare and increment.
- Repair after placement, after the clock tree and after global routing. The
  repair swaps cells of failing paths only, first to the faster Vt at the same
  size. We expect it to take the bank loop's select, forward and increment
  cells, the lane read mux behind ``rd_index`` and the registers that start
  those paths (``stage1_arg``, ``stage2_arg``, ``read_forward``, ``rd_index``).
- Registers. A register that repair turns to SLVT has a clock-to-output about
  12 ps shorter at FF, and the worst hold paths of the base grade start at loop
  registers (+3.3 ps at bank 5's SRAM write data). Hold is therefore repaired
  at FF in both modes after every swap, in the same stages, with the flow's
  2 ps margin.

We expect the share to end near 6% of cells, against the allowance of 32%.
Swapping every cell is not the plan: it would also speed up the short paths
that hold is closed on. The SLVT share is measured by the project's check on
the final layout. This plan was written down while the grade's first layout
ran, and that layout measured 5.69%: 913 clock gates, about 190 tree
buffers, about 1,080 logic cells and repair buffers, 46 registers (``rd_index``
of the lanes, ``stage1_arg``, ``stage2_arg``, ``read_forward`` and
``read_word_valid`` of the banks) and 5 hold cells (run 021).

Floorplan of the grade
~~~~~~~~~~~~~~~~~~~~~~

The grade takes release 1.0's die box (0 0 340.200 85.050 um), core box
(24.192 0 315.900 84.240 um) and macro origins as fixed figures, in an
outline script and a macro script of its own (``flow/outline_1250.tcl`` and
``flow/macros_1250.tcl``). The base grade's scripts derive the same figures
from the netlist's area, and a netlist only 3% larger would move the queue
about 2 um east and every bank pair with it. The pins, the pin order, the
power grid, the lane regions, the scan chains and the clock trees are built
by the base grade's scripts, so the power feed points come out equal to the
base grade's.

The release 1.2 spare islands, with the same islands and mix
(``flow/spares.toml``), are placed with the design before detailed placement
(``flow/spares_1250.tcl``). Each island's cells start at its center and are
legalized with the design, then tied low in groups of at most 16 inputs, and
held in place for the rest of the flow. The grade can therefore take
metal-only fixes as release 1.3 did. ``make g1250-floorplan`` holds the
grade's die, rows and macro places to release 1.0's final layout and fails on
a copy with bank 3's SRAM moved one M4 pitch.

Testbench and checks
~~~~~~~~~~~~~~~~~~~~

The grade's testbench is release 1.3's with the grade's word and core periods
(``eco/g1250/tb.patch``, two constants) and nothing else changed. Its cases
cannot be release 1.3's. Those were generated at the base grade's periods,
and their event times are written in ps, so at the grade:

- the two clock stops of test=pause last 3,765 and 1,882 ps, which are 2.35
  and 1.18 words in place of 2 and 1, so the run no longer stops the clock at
  the phases that it was written for,
- the reset sweeps of test=reset_lane and test=reset_core step by fractions
  of 1.882 and 0.941 ns and fall at other points of the grade's cycles, some
  of them past the end of a lane cycle,
- the ``res_ready`` gaps of test=drops (1,200, 500 and 894 ns) hold more
  words than the case was built around, so its held backlog ends elsewhere in
  the traffic.

The grade therefore has cases of its own, ``tests/cases_1250``, written by
release 1.3's generator at 1.600 ns words and 0.800 ns core cycles. Each run
reads them through ``+cases=tests/cases_1250``. One more rule was needed in
the generator. A status record is built eight core cycles after its slot is
read, with the lock-loss count of that cycle, so a clock pause whose loss
falls inside those cycles is counted in the status record ahead of it, while
the model counts it only afterwards. The pause search of the base generator
has no distance rule from a status request, and at the base periods its
search simply ends about 90 words away. At the grade's slower phase drift
(0.48 ps a word against 0.92 ps) it ended on the very next slot, and
test=pause failed on a correct design. The grade's generator keeps each pause
64 words or more after the last status request, the distance that the
generator already keeps between a status request and other disruptions. At
the base periods the same generator writes ``tests/cases_1v3`` byte for byte.

The project checks keep their limits. The hand-off SDC check allows 2% of
the clk_core period, which is 16.0 ps in place of 18.8 ps.

Assertion guards
~~~~~~~~~~~~~~~~

The grade's sources differ from release 1.3's in one assertion
(``eco/g1250/rtl.patch``). The lane buffer's rxclkN-side check,
``fill <= FULL_FILL``, is disabled while ``rx_running`` is not 1, where
releases 1.0 to 1.3 disable it on ``rx_rst_n``. A core or lane reset can come
and go before rxclkN has run (Mannheim-RHA interface, Resets). The
synchronizer's output flop has no clear, so it keeps its power-up or stale
release up to the clock's first edge, and the registers see the reset only at
the second. The running flag is cleared by the reset input at once and rises
on the first edge on which the registers run, so the check never sees the
pointers that the reset has not yet cleared. The other checks of the RTL
guard on resets of clk_core, which runs through every reset, and are
unchanged.

Synthesis ignores the checks, so the grade's netlist is the same with either
guard. The lane bench ``tests/unit/rha_lane_late_clock_tb.sv`` starts two
lanes (``EB_DEPTH`` 48 and 24) from inconsistent flop values, ends an 8 ns
core or lane reset before rxclkN's first edge and turns the assertions on at
the rise (``make lane-late-clock``). Release 1.3's guard fires there in
Verilator, which reads the guard before the edge, and not in a simulator that
reads it after the edge, where the output flop has already taken the reset
(``make lane-late-clock-released``).

Balanced scan chains
--------------------

Release 2.1 is release 2.0, the 1.25 GHz grade, with its scan chains
balanced across the clock trees. The tester's time per pattern is set by the
longest chain. In release 2.0 the four lane chains hold 1,695 flops each and
the eight core chains 931, so a load takes 16.95 us at 100 MHz and eight of
the twelve chains shift padding for most of it. Spread evenly, the 14,228
scan flops give 1,185 or 1,186 a chain and a load of 11.86 us, 30% less
tester time per pattern.

The function, RTL, synthesized netlist, pins, outline, macro places, spare
islands and locked limits are release 2.0's. Release 2.1 reads release 2.0's
synthesized netlist unchanged, because scan is inserted at layout, and has
its own layout, constraints, views, checks and build folders. ``scan_in``,
``scan_out``, ``scan_en``, ``test_mode``, ``scan_clk`` at 10 ns and the
shift mode's port budgets are as before.

Chains
~~~~~~

Every chain begins and ends on a flop of its release 2.0 tree, chains 0 to 7
on clk_core and chain 8 + N on rxclkN. The functional constraints time each
scan pin in its chain's domain, so the pins' timing and the hand-off port
timing stay as they were. A chain 0 that ended on rxclk0 flops would be
timed from rxclk0 to clk_core with a 1 ps setup requirement (rxclk0's edge at
1,599 ps, clk_core's at 1,600 ps), about -330 ps at SS. The lane chains
therefore get shorter, and the core chains carry lane segments inside them.

- Release 2.0's stitch runs first and gives its twelve chains, each ordered
  by placement as before.
- Lane N and core chains 2N and 2N + 1 share their flops in three equal
  parts. The lane flops farthest east leave the lane chain, the lower half
  for chain 2N and the upper half for chain 2N + 1. Each lane segment is
  ordered by placement on its own, and the lane chain's remaining flops are
  ordered again.
- A lane segment goes into its core chain once, at the point where the
  detour to the segment and back is shortest. A core chain therefore runs
  clk_core, rxclkN, clk_core and changes tree exactly twice. The lane chains
  stay in one tree.
- Both flops of every link between trees hang on an ungated branch of their
  tree and neither is a synchronizer's first stage. With ``scan_en`` held at
  1, the timer passes no edge through a clock gate, so a gated flop at a link
  would leave that link untimed in the flow's shift-mode repair. Where the
  nearest flop is gated, it swaps places with the nearest ungated one.
- No chain ends on a synchronizer's first stage or on a lock-up latch, and
  no spare flop is on a chain. The spare islands are placed after the
  stitch.

Lock-up latches
~~~~~~~~~~~~~~~

Each change of tree has a lock-up latch of the launching tree between the
last flop of one segment and the first flop of the next. The latch is a
DLLx1 (RVT), transparent while its clock is low. Its clock pin joins the
launching flop's own clock net, so the tree step hangs it on the launching
tree beside ordinary registers. Global placement leaves a latch between its
two flops, which can put it on a far branch of the launching tree and out of
reach of that tree's spare flops, so before legalization each latch moves
beside its launching flop (``flow/lockup_place.tcl``). The long wire of a
link is then the latch's output to the other tree. The latches are named
``scan_lockup_C_K`` for chain C and its K-th change of tree (K = 0 into the
lane segment, K = 1 out of it), 16 latches in all.

In shift mode every tree runs on ``scan_clk``. The launching flop changes at
the rising edge of its tree, the latch passes the bit at the falling edge and
holds it through the next rising edge, and the capturing flop in the other
tree samples it at that edge. Hold therefore has half a scan period, 5 ns,
less the skew between the trees, and setup has the other half. Without the
latch, hold would rest on the skew between two trees of about 300 ps
insertion each.

In functional mode ``scan_en`` is 0, but the ASAP7 scan flop's SI setup and
hold checks have no condition, so each latch to SI path is timed between
asynchronous clocks (an rxclk0 latch opening at 799.5 ps into a clk_core SI
captured at 800 ps). Release 2.1's functional constraints
(``constraints/rha_1250_chains_func.sdc``) are release 2.0's with the 16
latches added: each latch to SI path is bounded at 500 ps without clock
latency, like the lane crossings, and has no hold check. Sign-off's
equivalence check compares the layout with ``scan_en`` at 0, so it shows that
SI does not reach the function in that mode. The latches are listed in
sign-off's structure check by their name pattern.

Chain table
~~~~~~~~~~~

A lock-up latch adds no shift cycle. Each scan flop drives the next SI from
its inverting output and the latches and repair buffers do not invert, so a
chain of an even number of flops gives the shifted bit at ``scan_out`` and an
odd number its complement.

=======  =====================================  ===================  =======================================  ===========  =========
Chain    Pins                                   Release 2.0          Release 2.1                              Output, 2.1  Load, 2.1
=======  =====================================  ===================  =======================================  ===========  =========
0 to 7   ``scan_in``, ``scan_out`` [0] to [7]   clk_core, 931 flops  clk_core, rxclkN, clk_core; 1,186 flops  true         11.86 us
8 to 11  ``scan_in``, ``scan_out`` [8] to [11]  rxclkN, 1,695 flops  rxclkN, 1,185 flops                      complement   11.85 us
=======  =====================================  ===================  =======================================  ===========  =========

Chains 2N and 2N + 1 carry 255 flops of lane N each. A load of the longest
chain takes 11.86 us at 100 MHz in place of 16.95 us. The tester keeps its
pins, its clock and its port timing. Its pattern set must be generated again
for the new chain order and lengths, and its unload compare takes the new
output polarity of chains 0 to 7. ``scan_clk`` must keep a low phase of at
least 4 ns, the latch's half of the link budget with the trees' skew taken
off.

Extraction of the core trunk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 2.0 sign-off's extraction read the clk_core trunk about 10 ps
later at FF than the flow's, and shift-mode hold on the lane-to-core
crossings failed by 4.2 ps in the first sign-off (run 021). The cause lies in
one net. ``clock_trunk_entry``, from the trunk's entry buffer to its middle
buffer, is routed as one straight M6 run of 140.8 um with 10.5 fF of coupling.
Sign-off's extractor gives that run as one resistor of 1,673 ohm, splits its
ground capacitance between the two ends and puts all of its coupling on the
far end. The flow's extractor cuts the same run into 34 pieces of 49 ohm and
spreads the capacitance along them. The totals agree (1,853 and 1,859 ohm,
20.8 and 22.9 fF), but the wire's Elmore delay is 20.6 ps in the flow's
parasitics and 29.8 ps in sign-off's. Both read the same via resistances
(17.2, 11.8, 8.2 and 6.3 ohm a cut on V1 to V3, V4 and V5, V6 and V7, and V8),
each ECO round writes its database after its last extraction, and the kit's
extraction rules hold one corner, so none of these adds to the gap. Run 024
gives the figures.

The lumping sits inside sign-off's extractor, which the project cannot
change, so release 2.1 keeps the margin. The last ECO round gives the
crossing capture pins 11.0 ps more hold uncertainty (``ECO_CROSSING_GAP``),
the hold that the gap took from the worst crossing on release 2.0's layout,
in place of release 2.0's 10 ps. The links between trees need no such
margin, because their lock-up latches give them half a scan period.

Floorplan, Vt plan and ECO rounds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 has release 2.0's floorplan: the fixed die and core boxes, the
macro origins, the pins and pin order, the power grid and feed points, the
lane regions, the clock trees and the release 1.2 spare islands placed with
the design before detailed placement. ``make chains-floorplan`` holds it to
release 1.0's final layout. The Vt plan is release 2.0's (1.25 GHz grade,
Vt plan), and the 16 lock-up latches are RVT. We expect the SLVT share near
release 2.0's 5.69%.

Release 2.1 has its own flow settings (``flow/config_1250_chains.mk``) on top
of the grade's. They name its stitch script and chain bounds, turn on the
functional ECO round's removal of lane-input delay cells that the extracted
wires no longer need, and set the crossing margin. These steps used to key on
the SDC file's name, which left the clean-up out of release 2.0. They are
now settings (``ECO_FUNC_LANE_INPUTS`` and ``ECO_SHIFT_REALIGN``), off unless
a config turns them on and stamped into the route stage. Releases 1.0 to 2.0
keep what they built: the base grade has both on, release 2.0 the clock
realignment only.

Global route
~~~~~~~~~~~~

Release 2.0's global route ended with 26 gcell edges one track over their
derated capacity (M2 6, M4 14, M6 6), which detailed routing cleared. They
sat in two kinds of place. Sixteen lay over the top of the abutted bank 1 and
bank 2 SRAMs, under a cluster of bank 2 and bank 3 registers at 73 to 84%
density against the placer's 70%. Nine lay at the top corners of SRAM pin
edges (banks 2, 4, 5 and 6), where the top pins (``addr_in``, ``we_in``,
``ce_in``, ``clk``) sit and where, below the SRAM tops, only M6 runs east and
west. The channels between facing pin edges are 23.5 um wide and fill with
each bank's SRAM interface logic, so the rest of a bank's logic is placed
above the row, for banks 2, 3, 5 and 6 24 to 63 um west of their own SRAM's
pins. Their address and control nets, 33 of them, then run east along the
row's top edge through the only room there is. Router options and layer
adjustments did not clear the edges, and moving cells only in detailed
placement moved them elsewhere.

Release 2.1 therefore keeps the global placer's density at 40% in a 9 um
band over the whole SRAM row, up to the queue, which covers the measured
cluster (42.75 to 50.73 um), and in a 6 x 20 um strip beside the top of each
pin edge (``flow/sram_row_top.tcl``). The blockages steer global placement
only and are taken out after it, so legalization, the tree and repair still
use those rows and no DEF carries them. The route stage then starts detailed
routing only from a global route with no gcell over its capacity
(``flow/grt_overflow.tcl``), a gate that release 2.0's global route fails.
Narrower bands over the abutted pairs alone left one or two edges, and the
result moves with any change of placement, so the band covers the whole row.
Run 025 gives the figures.

Two more placement rules came with the band:

- Every signal port that meets logic has a BUFx2 of its own, kept from
  repair (``flow/port_buffers.tcl``, 161 ports). Sign-off wants a buffer at
  each port that switches, and whether repair leaves one there depends on
  placement: the first layouts of release 2.1 had none at ``scan_out[2]``
  and then at ``res_ready``. The clocks have their trees, the lane inputs
  their hold delay cells and ``scan_en`` its buffer tree.
- The spare islands are fixed, and the top edge between the lane 0 and lane
  1 islands lies just beyond the spares' 55 um reach from every island. The
  band pushed a bank 2 register there (55.3 um), so the rows where no
  island's center is within 53 um are blocked before legalization
  (``flow/spare_reach.tcl``). Release 2.0 had no register there by chance
  (51.3 um at most).

RTL freeze
----------

The RTL is frozen from run 005, and the outline with it. From now on an RTL
change needs a reason from a report, a review or a failing test, and its
commit names that reason.

The RTL never assigns through a variable indexed part-select on the left,
because the netlist form that Yosys writes for it is mis-simulated by
Verilator 5.046 (run 003). ``scripts/lint_rtl.py`` rejects such an assignment.

Verification
------------

This specification and a Python reference model come before the RTL. The
model works from the lane words to the result records without cycle timing and
gives the testbench its expected records.

Two Murphi models are checked before the bank and aligner RTL, at the smallest
size at which requests collide. ``make model`` runs them.

- The bank model follows one bank cycle by cycle, with its SRAM, word-valid map
  and pending write, and only the stalls and forwarding stated here. It checks
  that each count equals the activations sent since the last clear, that no
  old count returns after a refresh, that operations act in order, and that the
  pipeline cannot deadlock.
- The alignment model covers the lanes' messages (words, markers, idles,
  overflow marks), with skew, hold window and marker spacing scaled down in the
  same ratio. A message that a state does not expect is an error. It checks
  that a confirmed lock never pairs words from different slots and that the
  search always ends in lock while the link meets its requirements.

Each counterexample becomes a testbench run. A model that runs past five
minutes is cut down, and what it leaves out is recorded with the model.

Testbench
~~~~~~~~~

The self-checking top-level testbench is written from this specification and
the interface by someone other than the RTL's author. Each run reads its case
from ``tests/cases`` (release 1.0) or ``tests/cases_1v1`` (release 1.1, the
patched bench), which ``model/gen_cases.py`` writes from the reference model
with each release's loss-of-lock count. Sign-off takes twelve runs at most, so
``make eco-bench-rates`` runs the eleven released runs of release 1.1 once more
at +300 ppm and at -300 ppm, each with its skew stretched to 8 words; all 22
pass, and the same sweep fails on a copy of the RTL that drops lock after 2
cycles. Records near a disruption may pass or be lost, but never misassembled,
and the bench checks every one that passes against its fail tag.

=================  ====================================================================
Run                Contents
=================  ====================================================================
test=workload      sustained traffic over all banks at +300 ppm, up to 8 words of skew
                   and jitter, 2,048-word marker spacing. It prints ``records_per_us``
                   and gives the activity for power
test=samebank      every record to one bank at +300 ppm over three marker periods
test=skew_slow     every lane at -300 ppm with its own phase, up to 8 words of skew,
                   jitter and ``SELECT`` fields over 9
test=rows          back-to-back activations on one row and one SRAM word, rows 0 to 3
                   and 1020 to 1023 with wrap-around bait, scrambler selects and masks,
                   and the latency of a lone fail capture
test=saturate      65,545 activations of one row, ``THRESH`` near its limit, and records
                   through the queue with every data bit at both values
test=drops         every fail capture flagged, with ``res_ready`` gaps that fill the
                   queue and with a random ready, drops counted
test=ordering      each case of the interface's ordering table, with records in flight
test=reset_lane    each lane reset alone in mid-traffic at its minimum length, swept
                   over the rxclk and clk_core cycles, all four together, and lane
                   resets during the search and during provisional lock
test=reset_core    the core reset alone and with all lane resets at the minimum length,
                   swept over the cycles, with a word and ``res_ready`` in the first
                   cycle after the release
test=align         markers at the 64-word minimum with lane 1 eight words ahead, a
                   search started inside the skew window, corrupted markers in lock and
                   provisional lock, and control flags that disagree
test=lanes         a forced overflow, the overflow count across a later lane reset, a
                   recovered clock paused for 100 words without a reset, a lane reset
                   while its clock is stopped, one overflow event on every lane, and a
                   last part with ``test_mode`` high and ``scan_clk`` at every root
test=pause         release 1.1 only: the last lane's recovered clock stopped for two
                   words and later for one word in mid-traffic, each lost lock counted
                   once and every record checked exactly
=================  ====================================================================

The case ``tests/cases/bad_count`` holds a wrong expected count, and the bench
must fail on it (``make sim-tb TB_TEST=bad_count``).

In run 007 every run passes on the RTL, with 100% of lines and branches
covered and all 30 mutants caught, the 20 control mutants among them. All 11
runs also pass on the synthesized and on the final netlist, each from three
random start states and from all ones. In run 005 test=lanes had failed on the
final netlist in its ``scan_clk`` part, where a fail capture reached the port
20 ``scan_clk`` cycles after its lane words against the 14 that the bench
allowed then. The bench of release 1.0 allows 14 to 22, for the words that
each buffer brings over from the functional clocks. At 8 words of skew the
fractional phase between two recovered clocks can bring one more, and
test=lanes at -300 ppm then measured 23 on both releases' RTL, so the bench of
release 1.1 allows 14 to 23.

Project checks
~~~~~~~~~~~~~~

Our own scripts cover the targets that the sign-off command does not measure.
``make checks`` runs them on the final layout, and each one fails on its
faulty input in ``tests/cases``. All of them pass on the layout of run 009,
which is the layout of run 007.

=================  ====================================================================
Check              Definition
=================  ====================================================================
clock insertion    the late arrival, with the 5% derate, at every register and SRAM
                   clock pin of a clock, in both modes at SS and FF. Clock gates are
                   not sinks. The limit is 350 ps
clock skew         the spread of those late arrivals over one clock's sinks. The limit
                   is 80 ps
Gray delay         the data arrival at the first stage's D minus the source clock's
                   latency, late, for each bit of each Gray bus. The limit is 500 ps
Gray spread        the spread of the late data arrivals over the bits of one bus, with
                   the source latency included. The limit is 200 ps. Both Gray figures
                   are taken at SS and FF
SLVT share         SLVT cells over all standard cells, by count, without fill, decap,
                   taps and macros. The limit is 32%
outline            4:1 within one site in width or one row in height, 54% within one
                   point at the floorplan, and a die at least 85 um tall
scan shift         a shift through every chain of the final netlist in the simulator
four-state         no control output unknown after reset, and ``res_data`` known while
                   ``res_valid`` is high, checked from the fifth core edge after reset
fail latency       core cycles from the last lane buffer read of an isolated fail
                   capture to the edge that samples its record at the port, in an RTL
                   run of test=rows. The limit is 14
timing models      the main arcs of each hand-off model against flat timing of the
                   layout at its corner and mode, within 5 ps or 5% (integration notes,
                   Timing models)
abstract           the LEF's size, pins and obstructions against the final DEF
hand-off SDC       worst setup and hold slack of each mode at SS and FF, read back in
                   plain STA on the hand-off views, within 18.8 ps of sign-off's. It
                   runs after the sign-off command
=================  ====================================================================

The floorplan and scan checker also holds the placed design to the macro,
pin, layer and chain rules above in every landing.
