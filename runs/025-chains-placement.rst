Run 025: release 2.1 judged at placement and global route
=========================================================

Release 2.1's layout starts from release 2.0's synthesized netlist
(``build/g1250/synth/rha.v``, 34,681 cells), copied unchanged into
``build/g1250_chains/synth/``, and ran with ``make chains-placed`` and
``make chains-grt`` on 2026-12-26 between 20:25 and 21:48 UTC on 4 threads.
Each row below is one whole run of placement, the clock trees and global
route on the flow scripts as they then stood, in the order they ran. The
last row is the layout that was routed and signed off (run 026).

Placement setup is the flow's own report at SS with ideal clocks, placement
wires, the SDC's uncertainty and 5% derates. Global-route setup and hold are
after the tree and the global-route stage's repair, on estimated wires.
Overflow counts gcell edges over their derated capacity after the router's
own pass ("router") and at the end of the stage, after its repairs and
incremental routes ("stage"), which is what detailed routing starts from.

===  ==============================================  ========  ========  ========  ==========  ==========  ========
Row  Layout                                          Placed    GRT       GRT       Overflow    Wire (um)   Spares
                                                     setup     setup     hold      router,                 (um)
                                                                                   stage
===  ==============================================  ========  ========  ========  ==========  ==========  ========
2.0  release 2.0 (runs 020, 021)                     +11.7     +39.8     +1.9      26, 15      418,174     51.3
1    chains stitched, latches where placement left   -19.6     +21.6     +2.2      19, -       427,949     -
2    latches beside their launching flops            -22.1     +49.5     +2.3      21, 11      425,691     -
3    band over the whole row, 6 um, 40%              -55.8     +10.3     +2.3      2, 2        446,883     -
4    bands over the abutted pairs, 6 um, 40%         -53.4     +20.6     +2.1      5, 1        430,774     -
5    pair bands 9 um, 40%                            -31.2     +41.6     +2.2      2, 0        436,701     55.32
6    pair bands 9 um, 60%                            -77.7     +25.0     +2.2      2, 1        -           54.59
7    pair bands 9 um, 50%                            -35.4     +64.8     +2.3      16, 4       -           52.76
8    row 5 with the spare-reach rows blocked         -30.1     +38.7     +2.2      2, 0        435,313     52.95
9    row 8 with buffers on the scan pins             -34.0     +23.5     +2.3      8, 1        -           53.08
10   band over the whole row, 9 um, 40%              -65.3     +34.8     +2.2      3, 0        438,477     54.30
11   row 10 with buffers on every signal port        -59.9     +15.9     +2.1      2, 0        444,339     54.62
12   row 11 with the output buffers driving the      -60.3     +64.9     +2.1      0, 0        445,254     54.24
     ports' own nets
===  ==============================================  ========  ========  ========  ==========  ==========  ========

Spares is the largest distance from a register to a spare of each kind
(bound 55 um), on the placed layout, or on the final one for row 5.

The first placement
-------------------

The first placed report showed the eight links from a lane's latch into a
clk_core SI at -85 ps. The report read the placed SDC, which dates from
before the stitch and has no link bounds. The placed report and the path
classes now read the flow's SDC again (review row B11), and the links then
sat at about +400 ps against their 500 ps bound. Global placement left each
latch between its two flops, on a far branch of the launching tree and up
to 262 um from that tree's spare flops, so each latch now moves beside its
launching flop before legalization (row 2).

Global route
------------

Release 2.0's overflow lay over the top of the abutted bank 1 and bank 2
SRAMs and at the top corners of the pin edges (specification, Balanced scan
chains, Global route). Rows 3 to 12 each tried a well-founded change there:

- the blockage over the whole row that the diagnosis tested on release
  2.0's placement (row 3), left two edges here;
- bands over the abutted pairs only, where no channel takes a pair's logic
  (rows 4 to 7), left one to four edges, or none with a 9 um band that
  covers the measured cluster (42.75 to 50.73 um), whose placement then put
  a bank 2 register 55.32 um from the nearest spare NOR2, past the spare
  plan's 55 um;
- rows 8 to 12 keep the spares' reach by blocking the rows that no island
  reaches (the top edge between the lane 0 and lane 1 islands), add the
  port buffers that sign-off asked for (run 026), and go back to the band
  over the whole row, 9 um tall.

Every change of placement moves the last one or two edges. Row 12 ends the
router's own pass and the stage with no edge over capacity, the gate before
detailed routing (``flow/grt_overflow.tcl``) passes, and the gate fails on
release 2.0's global route (15 gcells), as ``make chains-grt-gate-bad``
shows. The wire is 6.5% longer than release 2.0's at global route.

Judgement
---------

At placement row 12 reads -60.3 ps at SS, 7.5% of the 0.800 ns period,
outside the 5% that release 2.0 was judged by. The worst paths are the bank
loops (``stage2_arg`` to ``read_word_valid``, 16 stages, 689 ps of logic),
whose cells sit above their SRAMs, where the band thins the placement. The
placement stage repairs no setup, and the tree stage's repair recovers it:
+64.9 ps at global route, against release 2.0's +39.8 ps. We therefore
judged the layout at global route and went on to detailed routing. The
placed figure stays a miss of the placement bar, listed in the README.
