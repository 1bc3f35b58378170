Run 014: release 1.2 spare cells and their first sign-off
=========================================================

Release 1.2 adds 13 islands of spare cells to the release 1.1 layout
(Mannheim-RHA specification, Spare cells). This run built them with
``make spare-layout-all`` on 2026-12-26 in the working build, whose release
1.0 and 1.1 layouts have the DEFs of runs 009 and 011 byte for byte, and
signed them off with ``signoff run signoff/rha_spare.toml --record -j 4`` on
the sources of commit 600ffc2, from 07:01 to 07:31 UTC::

    PASS  frozen       8 of 8 items passed, 167 s
            note: clock_tree: frozen.except allows 60 changes
            note: logic: frozen.except allows 60 changes
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS rha_spare: 30 passed; not applicable: antenna, levels, faults, record

The stage
---------

The placement stage freed fill in a square around each island's center,
grown in steps of 0.54 um from 2 um until its freed sites held three times
the island's cell area. The squares came out at 2.5 to 3.6 um half-width,
and 1,708 fillers and decaps gave way, none elsewhere. The spares were
legalized into those sites with every other cell locked, then the tie cells
at the centroids of their pins. Each island ended within 3.4 um of its center
(6 um allowed).

The global route was judged against release 1.1 before detailed routing:
overflow 4 gcell edges by 4 tracks on both, and no change in the router's
setup or hold at either corner or mode. Detailed routing needed two
iterations (69 and then 6 violations before 0), and the fill stage put 1,429
new fillers into the sites that the spares left free.

The first placement put lane 3's island at x = 285 um, near its pins.
``make spare-check`` then found lane 3's reset synchronizer at 56.4 um from
the nearest rxclk3 spare flip-flop, over the 55 um bound, because lane 3's
region lies west of the queue. The island moved to the region's middle
(x = 273 um), and the figure fell to 43.7 um. Everything below is from the
second placement. The sign-off run of the first was stopped.

=====================  ======  ==================================================
Figure                 Value   Goal
=====================  ======  ==================================================
cells added            554     at most 554: 416 gates, 60 flip-flops, 78 ties
cells removed          0       0
cells moved            0       0
cells resized          0       0
nets rerouted          110     at most 264: the 78 tie nets and the 186 nets with
                               M2 wiring over the placed spares
placed cells           38,409  37,855 of the function and 554 spares
=====================  ======  ==================================================

The goals were set in ``signoff/rha_spare.toml`` from the plan and the placed
spares before this sign-off run. The 110 nets are the 78 tie nets and 32
neighbors whose wiring the router redid.

The frozen check keeps ports, pins, pin order, outline, clock tree,
placement and logic against the 1.1 DEF. The spare gates and tie cells pass
the logic check as they are, since they connect to nothing of the design's.
Each spare flip-flop counts there as an added register and in the clock tree
as an added sink, so the 60 of them are excepted by name.

Timing, power and IR drop before and after
------------------------------------------

Sign-off's worst slack in ps, release 1.1 (run 012) against this run:

=====  ======  ===========  ===========  ==========  ==========
Mode   Corner  Setup, 1.1   Setup, 1.2   Hold, 1.1   Hold, 1.2
=====  ======  ===========  ===========  ==========  ==========
func   SS      +109.9       +109.7       +17.2       +17.2
func   TT      +248.0       +248.0       +13.1       +13.1
func   FF      +317.3       +317.3       +3.3        +3.3
shift  SS      +248.0       +248.0       +9.1        +9.1
shift  TT      +324.1       +324.1       +9.5        +9.5
shift  FF      +365.0       +365.0       +3.3        +3.3
=====  ======  ===========  ===========  ==========  ==========

Hold at FF stays at +3.336 ps, at bank 5's SRAM write data. Setup at func SS
fell 0.2 ps, on a path whose wiring a rerouted neighbor now couples to. The
router's own timing of both layouts on extracted wires differs only there,
by 0.3 ps.

=========================  ===========  ===========
Figure (TT, workload)      1.1          1.2
=========================  ===========  ===========
power                      68.6655 mW   68.6658 mW
leakage                    1.22634 mW   1.22639 mW
static IR drop, worst      5.156 mV     5.156 mV
=========================  ===========  ===========

The spares add 0.05 uW of leakage at TT, sign-off's power corner, and the
drop figure does not move at its resolution.

Project checks
--------------

``make spare-checks`` passed on this layout::

    clock report func slow: pass          (clk_core 65.4 ps skew, 284.5 ps insertion)
    clock report shift slow: pass         (scan_clk 65.4 ps skew, 293.7 ps insertion, 14,251 sinks)
    gray skew slow: pass                  (worst 230.5 ps delay, 69.1 ps spread)
    PASS SLVT share 5.32% against at most 32%
    SCAN PASS: 12 chains shifted 256 bits each
    PASS spare count: 13 islands, 476 spares and 78 tie cells as planned
    PASS spare ties: 1150 spare inputs tied low by 78 tie cells of their own islands, at most 16 on one
    PASS spare scan: none of the 60 spare flops on a scan chain
    PASS spare distance: every register within 51.65 um of a spare of each kind (farthest xnor2), bound 55.0 um

The scan clock still reaches 14,251 sinks, as in release 1.1, so no spare
flip-flop hangs on a tree. The LEF abstract equals release 1.1's, and all
five timing models passed the arc check. ``make spare-check-bad`` (a missing
island and a floating input) and ``make spare-scan-bad`` (flops of a chain
named as spares) failed as planted.

The rate sweep
--------------

``make eco-bench-rates`` on the release 1.0 RTL fails ``lanes`` at both
rates (run 011). The cause is the sweep's expectations, not release 1.0:
the sweep generates its cases with the 1.1 count of 3 cycles. For that count
each single-overflow section of ``lanes`` sends a marker just behind the
stall. Release 1.0 stalls first for its own 32 empty cycles and then for the
25-cycle marker hold, and counts two overflow events on each lane where the
case expects one::

    ppm300/lanes FAIL (exit 0) BENCH FAIL at 6296.702 ns: status field 0 is 2, expected 1: status id 404 bank 7 overflow 2 7 0 0 lock losses 5 dropped 0

It fails the same way at 0 ppm. With the cases generated at release 1.0's
count of 32, ``make eco-bench-rates-released`` passes all 22 runs at +300
and -300 ppm with 8 words of skew, and no running lane left its slice empty
for more than 2 cycles. Only RTL simulation at the default seed was run for
this.

Not run
-------

Only the router's timing and sign-off judged the islands' wires. The
distance figure ignores the SRAMs as obstacles. No fix was tried on a spare.
