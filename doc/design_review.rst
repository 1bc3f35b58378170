Mannheim-RHA design review
==========================

Before design work the plan was reviewed by engineers who had no part in it
and who had only the requirements and the plan. They worked concrete cases
through it and reported the faults that they could show. Rows R1 to R12 come
from that review. Rows S1 to S3 come from a second review of the changed
plan, and each of them held for it. Row C1 lists the cases that the release
1.3 change (the queue occupancy in status records) must get right, written
down with its definition before the RTL patch. Every fix is now part of Mannheim-RHA
specification, and the last column names the testbench run or layout report
that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - Row
     - Failing case
     - Severity
     - Fix, or why none
     - Covered by
   * - R1
     - Lane 3 lags by 6 words and the search starts between the copies of
       marker k, or one lane's marker k is corrupted. The other lanes hold
       marker k for a whole period, overflow, and lock it against marker
       k+1. All later records pair unrelated words.
     - serious
     - A held marker is dropped at the end of its 25th core cycle at the
       head (8 words of skew and the synchronizer spread). Four aligned
       markers give provisional lock, and records pass only after the next
       group is aligned too.
     - test=align (search started inside the skew window, corrupted markers
       in lock and in provisional lock), Murphi alignment model
   * - R2
     - Every record goes to one bank at +300 ppm. The bank takes 531.25 M
       operations/s against 531.41 M records/s, the backlog grows by one
       word in 3,333, and the earliest lane overflows while the aligner
       stays locked on slipped lanes.
     - serious
     - The link sends a marker at least every 2,048 words, which frees a
       bank slot more often than the deficit needs. A full buffer marks the
       next entry, and reading it drops lock. Lanes at different rates are
       outside the specification and end in drop and relock.
     - test=samebank (one bank at +300 ppm over three marker periods),
       test=lanes (forced overflow, no misassembled record passes)
   * - R3
     - Every fail capture is flagged. Each record needs a queue write and a
       read, 1.0003 accesses per cycle at +300 ppm, so records are dropped
       and a backlog after a ``res_ready`` gap never drains.
     - serious
     - A record goes straight into the output skid buffer while the FIFO and
       queue are empty. The queue alternates reads and writes. A backlog
       drains at about 0.1 M records/s in this traffic, which the
       specification states.
     - test=drops (every fail capture flagged, with and without
       ``res_ready`` gaps that fill the queue), test=workload
   * - R4
     - Counted from the lane buffer read, the fail-capture path took 14
       cycles, and a bank slot wait made 15.
     - serious
     - The empty-queue bypass saves the queue write and read, and the record
       is at the port in cycle 11, three inside the limit.
     - test=rows (a lone fail capture, 15 core cycles pin to pin and 11 of
       them from the buffer read in run 005), the front-end and core unit
       testbenches (3 and 8 cycles)
   * - R5
     - Four skid entries match a four-cycle credit loop, and placed wire
       stages make it six, so a lane streams about 0.67 words per cycle.
     - minor
     - The loop has four registers. Each skid slice holds 8 words (a head
       register and 7 entries) with 8 credits, so 4 credits are spare for
       wire stages on the far lanes.
     - test=workload (531.1 records/us at +300 ppm in run 005),
       test=skew_slow
   * - R6
     - Lane 1's skid slice is full with no credits when ``lane1_rst_n``
       pulses. The lane reloads its credits and the stale words return more,
       so the lane holds extra credits for good and later words are lost
       uncounted.
     - serious
     - The lane's core-side reset clears the read side, the lane output
       register, the skid slice, the credit counter and the overflow event
       detector together. The aligner drops lock while a lane is in reset.
     - test=reset_lane (lane resets swept over the rxclk and clk_core
       cycles, during the search and during provisional lock), the lane's
       credit-count assertion
   * - R7
     - rxclk2 stops with both pointers at 13 and ``lane2_rst_n`` pulses.
       Only the core side clears, and the restarted clock jumps the write
       pointer from 13 to 0, so the core reads 51 phantom words.
     - serious
     - The two asynchronously cleared stages of the rxclkN reset
       synchronizer keep a reset that comes while the clock is stopped. The
       lane's core side stays in reset until the running flag shows that
       the rxclkN side has left reset with its clock running.
     - test=lanes (lane reset while its clock is stopped)
   * - R8
     - After an odd number of overflows the toggle is 1. A lane reset clears
       the source but not the receiver, which counts one overflow more.
     - minor
     - The receiver's edge detector follows the synchronized toggle during
       the lane's reset, and no event counts while the lane is in reset.
     - test=lanes (overflow count across a later lane reset, one overflow
       event on every lane counted exactly)
   * - R9
     - Data may change 100 ps after rxclkN at the pin. A 350 ps lane tree
       needs about 313 ps of delay on each of 132 bits, about 1,050 cells
       that the plan did not carry.
     - serious
     - 350 ps is a budget that no clock may exceed. Lane trees stay near
       120 ps, which leaves one or two delay cells a bit, now in the size
       budget. Falling-edge capture is the fallback.
     - run 005 (lane trees 120 to 124 ps mean at SS, lane input hold met
       at FF), clock report (``make check-clocks``)
   * - R10
     - ``scan_clk`` travels about 340 um to lane 3's mux and then through a
       lane tree, 505 to 565 ps with a 350 ps tree, and 155 to 215 ps of
       spread against the core.
     - serious
     - ``scan_clk`` runs on M7, lane trees stay short, and the branches to
       the nearer lanes carry delay so that the skew over all registers
       stays inside 80 ps. Lane 3's branch is checked first.
     - run 005 (``scan_clk`` 244 ps mean at SS in shift mode), clock report
       in shift mode (228 to 294 ps, skew 65 ps at SS)
   * - R11
     - A trunk of 140 to 190 ps, the mux, a buffer and an ICGx1 driving 33
       flops give 355 to 420 ps at the east end of clk_core. An ICGx1 on a
       128-bit register takes 390 ps alone.
     - serious
     - A strong ICG (ICGx4) in the wrapper, about 32 flops a gate, and a
       trunk on M6 and M7 of at most 150 ps.
     - run 005 (clk_core 240 ps mean at SS, worst skew 51 ps), clock report
       (219 to 285 ps, skew 65 ps at SS)
   * - R12
     - Adding the full tree depth to the 470 ps output budget left the port
       4 to 55 ps short.
     - minor
     - No change to the budget. The port budgets count from the mean clock
       arrival, so the depth cancels. The ``res_`` registers sit by their
       pins, drive them directly and are clocked close to that mean.
     - run 005 (``res_`` registers within 22 ps of the mean arrival, output
       setup +219 ps at SS, output hold met at FF)
   * - S1
     - Asserting one lane's reset fed an asynchronous signal into running
       core logic. The reset synchronizer's output asserted asynchronously
       into registers that take reset as data.
     - serious
     - The reset synchronizer ends in a flop without a reset, so each
       domain's reset is asserted and released on its own edges. The lane's
       core side drops lock and makes its last read before a cleared write
       pointer could reach it.
     - test=reset_lane, test=reset_core (each reset swept over the cycles
       of every clock it clears)
   * - S2
     - Markers every 12 words with lane 1 ahead by 8 put lane 1's marker k+1
       4 words after lane 0's marker k, inside the hold window. The next
       group is displaced by the same period, so the wrong lock is
       confirmed.
     - serious
     - The link must space markers at least 64 words apart, more than three
       times the 20 words of skew and hold window.
     - test=align (64-word spacing), Murphi alignment model
   * - S3
     - A recovered clock that pauses without a lane reset misassembles
       records until the next marker group.
     - serious
     - Lock drops when one lane stays empty for 32 core cycles while another
       holds words (release 1.0). Release 1.1 drops it after 3 cycles, the
       smallest count that no running lane reaches, so a stop of two words or
       more on the last lane is caught. A one-word stop in some phases, and a
       stop shorter than a leading lane's lead plus two words, are still left
       to the next idle or marker slot, as the interface states.
     - test=lanes (a recovered clock paused for 100 words without a
       reset); test=pause in release 1.1 (a two-word and a one-word stop),
       which fails on release 1.0
   * - C1
     - A status record is built in a cycle with a queue write, with a queue
       read, with a FIFO push beside a queue write, with the queue full, or
       is itself dropped. The queue has one port, so a write and a read never
       meet in one cycle.
     - minor
     - The field is the queue count register in the build cycle, before that
       cycle's write or read. A write in the build cycle is counted by the
       next record, a read is still counted, the FIFO and the skid buffer are
       left out, a full queue reads 256, and a dropped status record's
       occupancy is lost while the next status record counts the drop.
     - collector unit bench (``make metal-unit``, each case counted);
       test=saturate and test=drops of the release 1.3 bench, which fail on
       release 1.2's RTL and final netlist
