Run 024: the extraction gap on the core clock trunk
===================================================

Run 021 found sign-off's extraction reading the clk_core trunk about 10 ps
later at FF than the flow's own, and release 2.0 allows for it with 10 ps of
extra hold uncertainty on the lane-to-core crossings' capture pins. Before
release 2.1's layout we measured where that gap comes from, on release
2.0's final layout (run 021's database and sign-off extraction), on
2026-12-26 between 20:00 and 20:20 UTC, in scratch sessions of the router
and of OpenROAD at 4 threads. Nothing in the project changed for the
measurement.

What was compared
-----------------

- The flow's SPEF (``6_final.spef``, the same as the last ECO round's) and
  sign-off's ``parasitics/FF.spef`` (the SS, TT and FF files are one file),
  net by net on the trunk.
- Clock arrival at FF in shift mode at the 36 core-side first-stage clock
  pins, each SPEF timed in both timers, with the SDC's derates.
- The three leads: via resistance, the order of extraction and database
  write in each round, and the corner that each extraction reads.

The timers agree. On one SPEF, the router's and OpenROAD's arrivals differ
by 0.13 ps at most, so the gap is in the parasitics.

========================================  ==============  ==============  ==============
Parasitics (OpenROAD timing, FF, shift)   Early arrival   Late arrival    Worst crossing
                                          (ps)            (ps)            hold (ps)
========================================  ==============  ==============  ==============
flow's SPEF                               186.27          216.72          15.24
sign-off's FF.spef                        +8.14           +8.96           4.25
flow's SPEF, one net from FF.spef         +7.89           +8.55           6.66
(``clock_trunk_entry``)
FF.spef, that net's long resistor cut     +0.61           +0.61           14.58
in 34 pieces, same totals
========================================  ==============  ==============  ==============

Cause
-----

``clock_trunk_entry`` runs from the trunk's entry buffer to its middle
buffer, 140.8 um of it as one straight M6 segment with 10.5 fF of coupling.
Sign-off's extractor writes that segment as one 1,672.7 ohm resistor, splits
its ground capacitance between the ends (6.14 and 6.20 fF) and puts all its
coupling on the far node. The flow's extractor cuts it into 34 resistors of
49 ohm with the capacitance spread along them. The totals agree (1,853 and
1,859 ohm, 20.8 and 22.9 fF), but the wire's Elmore delay is 20.6 ps in the
flow's SPEF and 29.8 ps in sign-off's. At the middle buffer the input slew
goes from 62 to 83 ps, and the middle buffer's stage from 44.4 to 52.5 ps.
Putting sign-off's version of this one net into the flow's SPEF reproduces
7.9 of the 8.1 ps. The same lumping adds 1.1 ps on ``clock_trunk_middle`` and
2.5 ps on ``scan_clock_middle_out``.

The leads:

- Via resistance is not the cause. Both extractions take 17.2, 11.8, 8.2 and
  6.3 ohm a cut (V1 to V3, V4 and V5, V6 and V7, V8); the technology LEF and
  the rules file hold none, the flow stores the platform's figures in the
  database once Liberty is read, and sign-off sets the same figures. The via
  share of the trunk paths agrees within 10 ohm.
- The order is not the cause. Each round extracts after its last edit and
  writes the database after that, a fresh extraction of ``6_final.odb``
  reproduces ``6_final.spef`` exactly, and sign-off read the DEF of the same
  database.
- The corner is not the cause. The rules file holds one model (index 1 is
  refused), and both extractions use it for SS and FF.
- The flow's extractor options (``-lef_res``, a one-resistor limit, older
  extraction versions) move the gap by 0.6 ps at most.

Decision
--------

The lumping is inside sign-off's extractor, which the project cannot change.
Taking the flow's parasitics from sign-off's extractor would close the gap
(0.1 ps left in a scratch run), but it would put an open tool in place of the
router's extraction, which does not fail and models the wire more finely. A
shorter straight run (a repeater on the trunk) would add insertion delay to
a tree that is balanced against the lanes, and was not tried. Release 2.1
therefore keeps the margin, set to the measured loss: 11.0 ps of extra hold
uncertainty on the crossing capture pins (``ECO_CROSSING_GAP`` in
``flow/config_1250_chains.mk``), where release 2.0 had 10 ps, about 1 ps
short. The links between trees of release 2.1 need none, since their lock-up
latches give them half a scan period.

Release 2.1's own figures, on its final layout, are in run 026.
