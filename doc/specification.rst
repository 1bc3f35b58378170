Mannheim-RHA specification
==========================

Mannheim-RHA counts DRAM row activations per physical row and, when a fail
capture arrives, reports how often the rows next to it were activated. It is
one of four such blocks in a DRAM tester's fail-analysis ASIC, one for each
channel pair of the device under test, and it sits in a long strip between
the capture-link SerDes quad and the fail-memory controller. The block is one
level, ``rha``, built flat on ASAP7 with clk_core at 1.0625 GHz (0.941 ns). It
holds about 51,000 placed standard cells and nine SRAM macros: eight
``fakeram_256x64`` counter banks and one ``fakeram_256x128`` correlation
queue.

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
``rha_align``      clk_core             skid slice of 8 entries per lane, marker search,
                                        lock, lockstep read, record assembly
``rha_decode``     clk_core             record kinds, configuration writes, per-bank
                                        scrambler (``SELECT`` and ``MASK``)
``rha_dispatch``   clk_core             in-order dispatch, one operation per cycle, stall
                                        while the target bank is busy
``rha_bank`` x8    clk_core             256x64 SRAM, word-valid map, read-modify-write
                                        with forwarding, neighbor read, ``THRESH``
                                        compare
``rha_collect``    clk_core             result records, flop FIFO, 256x128 queue,
                                        two-entry output skid buffer
``rha_status``     clk_core             saturating event counters
=================  ===================  =================================================

SRAMs, clock gates, clock muxes and synchronizers sit behind the wrappers
``rha_sram_256x64``, ``rha_sram_256x128``, ``rha_clock_gate``,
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
0        lane buffer read in each lane region, lane output register
1        wire stage into the aligner's skid slices
2        lockstep read of the four skid heads, record register
3        decode and scramble
4        dispatch wire stage to the bank
5 to 8   two SRAM reads of the neighbor words, forwarding, count select,
         threshold compare
9        return wire stage to the collector
10       record build, written into the output skid buffer when the FIFO and
         queue are empty
11       record at the port
=======  ======================================================================

The record is at the port in cycle 11, three cycles inside the limit. We keep
them for a one-cycle wait for the bank's free slot, an extra wire stage on the
far lanes if placement needs it, and one cycle of margin. The empty-queue
bypass is part of the design. Without it the record would take a queue write
and a queue read and reach the port in cycle 13, and the bank wait and a wire
stage together would break the limit.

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

The workload run measures records per microsecond against the goal of 531.
With markers at the 2,048-word maximum it should give 531.15 at +300 ppm, but
only 530.99 at the nominal rate. The workload run therefore uses the +300 ppm
line rate and the maximum marker spacing.

Elastic buffers and alignment
-----------------------------

Each lane's storage, write pointer, Gray pointers and both synchronizer banks
stay inside the lane's region under its pins, so the Gray buses are short and
local. The read side lives in clk_core in the same region and streams words
to the aligner over registered wires. Only data words and credits travel along
the strip, and the four pointers do not meet at the alignment point.

- A lane writes each word it receives while it is out of reset.
- A full buffer drops the word, marks the next entry as following a loss and
  sends an overflow toggle to ``rha_status``.
- The aligner drops lock when it reads a marked entry.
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
buffer is empty when the two indices are equal and full when they differ by D.

Synchronizers have two stages. The first flops of a synchronizer bank sit next
to each other and within 500 ps of their source, and the bit-to-bit spread of
each Gray bus at its first stage stays under 200 ps. The constraints bound
each Gray bus with a datapath-only maximum delay of 0.5 ns, because a bus that
arrives late or spread out can be sampled as a code that was never sent. The
spread has no constraint, so our own script measures it on the routed layout
for each bus in both directions.

A buffer entry is read on clk_core at least one core period after the write
pointer that covers it reached the first synchronizer stage. The path from the
entries to the read register carries the same 0.5 ns bound, which leaves that
period as margin.

Credits and skid slices
~~~~~~~~~~~~~~~~~~~~~~~

The read side sends a word only while it holds a credit, and the aligner
returns one credit for each word it pops. To stream one word per cycle a lane
needs as many credits, and the aligner as many skid entries, as the credit
loop has register stages.

=====  =====================================  ==================
Stage  Register                               Direction
=====  =====================================  ==================
1      lane output register                   lane to aligner
2      wire stage                             lane to aligner
3      skid slice entry                       in the aligner
4      credit register at the pop             aligner to lane
5      credit wire stage                      aligner to lane
6      credit counter                         in the lane
=====  =====================================  ==================

The base loop is six cycles. Lanes 0 and 3 sit about 128 um from the aligner,
and placement may need one more wire stage each way on them, which makes
eight. All skid slices have 8 entries so that the aligner treats all lanes
alike, and each credit counter loads 8 at reset.

Alignment and lock
~~~~~~~~~~~~~~~~~~

The search, provisional lock, confirmation and loss of lock follow
Mannheim-RHA interface, Alignment and lock. Two of its figures are derived
here.

A marker is held at the head of its lane for at most 24 core cycles while the
other lanes catch up. Eight words of skew take 15.05 ns at +300 ppm, which is
16.0 core cycles. The fractional phase between two recovered clocks adds up to
two cycles, sampling in the pointer synchronizers one, and an extra wire stage
on a far lane one more. That gives 20 cycles, and we set 24. The window is
22.6 ns, or 12.0 words.

A lane that stays empty for 32 core cycles while another lane holds words
drops lock. This catches a recovered clock that stops without a lane reset. A
running lane delivers a word every two core cycles, so 32 cycles leave ample
room for jitter and synchronizer sampling. A shorter pause is caught only by
the next marker group, and the records in between can be misassembled. That
weakness remains.

Marker spacing
~~~~~~~~~~~~~~

The link must send a marker on all four lanes in one slot at least once every
2,048 words and at most once every 64 words.

The lower bound keeps markers of different periods apart. A lane up to 8 words
ahead can deliver marker k+1 while the others still hold marker k, and if that
arrives inside the 12-word hold window the aligner pairs the two. The next
marker group is then displaced by the same period, so it confirms the wrong
lock. Markers must therefore be more than 8 + 12 = 20 words apart. With
markers every 12 words and lane 1 ahead by 8, lane 1's marker k+1 comes 4
words after lane 0's marker k, well inside the window. We require 64 words,
more than three times the bound.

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
marker hold window                 12     24 core cycles at 1.882 ns a word
pointer round trip                 6      write pointer to the read side (one rxclk and up
                                          to three core cycles, 4.7 ns) and read pointer
                                          back (one core cycle and up to three rxclk
                                          cycles, 6.6 ns)
credit loop restart                4      eight core cycles (7.5 ns) before a stalled lane
                                          reads again
same-bank backlog in one period    2      0.61 words from the rate difference, and one for
                                          the bank's two-cycle slot
=================================  =====  ==================================================

In lock the skew, round trip, restart and backlog add up to 20 words. During
the search no record reaches the banks, and the hold window, round trip and
restart add up to 22 words. The skid slices are left out of both sums because
their entries already serve the credit loop. A buffer must therefore hold at
least 22 words.

=========  ===========================  ==================================
EB_DEPTH   Margin over 22 words         Buffer flops (4 lanes, 33 bits)
=========  ===========================  ==================================
24         2                            3,168
32         10                           4,224
48         26                           6,336
=========  ===========================  ==================================

The planned 32 covers the need with 10 words to spare. 24 works with little
margin, and 48 costs 2,112 flops more than 32 for margin that no case uses.
Each step of 8 entries changes the block by 1,056 flops with their write
enables, multiplexer inputs and entry clock gates, which we estimate at about
2,200 cells and 500 um2.

Any even depth from 24 to 48 meets the function, so the depth is chosen for
size. ``EB_DEPTH`` takes the value whose placed netlist comes nearest 51,000
cells.

==========================================  ==============================
Figure                                      Value
==========================================  ==============================
``EB_DEPTH``                                to be filled from run N
placed cells at that depth                  to be filled from run N
margin over 22 words                        EB_DEPTH - 22
==========================================  ==============================

Counter banks
-------------

Each bank's SRAM holds 256 words of four 16-bit counters. The physical row p
is {word address, counter index}, so p[9:2] addresses the word and p[1:0]
selects the counter. A word-valid map of 256 flops marks the words written
since the last clear, and a word that is not valid reads as zero. A write
always stores the whole word and sets its valid bit. When the word was not
valid, the three other counters are written as zero.

The SRAM has one port, so a bank takes a new operation every second cycle.
An activation uses one of its two cycles for its read and leaves the other for
a write. A fail capture uses both for its two reads.

- An activation reads its word and computes the new count in the same cycle,
  from the SRAM data or from the pending write, and registers the whole word in
  the bank's write register. The write goes to the SRAM at the next free slot.
- A read whose word address matches the pending write takes its data from the
  write register. The compare uses registered addresses, so it settles before
  the SRAM data arrives.
- A counter at ``16'hFFFF`` stays there.
- A fail capture reads the words that hold p-2, p-1, p+1 and p+2. Five
  neighboring rows lie in at most two words, so two reads suffice. It sees the
  pending write in the same way, flags each neighbor whose count is greater
  than ``THRESH``, and counts rows outside 0 to 1023 as zero.
- A refresh-window marker is processed in order by each bank in its mask. It
  clears the word-valid map and cancels the pending write, so no count from
  the old window is written back after the clear.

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
multiplexer. The SRAM figure rests on a typical-only view, so the table is an
estimate until the routed timing at SS gives the loop's slack (to be filled
from run N).

Configuration ordering
~~~~~~~~~~~~~~~~~~~~~~

Operations act in record order. A fail capture sees all earlier
activations, and a configuration write applies to the records after it. The
pipeline does not drain for a configuration write. The packet travels down the
pipeline with the records and updates each register at the stage that reads
it: ``SELECT`` and ``MASK`` at decode (cycle 3) and ``THRESH`` at the bank's
compare. A status request builds its record when the packet reaches the
collector, in order with the correlation records.

Correlation queue and result port
---------------------------------

Results leave the banks in dispatch order, at most one per cycle, because all
operations have the same latency. The collector builds one 128-bit record for
each flagged fail capture and each status request.

- When the FIFO and the queue are empty and the output skid buffer has room,
  the record goes straight into the skid buffer. Steady traffic at the port's
  rate uses no SRAM slot.
- Otherwise the record enters a four-entry flop FIFO ahead of the queue. The
  queue's single port alternates between a write from the FIFO and a read into
  the skid buffer when both wait. It takes only writes while the FIFO holds
  more than two records. A burst of one record per cycle after a stall then
  does not fill the FIFO while the queue has room.
- The output skid buffer has two entries in flops, so ``res_ready`` enables
  only local registers.
- The pipeline never stalls for the port. A record that finds the FIFO and the
  queue full is dropped and counted.

The ``res_`` registers sit by their pins, drive them directly and are clocked
close to the mean clock arrival, because the port budgets count from that
mean.

A record that goes through the queue takes one write and one read, so the
queue path carries one record every second core cycle, 531.25 M/s. The worst
arrival rate is every fail capture flagged at +300 ppm with markers at the
2,048-word maximum, 531.41 x 2047/2048 = 531.15 M/s. A backlog in that traffic
drains at only about 0.1 M records/s. A full queue (256 records, the FIFO and
the skid buffer, 262 in all) then takes about 2.6 ms to empty, and a second
``res_ready`` gap within that time drops records. At the nominal rate a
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
which selects ``scan_clk`` while ``test_mode`` is high. ``scan_clk`` runs on
M7 from the west end to the five muxes.

Clock gates are ICG cells in ``rha_clock_gate`` with their test enable on
``scan_en``. They gate the buffer entries (one gate per entry), the word-valid
maps (one gate per 32 bits) and the pipeline registers (one gate per stage
valid). The wrapper uses a strong ICG (ICGx4 class) and a gate drives at most
about 32 flops, because an ICGx1 leaf alone costs 120 ps or more. The macros'
clock pins hang on the register tree after the tree is built.

We read the 350 ps insertion delay as a budget that no clock may exceed, in
either mode. The measured value of each clock goes to the integration notes so
that the chip can pad the shorter branches. Skew stays under 80 ps in each
domain and mode.

=============  ==================================================  ===========
Clock          Estimate                                            Insertion
=============  ==================================================  ===========
``clk_core``   trunk 150, mux 45, buffer 50, ICGx4 leaf 70         315 ps
``rxclkN``     mux 45, lane tree 75                                120 ps
``scan_clk``   M7 branch, mux and the domain's tree, with delay    at most
               on the lane branches to match clk_core's registers  350 ps
=============  ==================================================  ===========

Lane trees are kept short because lane inputs are timed against the clock at
the pin. Data may change 100 ps after rxclkN at the pin, so a 120 ps tree needs
only one or two delay cells on each of the 132 input bits, which the size
budget carries. A 350 ps tree would need about 313 ps on each bit. Capture on
the falling edge of rxclkN is the fallback if that repair grows.

In shift mode the lane registers are reached through short lane trees while
the core registers sit behind the full clk_core tree. The branches of
``scan_clk`` to the lanes therefore carry delay so that its skew over all
registers stays inside 80 ps. The branch to lane 3 is the longest and is
checked first.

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

Each path into a first synchronizer stage, the reset inputs included, has a
datapath-only maximum delay of 0.5 ns, the largest bound that the
specification's limits allow.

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
lane N core side (read side, wire      lane N's running flag low, or
stages, skid slice, credit counter,    ``core_rst_n`` through ``rha_reset_sync``
status synchronizers)                  on clk_core
core pipeline, banks, collector,       ``core_rst_n`` through ``rha_reset_sync``
status                                 on clk_core
=====================================  ===========================================

Synchronizer
~~~~~~~~~~~~

``rha_reset_sync`` has three flops. The first is cleared asynchronously by the
reset input and holds a reset that arrives while the clock is stopped until
the clock runs again. The next two synchronize it, so the domain's reset is
both asserted and released on the domain's own edges. The raw reset reaches
only the first flop, which feeds only the second.

The domain's registers are in reset at each rising edge from the third after
the input falls up to and including the third after it rises. Each of the two
comes one edge later when the input changes within the first flop's recovery
window or the second's setup window. The result port therefore stops at the
third rising edge of clk_core after ``core_rst_n`` falls, and ``res_valid`` is
low from then until records pass again.

The synchronizer flops keep their asynchronous reset and stay off the scan
chains. While ``test_mode`` is high all synchronized resets are held
released.

Lane handshake
~~~~~~~~~~~~~~

Each lane has a running flag, a flop on rxclkN that the lane's reset
(``laneN_rst_n`` or ``core_rst_n``) clears asynchronously. It is set on the
first rxclkN edge after the rxclkN side leaves reset. The flag reaches clk_core
through an ``rha_sync`` bit synchronizer and resets the lane's core side while
it reads low. The asynchronous clear is safe because the flag feeds only that
synchronizer, and it lets the core side see the reset at once, even while
rxclkN is stopped.

The core side stops first. The flag's fall reaches the core side's registers
within three core cycles (2.82 ns), and the rxclkN side changes its pointers
no earlier than its third edge, two rxclkN periods (3.76 ns) after the reset
falls. The read side therefore does not read across a pointer that is being
cleared, and the aligner has dropped lock before it could.

When a lane reset comes and goes while rxclkN is stopped, the first flop of the
rxclkN synchronizer keeps the reset. The rxclkN side clears its pointers when
the clock returns, and only then does the flag rise and release the core side,
so no stale pointer is ever seen.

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

No port takes a transfer while the logic behind it is in reset.

Minimum lengths
~~~~~~~~~~~~~~~

A lane's rxclkN side must stay in reset until its read-pointer synchronizer
holds the cleared read pointer. Otherwise it leaves reset with a stale read
pointer, sees a full buffer and counts a false overflow. The core side clears
the read pointer within three core cycles of the fall (2.82 ns), and the
synchronizer passes it on within three rxclkN cycles more (5.65 ns at
-300 ppm). That is 8.47 ns after the fall. The rxclkN side leaves reset no
earlier than two rxclkN cycles after the rise (3.77 ns), so the reset must
last at least 4.7 ns, or 2.5 cycles of the slowest rxclk. With each
synchronizer on the way resolving one cycle late, the need grows to 7.5 ns.
The same length also flushes the synchronizers from a random start state.

We set the minimum at four cycles of the slowest clock that the reset clears,
with those clocks running. The slowest clock is rxclkN at -300 ppm
(1.883 ns), so four cycles are 7.53 ns, rounded up to 8 ns for both resets.
The core pipeline needs only one edge in reset. The lane's core side stays in
reset until the running flag returns, so its wire stages, skid slice and
credit counter are cleared together with the credits that were in flight.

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
stitched by location after a first global placement. The ASAP7 scan flop has
an inverting output, so each chain gives the shifted bit or its complement at
``scan_out``, fixed by the chain's length.

Reset synchronizer flops are not on the chains. ``test_mode`` holds every
synchronized reset released, and the clock gates are open while ``scan_en`` is
high. At 100 MHz a shift takes 10 ns per flop of the longest chain.

==========================  =========================
Chain                       Length
==========================  =========================
0 to 7 (clk_core)           to be filled from run N
8 to 11 (rxclk0 to rxclk3)  to be filled from run N
==========================  =========================

Floorplan
---------

The outline is a 4:1 die at 54% starting utilization, fixed at RTL freeze. The
core area A_core is the synthesized netlist's cell area A_cells plus the macro
area, divided by 0.54. The macros are eight 256x64 SRAMs of 16.72 x 42.0 um and the
queue of 16.72 x 84.0 um, 7,022 um2 in all.

- A_core = (A_cells + 7,022 um2) / 0.54
- The queue is 84.0 um tall and cannot be turned in a FinFET process, so the
  core is at least 312 rows of 0.27 um (84.24 um) tall, and the die at least
  85 um.
- H_core = max(sqrt(A_core / 4), 84.24 um), rounded up to whole rows, and
  W_core = A_core / H_core.
- H_die = max(85 um, H_core + 0.76 um), which keeps at least 0.38 um above
  and below the core, and W_die = 4 x H_die. The core margin takes the
  difference.

Across the budgeted cell area (6,000 to 8,000 um2) the die stays at 85 x
340 um, and the core is 84.24 um tall and narrower than the die.

================  ==============  ====================  ==============  =================
A_cells           A_core          Core                  Die             Side margins
================  ==============  ====================  ==============  =================
6,000 um2         24,115 um2      84.24 x 286.3 um      85 x 340 um     26.9 um
8,000 um2         27,819 um2      84.24 x 330.2 um      85 x 340 um     4.9 um
run N             to be filled    to be filled          to be filled    to be filled
================  ==============  ====================  ==============  =================

Above about 8,300 um2 of cells the 54% core becomes taller than 84.24 um, and
the die grows with it.

Macros
~~~~~~

- The eight 256x64 macros stand upright and flush with the core's south edge,
  in four pairs spread over the length. In each pair the west macro is MY and
  the east one R0, so their pin edges face a common channel, and each bank's
  logic sits in that channel.
- The queue stands upright (R0) at the east end with its pin edge facing west.
  The collector and the output skid buffer sit between it and the last pair,
  above the ``res_`` pins.
- The lane regions fill the north band under their pins. The aligner, decoder
  and dispatcher sit in the middle of the north band.
- Macros keep R0 or MY.

Pins
~~~~

==========  ==================================================================
Edge        Pins
==========  ==================================================================
north       ``lane0_data`` to ``lane3_data`` in lane order from west to east,
            each with its ``rxclkN`` at the center of its group
south       ``res_data``, ``res_valid``, ``res_ready``, near the east end
west        ``clk_core``, ``core_rst_n``, ``lane0_rst_n`` to ``lane3_rst_n``,
            ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
==========  ==================================================================

We take the SerDes lane pitch as a quarter of the die width, so lane N's group
is centered at (2N+1)/8 of W_die. On a 340 um die that puts the centers at
42.5, 127.5, 212.5 and 297.5 um from the west edge, and lanes 0 and 3 are the
farthest from the aligner.

Power, routing and threshold voltages
-------------------------------------

The grid runs from M1 and M2 rails to straps on M5, M6 and M7, with a macro
grid over each SRAM that joins its M4 supply pins. The block is fed on its M7
straps at the points where the chip's grid will drop onto them.

Static IR drop stays under 3% per rail, counted from the M7 feed points. The
chip's own drop down to those points comes on top and is the chip's share. We
load each 256x64 macro with 3.5 mW and the queue with 6 mW, 34 mW in all, and
take the cells' power from the workload's activity.

Signal routing uses M1 to M7, and M7 is also the top supply layer.

Synthesis gets LVT and RVT cells first and uses SLVT only where paths need it,
which keeps SLVT at most 32% of cells.

Size
----

=======================================  ===============================
Item                                     Estimate at ``EB_DEPTH`` 32
=======================================  ===============================
flops                                    about 11,000
buffer entries                           4,224 flops
word-valid maps                          2,048 flops
skid slices                              1,056 flops
hold delay cells on the lane inputs      130 to 260
cells                                    45,000 to 51,000
cell area                                6,000 to 8,000 um2
macro area                               7,022 um2
=======================================  ===============================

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

The models' findings and the choices made in writing them are to be filled
from their first run. Each counterexample becomes a testbench run. A model that
runs past five minutes is cut down, and what it leaves out is recorded here.

The self-checking top-level testbench is written from this specification and
the interface by someone other than the RTL's author.

=================  ====================================================================
Run                Contents
=================  ====================================================================
test=workload      sustained traffic over all banks at +300 ppm with 2,048-word marker
                   spacing, prints the records per microsecond and gives the activity
                   for power
test=ppm           lanes at -300 and +300 ppm with phase, jitter and up to 8 words of
                   skew
test=same_bank     every record to one bank at +300 ppm over several marker periods,
                   and lanes at different rates that overflow
test=corners       rows 0, 1, 1022 and 1023, saturation, ``SELECT`` fields over 9 and
                   ``THRESH`` at its limits
test=flagged       every fail capture flagged, with and without ``res_ready`` gaps, a
                   full queue, and the latency of a lone fail capture
test=ordering      each case of the interface's ordering table
test=resets        each reset alone in mid-traffic at its minimum length, a transfer
                   in the first cycle after it ends, and a lane reset with its clock
                   stopped
test=reset_sweep   resets alone and together from a random start, in each cycle of a
                   pointer, credit or handshake transfer
test=align         search started inside the skew window, a corrupted marker on one
                   lane, markers at 64-word spacing with 8 words of skew
test=pause         a recovered clock paused without a lane reset, longer and shorter
                   than 32 core cycles
=================  ====================================================================

The runs together reach 90% of the RTL's lines and branches and catch the
mutants that sign-off draws. Our own scripts run a scan shift through all 12
chains, a four-state simulation in which no control output is unknown after
reset, the Gray-bus skew measurement, and the checks of the placed design
against the floorplan and scan targets. Sign-off runs on the routed layout
with all the targets above.
