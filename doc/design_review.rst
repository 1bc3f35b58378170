Mannheim-RHA design review
==========================

Before design work the plan was reviewed by engineers who had no part in it
and who had only the requirements and the plan. They worked concrete cases
through it and reported the faults that they could show. Rows R1 to R12 come
from that review. Rows S1 to S3 come from a second review of the changed
plan, and each of them held for it. Row C1 lists the cases that the release
1.3 change (the queue occupancy in status records) must get right, written
down with its definition before the RTL patch. Every fix of these rows is now
part of Mannheim-RHA specification, and the last column names the testbench
run or layout report that shows it. Rows G1 to G9 are the failing cases of
the 1.25 GHz grade (release 2.0), found when the specification's figures were
derived again at 0.800 ns (Mannheim-RHA specification, 1.25 GHz grade), and
rows G10 and G11 the two that the grade's first sign-off found (run 021).
Rows B1 to B11 are the cases of release 2.1, the grade with balanced scan
chains. A review of the release 2.1 plan found B1 to B4, B6, B8, B9 and
B10. B5 and B7 are cases that the plan listed, and B11 came from the first
trial placement.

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
   * - G1
     - The throughput goal is set at the grade's nominal line rate, 625
       records/us. A correct design delivers 625.19 x 2047/2048 = 624.88 M
       records/s at +300 ppm with a marker every 2,048 words, and the bench
       reports 624.
     - serious
     - The goal is 624, the bench's figure rounded down, as 531 was at the
       base grade.
     - test=workload at the grade, ``bench_records_per_us`` 624 against
       the goal of 624 (runs 021 and 022)
   * - G2
     - rxclkN is timed at its nominal 1.600 ns. The bench drives the lanes
       at +300 ppm (1.59952 ns), faster than the timed period, so sign-off's
       power check fails and every rxclkN path is timed about 0.5 ps too
       kindly.
     - serious
     - The locked limits, the grade's constraints and its design
       description time the recovered clocks at 1.599 ns, +300 ppm rounded
       down to the picosecond, as the base grade's 1.881 ns.
     - sign-off's power and timing checks at 1.599 ns (runs 021 and 022)
   * - G3
     - The grade's synthesis has another cell area, and the base grade's
       floorplan sizes the core from the netlist's area. The core box and
       every macro move.
     - serious
     - The grade's outline and macro scripts take release 1.0's die and core
       boxes and macro origins as fixed figures.
     - ``make g1250-floorplan``: die, rows and macro places equal to
       release 1.0's (runs 020 and 022), and ``make g1250-floorplan-bad``
       fails on a copy with bank 3's SRAM moved one M4 pitch
   * - G4
     - Upsizing for the shorter cycle adds more than about 4% of cell area,
       and the fixed core no longer starts at 54% within one point.
     - serious
     - Synthesis stays within 6,000 to 6,490 um2 of cells on the fixed
       24,573.5 um2 core, against 6,245 um2 at release 1.0.
     - the outline check on the grade's synthesis, 6,333.8 um2 of cells
       and 54.35% on the fixed core (run 020)
   * - G5
     - The grade's layout, left on the default build folder, writes over
       release 1.0's final DEF and the power feed points that release 1.0's
       sign-off compares with its committed copy.
     - serious
     - The grade's synthesis, layout, hand-off views and checks have folders
       of their own, and nothing of the grade writes where a 1.x
       configuration reads.
     - ``make signoff`` in a clean clone with the 1.x DEFs byte-identical to
       those of their runs (run 022)
   * - G6
     - SLVT cells on the registers of the counter loop shorten their clock
       to output and eat the 3.3 ps of hold margin at FF that releases 1.0
       to 1.3 have.
     - serious
     - Hold is repaired at FF after every swap to SLVT, in both modes.
     - hold at FF, +3.0 ps in both modes with 46 SLVT registers (run 021,
       second sign-off)
   * - G7
     - Timed at 0.800 ns, the 1.3 layout misses setup by about 31 ps
       (+109.7 ps at 0.941 ns). The counter loop's time for select, forward
       and increment falls from about 515 to about 380 ps, and run 007 shows
       the loop only to at least -23.3 ps at the grade.
     - serious
     - The grade is synthesized and laid out against its own constraints.
       The loop stays one core cycle, because back-to-back activations to
       one row cannot be pipelined around it.
     - setup at SS in func mode, +53.9 ps, the bank loop at +48.1 ps in the
       flow's timer (run 021)
   * - G8
     - Falling-edge capture of the lane inputs, the base grade's fallback
       for lane input hold, puts the capture edge 0.5 ps before the latest
       lane data at 1.599 ns, where it was about 140 ps after it at
       1.881 ns.
     - minor
     - None at the grade. Lane input hold is met on the rising edge with
       delay cells, as in run 007.
     - lane input setup and hold at SS and FF in sign-off's slack check
       (run 021), lane inputs at +578.5 ps setup in the flow's timer
   * - G9
     - The bench cases were generated at the base grade's periods, with
       event times in ps. At the grade test=pause stops the clock for 2.35
       and 1.18 words in place of 2 and 1, the reset sweeps fall at other
       phases of the cycles, and the held backlog of test=drops ends
       elsewhere in the traffic. Runs can pass without covering their cases
       or fail on a correct design.
     - serious
     - The grade gets cases generated at 1.600 ns words and 0.800 ns core
       cycles, in a folder of its own.
     - the grade's bench on ``tests/cases_1250``, 12 runs passing on the
       RTL, the synthesis and the final netlist (sign-off's bench and
       gatesim, run 021)
   * - G10
     - A status record is built eight core cycles after its slot is read,
       with the lock-loss count of that cycle. The case generator's pause
       search has no distance rule from a status request, and at the grade's
       slower phase drift it put a clock pause on the slot after one, so
       test=pause failed on a correct design.
     - serious
     - The grade's generator keeps each pause 64 words or more after the
       last status request. At the base periods it writes release 1.3's
       cases unchanged.
     - test=pause on ``tests/cases_1250`` (run 021), and ``make test-model``
       (the committed cases equal the generator's)
   * - G11
     - In shift mode the lane-to-core crossings are timed for hold between
       the lane trees and the core tree. Sign-off's extraction reads the
       core trunk about 10 ps slower at FF than the flow's, so four
       ``wr_gray`` paths missed hold by up to 4.2 ps.
     - serious
     - A last ECO round on the routed database holds those capture pins
       10 ps further from hold and repairs them with delay cells.
     - hold at FF in shift mode, +3.0 ps (run 021, second sign-off)
   * - B1
     - A chain that ends in another tree breaks the scan pins' functional
       timing. The functional SDC times ``scan_out[0]`` on clk_core, so a
       chain 0 ending on rxclk0 flops is timed from rxclk0 to clk_core with
       a 1 ps setup requirement, about -330 ps at SS.
     - serious
     - Every chain begins and ends in its release 2.0 tree. The lane chains
       shorten and the core chains carry lane segments inside them.
     - sign-off's port timing in both modes and the hand-off SDC read-back
       (run 026); the scan check's first and last flop rule
   * - B2
     - A link between trees is a timed path in functional mode. The ASAP7
       scan flop's SI checks have no condition, so with ``scan_en`` at 0 an
       rxclk0 lock-up latch opening at 799.5 ps feeds a clk_core SI captured
       at 800 ps. Sign-off keeps a bound on every crossing, and release
       2.0's SDC cannot name latches that it does not have.
     - serious
     - Release 2.1 has its own functional SDC. Each of the 16 latches is
       named there, and its path to the next SI is bounded at 500 ps
       without clock latency with no hold check.
     - sign-off's sdc, constrained and exceptions checks (run 026); the
       SDC test in ``make test-model``
   * - B3
     - Sign-off's structure check refuses a latch that no ``[[allow]]``
       entry lists, and release 2.0's configuration has none.
     - serious
     - The stitcher names its latches ``scan_lockup_C_K``, and release
       2.1's configuration lists that pattern with its reason.
     - sign-off's structure check (run 026)
   * - B4
     - The route stage of every release stamps ``flow/eco.tcl``, the stitch
       hook comes from ``flow/config.mk``, which the grade's config
       includes, and a setting in the grade's config would turn a new step
       on for release 2.0.
     - serious
     - Release 2.1 has its own config on top of the grade's, with its own
       stitch script and settings. The new settings are off unless a config
       turns them on, and are stamped.
     - make signoff from a clean clone, with every earlier DEF
       byte-identical (run 027)
   * - B5
     - A link in shift mode at FF rests on the skew between two trees of
       about 300 ps insertion each, and on the extraction gap of row G11.
     - serious
     - A lock-up latch of the launching tree at each link gives the link
       half a scan period.
     - sign-off's hold in shift mode at FF, and the link report of the
       final layout (run 026)
   * - B6
     - With ``scan_en`` held at 1 the timer passes no edge through a clock
       gate, so a link whose flop sits behind a gate goes untimed in the
       flow's shift-mode rounds.
     - minor
     - Both flops of every link hang on an ungated branch. The link report
       times every link endpoint in both modes.
     - the link report of the final layout (run 026)
   * - B7
     - A chain could end on a synchronizer's first stage or on a lock-up
       latch, and a spare flop could join a chain.
     - minor
     - The stitcher ends every chain on a flop that is no first stage, and
       the spares are placed after the stitch.
     - the scan check on the placed and final layouts, with its planted
       faults (a chain over the bound, a change of tree without a latch)
   * - B8
     - Ordering by placement alone would alternate trees inside a lane's
       region and multiply the links.
     - minor
     - Each tree's segment is ordered on its own and joined once, so a
       chain changes tree at most twice.
     - the scan check's bound of two changes
   * - B9
     - The functional ECO round's lane-input clean-up and the shift round's
       clock realignment keyed on the SDC file's name, so release 2.0
       skipped the clean-up without a word.
     - minor
     - Both are settings, turned on by the configs that use them.
     - the route stage's log of each release (run 027)
   * - B10
     - The plan's lead for the extraction gap, metal fill, cannot be the
       cause, since the flow inserts no fill.
     - minor
     - The gap was measured on release 2.0's layout. It lies in how
       sign-off's extractor lumps one long M6 run of the core trunk, and
       release 2.1 keeps a measured margin for it.
     - run 024
   * - B11
     - The placed timing report and the path classes read the placed SDC,
       which dates from before the stitch and has no link bounds, so the
       first trial placement of release 2.1 showed its eight lane-to-core
       links at -85 ps.
     - minor
     - Both reports read the flow's SDC again on the placed design.
     - the placed timing report of release 2.1 (run 025)
