Mannheim-RHA releases
=====================

Release 2.1.1
-------------

Release 2.1.1 is release 2.1 at commit e8d893c with the grade's RTL mended
in one assertion. The lane buffer's rxclkN-side check, ``fill <=
FULL_FILL``, is disabled until the reset synchronizer's running flag is high,
so a run with the block's assertions on from the rise of a legal reset no
longer stops when a recovered clock starts only after that reset
(Mannheim-RHA specification, Assertion guards). The patch,
``eco/g1250/rtl.patch``, is on the grade's sources, which releases 2.0 and
2.1 share. ``rtl/`` stays frozen, and releases 1.0 to 1.3 keep their
sources.

Synthesis ignores the checks, so the synthesized netlist, the layout, the
GDS, the hand-off views and every figure are release 2.1's, and no mask
changes. The grade's synthesized netlist and the placed netlists of 2.0 and
2.1 were proved equivalent to the patched RTL, and the lane bench of a reset
that ends before rxclkN starts passes on the grade's sources and fails on
release 1.3's (run 029).

``make signoff`` in a clean clone of that commit, with an empty ``build/`` and
an empty HOME, rebuilt all six releases, signed them off with the grade's
configurations reading the patched sources, and left every recorded figure
as it was (run 030)::

    make signoff exit 0 wall 4539 s start 2026-12-27T08:11:30Z end 2026-12-27T09:27:09Z
    SIGNOFF PASS rha: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS rha_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS rha_spare: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS rha_metal: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS rha_1250: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS rha_1250_chains: 29 passed; not applicable: frozen, antenna, levels, faults, record

``signoff run signoff/rha_1250_chains.toml --release`` on the same build gave
(run 031)::

    signoff --release exit 0 wall 550 s start 2026-12-27T09:39:35Z end 2026-12-27T09:48:45Z
    SIGNOFF PASS rha_1250_chains: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing is open in ``signoff/pending``. The known weaknesses are release
2.1's, and the assertions can still fire from a random start state before
the first reset in their domain (README).

Release 2.1
-----------

Release 2.1 is the ``rha`` block's 1.25 GHz grade with balanced scan chains
at commit b4e88af: release 2.0's synthesized netlist, laid out again with
its twelve chains balanced across the clock trees, so that a scan load takes
11.86 us at 100 MHz in place of 16.95 us (Mannheim-RHA specification,
Balanced scan chains). The function, the RTL and the synthesized netlist are
release 2.0's, and so are the die, the core box, the macro places, the pins
and their order, the LEF abstract (equal to release 1.3's), the power feed
points, the spare islands and the locked limits. It is a new tape-out with
every mask. The test program takes a new pattern set, the new chain lengths
and the new output polarity of chains 0 to 7 (Mannheim-RHA integration
notes, Balanced scan chains).

``make signoff`` in a clean clone of that commit, with an empty ``build/`` and
an empty HOME, rebuilt releases 1.0 to 2.0, whose DEFs are byte-identical to
those of runs 009, 011, 014, 017 and 022, built release 2.1 in folders of its
own, signed off all six configurations and ran the project's checks on the
six layouts (run 027)::

    make signoff exit 0 wall 8529 s start 2026-12-26T22:09:16Z end 2026-12-27T00:31:25Z
    SIGNOFF PASS rha: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS rha_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS rha_spare: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS rha_metal: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS rha_1250: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS rha_1250_chains: 29 passed; not applicable: frozen, antenna, levels, faults, record

``signoff run signoff/rha_1250_chains.toml --release`` on the same build gave
(run 028)::

    signoff --release exit 0 wall 1101 s start 2026-12-27T00:21:42Z end 2026-12-27T00:40:03Z
    SIGNOFF PASS rha_1250_chains: 30 passed; not applicable: frozen, antenna, levels, faults

Setup is +68.3 ps at func SS and hold +1.5 ps at FF in both modes, with
9.09% SLVT. The links between trees have at least +4,976 ps of hold in shift
mode at FF. Throughput is 624 records/us against the goal of 624, power on
the workload 81.0 mW and the static drop 0.87%. Global routing ends with no
overflow. The project's checks pass on the layout, among them the chain
bounds on the placed and final layouts with their planted faults, the shift
flush of every chain through its lock-up latches, clock skew and insertion,
the Gray buses, the SLVT share, the latency, the timing models, the LEF
against release 1.3's, the spares and the floorplan against release 1.0's.

Nothing is open in ``signoff/pending``. The placement estimate missed the
5% bar that release 2.0 was judged by (-60.3 ps) and the layout was judged
at global route instead (run 025). Known weaknesses are listed in the
README: hold of +1.5 ps on the SRAM inputs, where sign-off reads 3.7 ps below
the flow, the placement estimate and the SLVT share that the SRAM-row band
costs, the extraction gap that the last ECO round keeps a measured margin
for, and the scan flush that cannot see a missing latch.

Release 2.0
-----------

Release 2.0 is the ``rha`` block's 1.25 GHz grade at commit d9e7ca8: release
1.3's function, synthesized and laid out again for clk_core at 1.25 GHz
(0.800 ns) and recovered clocks at 625 MHz, timed at 1.599 ns
(Mannheim-RHA specification, 1.25 GHz grade). It is a new tape-out with
every mask. The die, the core box, the macro places, the pins and their order
are release 1.0's, the LEF abstract equals release 1.3's, and release 1.2's
spare islands are placed with the design. The RTL is release 1.3's, with no
change. The 1.x releases are unchanged and keep signing off.

``make signoff`` in a clean clone of that commit, with an empty ``build/`` and
an empty HOME, rebuilt releases 1.0 to 1.3, whose DEFs are byte-identical to
those of runs 009, 011, 014 and 017, built the grade in folders of its own,
signed off all five configurations and ran the project's checks on the five
layouts (run 022)::

    make signoff exit 0 wall 9439 s start 2026-12-26T16:14:43Z end 2026-12-26T18:52:02Z
    SIGNOFF PASS rha: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS rha_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS rha_spare: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS rha_metal: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS rha_1250: 29 passed; not applicable: frozen, antenna, levels, faults, record

``signoff run signoff/rha_1250.toml --release`` on the same build gave
(run 023)::

    signoff --release exit 0 wall 1064 s start 2026-12-26T18:35:21Z end 2026-12-26T18:53:05Z
    SIGNOFF PASS rha_1250: 30 passed; not applicable: frozen, antenna, levels, faults

Setup is +53.9 ps at func SS and hold +3.0 ps at FF in both modes, with
5.69% SLVT. Throughput is 624 records/us against the goal of 624, power on
the workload 80.5 mW and the static drop 0.87%. The grade's own checks pass
on its layout: clock skew and insertion, Gray buses, SLVT share, outline,
scan, four-state run, latency, the timing models, the LEF against release
1.3's, the spares and the floorplan against release 1.0's, each with its
planted fault where it has one.

Nothing is open. ``signoff/pending`` holds no row. Known weaknesses are those
of release 1.3 and the grade's own, listed in the README: less setup room
for later metal fixes, the 10 ps extraction gap on the core trunk that the
last ECO round allows for on the crossings only, the functional ECO's
lane-input step that keys on the SDC's name and skipped the grade, 26
overflowing gcell edges at global route, and the case generator's pause rule
that release 1.3's generator lacks.

Release 1.3
-----------

Release 1.3 is the ``rha`` block at commit ecb4fa4: release 1.2 with the
correlation queue's occupancy in bits 96:88 of every status record
(Mannheim-RHA interface, Result records), made as a metal-only fix on release
1.2's routed layout from 16 spare cells of the status island (Mannheim-RHA
specification, Queue occupancy fix in metal). Correlation records, latency
and every other field are unchanged.

``make signoff`` in a clean clone of that commit, with an empty ``build/`` and
an empty HOME, rebuilt releases 1.0, 1.1 and 1.2, whose DEFs are
byte-identical to those of runs 009, 011 and 014, made the fix on the 1.2
database, signed off all four configurations two at a time at 6 jobs each,
and ran the project's checks on the four layouts (run 018)::

    make signoff exit 0 wall 7503 s start 2026-12-26T11:42:44Z end 2026-12-26T13:47:47Z
    SIGNOFF PASS rha: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS rha_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS rha_spare: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS rha_metal: 30 passed; not applicable: antenna, levels, faults, record

``signoff run signoff/rha_metal.toml --release`` on the same build gave
(run 019)::

    signoff --release exit 0 wall 846 s start 2026-12-26T13:49:44Z end 2026-12-26T14:03:50Z
    SIGNOFF PASS rha_metal: 31 passed; not applicable: antenna, levels, faults

No cell was added, removed, moved or resized, and the fill stayed. 45 nets
were rerouted, every one of them planned. Ports, pins, pin order, outline,
clock trees, placement and the base layers are frozen against release 1.2,
and so are M5 to M9 and V4 to V9 with their wires and vias. Sign-off proves
the final netlist equal to the synthesis of the 1.3 RTL. Every mode and
corner has the slack of release 1.2 (setup +109.7 ps at func SS, hold
+3.3 ps at FF), and the new paths have +138.5 ps of setup at SS and +88.8 ps
of hold at FF. The LEF abstract equals release 1.2's.

Masks to order
~~~~~~~~~~~~~~

The GDS of release 1.3 differs from release 1.2's on these layers only
(``make metal-masks``, run 018), so these seven masks are to be made again:

=====  ==========  =====
Mask   GDS layer   Kind
=====  ==========  =====
M1     19/0        metal
V1     21/0        via
M2     20/0        metal
V2     25/0        via
M3     30/0        metal
V3     35/0        via
M4     40/0        metal
=====  ==========  =====

M1 changes only where new VIA12s land on cell pins. Every base layer, V0,
V4 to V9 and M5 to M9 are release 1.2's.

``make signoff`` writes release 1.3's hand-off views into
``build/handoff_metal/``, the same set as release 1.0's below. Mannheim-RHA
integration notes give the spares that are left for later fixes.

Nothing is open. ``signoff/pending`` holds no row. Known weaknesses are those
of release 1.2. The occupancy leaves out up to six records in the FIFO and
the skid buffer, the top-level testbench checks it exactly only on a quiet
block and behind a held backlog, and the fix spends 150 to 270 ps of slack at
the status bits' endpoints, leaving at least +138.5 ps.

Release 1.2
-----------

Release 1.2 is the ``rha`` block at commit d7dbe52: release 1.1 with 13
islands of spare cells added to its routed layout, so that a fix found after
tape-out can be made in the metal layers only (Mannheim-RHA specification,
Spare cells). The function, RTL and bench are release 1.1's. The islands hold
416 gates, 60 flip-flops and 78 tie cells, placed in free sites with every
released cell locked, with their inputs tied low and their outputs open.

``make signoff`` in a clean clone of that commit, with an empty ``build/`` and
an empty HOME, rebuilt releases 1.0 and 1.1, whose DEFs are byte-identical to
those of runs 009 and 011, built the spares on the 1.1 database, signed off
all three configurations side by side at 4 jobs each, and ran the project's
checks on the three layouts (run 015)::

    make signoff exit 0 wall 5102 s start 2026-12-26T08:00:38Z end 2026-12-26T09:25:40Z
    SIGNOFF PASS rha: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS rha_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS rha_spare: 30 passed; not applicable: antenna, levels, faults, record

``signoff run signoff/rha_spare.toml --release`` on the same build gave
(run 016)::

    signoff --release exit 0 wall 1434 s start 2026-12-26T09:26:19Z end 2026-12-26T09:50:13Z
    SIGNOFF PASS rha_spare: 31 passed; not applicable: antenna, levels, faults

No released cell moved, was resized or was removed. 554 cells were added and
110 nets rerouted, against goals of 554 and 264 set from the plan. Ports,
pins, outline, clock trees, placement and logic are frozen against release
1.1, with the 60 spare flip-flops excepted by name, and the LEF abstract equals
release 1.1's. The worst setup slack is +109.7 ps (0.2 ps below release 1.1)
and the worst hold slack +3.3 ps, unchanged. From any register the nearest
spare of each kind is at most 51.7 um away.

``make signoff`` writes release 1.2's hand-off views into
``build/handoff_spare/``, the same set as release 1.0's below. Mannheim-RHA
integration notes give the islands with their sites and kinds for whoever
makes the next fix.

Nothing is open. ``signoff/pending`` holds no row. Known weaknesses are those
of release 1.1, and the distance figure for the spares ignores the SRAMs as
obstacles.

The two ``lanes`` runs that release 1.0's RTL fails in the 1.1 rate sweep
come from the sweep's expectations, which are generated with the 1.1 count.
On cases generated with its own count, release 1.0 passes all 22 runs at
+300 and -300 ppm with 8 words of skew (run 014,
``make eco-bench-rates-released``), so that is no weakness of release 1.0.

Release 1.1
-----------

Release 1.1 is the ``rha`` block at commit 3856991: release 1.0 with one
functional change, made as an ECO on its routed database. Lock is lost at the
end of the 3rd core cycle in which one lane's skid slice is empty while
another lane's holds a word, in place of the 32nd, so a recovered clock that
stops without a lane reset drops lock before a record is made from its later
words (Mannheim-RHA specification, Alignment and lock). The RTL, bench and
design description of release 1.0 stay as they are, and the change stands as
patches in ``eco/``.

``make signoff`` in a clean clone of that commit, with an empty ``build/`` and
an empty HOME, rebuilt release 1.0 and signed it off with
``signoff/rha.toml``, built the ECO and signed it off with
``signoff/rha_eco.toml`` side by side, and ran the project's checks on both
layouts (run 012)::

    make signoff exit 0 wall 4830 s start 2026-12-26T04:21:58Z end 2026-12-26T05:42:28Z
    SIGNOFF PASS rha: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS rha_eco: 30 passed; not applicable: antenna, levels, faults, record

``signoff run signoff/rha_eco.toml --release`` on the same build gave
(run 013)::

    signoff --release exit 0 wall 1723 s start 2026-12-26T05:37:12Z end 2026-12-26T06:05:55Z
    SIGNOFF PASS rha_eco: 31 passed; not applicable: antenna, levels, faults

The ECO added 34 cells and removed 12 in the aligner, moved none and rerouted
109 nets. Ports, pins, outline, clock trees and placement are frozen, and the
LEF abstract equals release 1.0's. The worst setup slack is +109.9 ps (7.7 ps
below release 1.0) and the worst hold slack +3.3 ps, unchanged.

Nothing is open. ``signoff/pending`` holds no row. Known weaknesses are those
of release 1.0 below, with the first replaced: a stop of the last lane's
recovered clock that costs exactly one word is caught by the empty rule only
in most phases, and a lane that runs s words ahead of the last is caught by it
only for stops of s + 2 words or more. Otherwise the next idle or marker slot
drops lock, and the records in between can be misassembled. Read in OpenSTA,
release 1.1's shift SDC times every register; release 1.0's did not.

Release 1.0
-----------

Release 1.0 is the ``rha`` block at commit 8ceb05e: the frozen RTL of
commit f1b6c89, laid out on the frozen outline of 340.200 x 85.050 um on
ASAP7, with clk_core at 1.0625 GHz.

``make signoff`` in a clean clone of that commit, with an empty ``build/`` and
an empty HOME, rebuilt synthesis, the layout to GDS with its ECO stage and the
hand-off views, ran the project's checks and their planted faults and the
sign-off command, and exited 0 (run 009)::

    make signoff exit 0 wall 2533 s start 2026-12-25T23:04:13Z end 2026-12-25T23:46:26Z
    SIGNOFF PASS rha: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``signoff run signoff/rha.toml --release`` on the same build gave (run 010)::

    signoff --release exit 0 wall 1322 s start 2026-12-25T23:48:20Z end 2026-12-26T00:10:22Z
    SIGNOFF PASS rha: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing is open. ``signoff/pending`` holds no row, and every target of the
requirements is met with the figures in the README's table.

Hand-off
~~~~~~~~

``make signoff`` writes the views into ``build/handoff/``: the GDS, the LEF
abstract, timing models for the functional mode at SS, TT and FF and for
scan shift at SS and FF, the final netlist, its SPEF and a stand-alone SDC for
each mode. Mannheim-RHA integration notes give the pins, clocks, port budgets,
resets, link requirements, power feed points, scan chains and Gray-bus figures
for the chip, each from run 009, and the checks that hold the views to the
layout.

Known weaknesses
~~~~~~~~~~~~~~~~

- A recovered clock that pauses for fewer than 32 core cycles without a lane
  reset is caught only by the next marker group.
- The SRAM views are typical only. Every figure of a path through an SRAM,
  the timing models at SS and FF, the power and the IR drop are estimates.
- The timing models give ``res_ready`` a setup up to 17.9 ps longer than flat
  timing, on the safe side.
- Read in OpenSTA as written, the shift SDC leaves the registers behind clock
  gates untimed until ``scan_en`` is freed.
- The equivalence checker gives no answer on the netlist after the clock
  tree. Sign-off's own equivalence and RTL checks pass on the final netlist.
- The block has 37,833 placed cells against the requirements' estimate of
  about 51,000, because the buffer depth is at its largest allowed value and
  no logic was added (Mannheim-RHA specification, Size).
