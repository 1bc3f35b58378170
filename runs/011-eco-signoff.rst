Run 011: release 1.1 ECO, first whole sign-off
==============================================

Release 1.1 lowers the aligner's loss-of-lock count from the end of the 32nd
empty cycle to the end of the 3rd (Mannheim-RHA specification, Alignment and
lock). The change is ``eco/rtl.patch``, with the bench and the design
description patched beside it, and the layout is a functional ECO on the
released routed database. This run built the ECO with ``make eco-layout-all``
on 2026-12-26 in the working build, whose release 1.0 layout has the DEF of
run 009 byte for byte, and signed it off with
``signoff run signoff/rha_eco.toml --record -j 4`` on the sources of commit
6726b86, from 03:04 to 03:30 UTC::

    signoff run signoff/rha_eco.toml exit 0 wall 1580 s
    PASS  frozen       7 of 7 items passed, 124 s
    PASS  equiv        6 of 6 items passed, 161 s
    PASS  slack        42 of 42 items passed, 450 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rha_eco: 30 passed; not applicable: antenna, levels, faults, record

The ECO
-------

The equivalence checker compared the released and the patched synthesized
netlists with the registers paired by name (``make eco-registers``). All
14,691 registers paired up, and exactly three take another next state:
``u_align.lock_loss``, ``u_align.state[0]`` and ``u_align.state[1]``. Their
fan-in cones hold 55 gates in the patched netlist and 62 in the released one,
and the goals were set from those sizes before the layout ran.

The cones were copied into the database with their cone ends mapped by
register, port and macro names. 21 of the 55 gates already stood in the
layout with the same function and inputs and were reused, and 34 were added
as ``eco_*`` cells. Twelve released gates then drove nothing and were
removed. Only the new cells were placed, with every other cell locked, and the
global route was judged against the released layout before detailed routing
(no new overflow, no new setup or hold miss, hold into bank 5's SRAM not
lower). Detailed routing was clean at its second iteration.

=====================  ======  ============================================
Figure                 Value   Goal
=====================  ======  ============================================
cells added            34      at most 55, the new cones
cells removed          12      at most 62, the old cones
cells resized          0
cells moved            0
nets rerouted          109     at most 166 (new and removed gates, cone
                               ends and the three D pins)
placed cells           37,855  37,833 in release 1.0
=====================  ======  ============================================

The frozen check kept ports, pins, pin order, outline, clock tree and
placement with 0 changes, the twelve removed cells excepted by name. Fill is
not counted: 40 fillers under the new cells gave way to 80 smaller ones, and
every other released filler went back under its own name.

Timing before and after
-----------------------

Sign-off's worst slack in ps, release 1.0 (run 009) against this run:

=====  ======  ===========  ===========  ==========  ==========
Mode   Corner  Setup, 1.0   Setup, 1.1   Hold, 1.0   Hold, 1.1
=====  ======  ===========  ===========  ==========  ==========
func   SS      +117.7       +109.9       +17.2       +17.2
func   TT      +248.3       +248.0       +13.1       +13.1
func   FF      +317.7       +317.3       +3.3        +3.3
shift  SS      +249.0       +248.0       +9.1        +9.1
shift  TT      +324.7       +324.1       +9.5        +9.5
shift  FF      +365.5       +365.0       +3.3        +3.3
=====  ======  ===========  ===========  ==========  ==========

The worst hold path at FF still ends at the write data of bank 5's SRAM, at
+3.334 ps before and +3.336 ps after, on the typical-only view. The ECO costs
7.7 ps of setup at func SS: the new worst path runs from ``u_lane0.lane_rst_q``
to ``u_align.g_slice[2].count[2]``, because a new AND2 reads that flop's QN
across the aligner and raises its load from 1.2 to 7.3 fF::

    PATH setup func SS 1 start=u_lane0.lane_rst_q$_DFF_P_/QN end=u_align.g_slice[2].count[2]$_DFF_P_/D slack_ps=105.00 cell_ps=718.52 wire_ps=18.05 group=clk_core

Two variants were tried at global route and dropped, because the router's
setup at func SS fell further (to +91.9 and +70.6 ps against +104.5 ps): one
reused gates reached through inverter pairs, the other pulled the new cells
toward the registers that they read. Sizing only the new cells made the
router add hold buffers on unrelated scan paths. A buffer on that one net was
not tried.

The bench
---------

The patched bench's new run, test=pause, fails on the release 1.0 RTL, which
lets both stops pass and pairs words of different slots::

    BENCH FAIL at 1046.863 ns: fail tag does not belong to this bank and row (misassembled): correlation id 28493 bank 7 row 312 physical 203 flags 0001 counts 1 0 0 0
    BENCH FAIL at 1842.007 ns: fail tag does not belong to this bank and row (misassembled): correlation id 28953 bank 1 ...
    BENCH FAIL: 8 errors

On the patched RTL it passes, and sign-off's bench, gate simulation (each run
on the synthesized and the final netlist, from three random starts and all
ones), mutants (30 of 30, 20 of 20) and coverage (415 of 415 lines, 173 of
173 branches) pass in this run. ``make eco-bench-rates`` ran the eleven
released runs at +300 and at -300 ppm with 8 words of skew on the patched RTL:
all 22 passed, with no loss of lock beyond those that each case predicts. The
same sweep fails on the planted copy that drops lock after 2 cycles, and on
the release 1.0 RTL two of the 22 fail (``lanes`` at both rates).

Project checks on the ECO layout
--------------------------------

``make eco-checks`` and ``make eco-checks-after`` passed on this layout, with
the same clock, Gray-bus, SLVT and outline figures as release 1.0::

    clock report func slow: pass          (clk_core 65.4 ps skew, 284.5 ps insertion)
    clock report shift slow: pass         (scan_clk 65.4 ps skew, 293.7 ps insertion)
    gray skew slow: pass                  (worst 230.5 ps delay, 69.1 ps spread)
    PASS SLVT share 5.39% against at most 32%
    SCAN PASS: 12 chains shifted 256 bits each
    XCHECK PASS
    LATENCY PASS worst 11 core cycles (limit 14)
    PASS .../build/handoff_eco/rha.lef equals .../build/handoff/rha.lef
    hand-off SDC read-back: pass (func, shift at SS and FF), 0 unconstrained endpoints

All five timing models passed the arc check, with the same ``res_ready`` gap
allowed on the safe side. Not run on this layout: the size tables, which
describe release 1.0's synthesis.
