Run 015: make signoff of releases 1.0, 1.1 and 1.2 from a clean clone, recorded
===============================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
d7dbe52 with an empty ``build/`` and an empty HOME, and with the locked limits
beside the clone, from 08:00 to 09:25 UTC on 2026-12-26. The layout flow and
the two ECO stages ran on 4 threads, the project's timing checks on 2, and
the three sign-off runs side by side at ``-j 4`` each, 12 threads on the
machine's 15 cores. The make exited 0 after 5,102 s::

    make signoff exit 0 wall 5102 s start 2026-12-26T08:00:38Z end 2026-12-26T09:25:40Z
    SIGNOFF PASS rha: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS rha_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS rha_spare: 30 passed; not applicable: antenna, levels, faults, record
    make signoff: the three releases signed off and every project check passed

The release 1.0 DEF is byte-identical to run 009's, the release 1.1 DEF to
run 011's and the release 1.2 DEF to run 014's. The record check wrote
``runs/signoff.csv`` for the three configurations, and the file came out
equal to the committed one. Every figure of release 1.2 equals run 014's:
setup +109.7 ps (func SS), hold +3.3 ps (FF), 554 cells added, none removed,
moved or resized, 110 nets rerouted, 38,409 placed cells of which 554 are
spares.

The machine's memory in use peaked at 31.6 GB of 47 GB, sampled every 10 s,
while the project's checks ended and the three sign-off runs started. The
sign-off runs took 27 to 28 minutes side by side, where one alone took 30
(run 014).

Project checks
--------------

Every check passed on the three layouts, and every planted fault failed.
Release 1.0, 1.1, then 1.2::

    PASS SLVT share 5.40% against at most 32%
    PASS SLVT share 5.39% against at most 32%
    PASS SLVT share 5.32% against at most 32%
    SCAN PASS: 12 chains shifted 256 bits each    (on each layout)
    PASS .../build/handoff_eco/rha.lef equals .../build/handoff/rha.lef
    PASS .../build/handoff_spare/rha.lef equals .../build/handoff_eco/rha.lef
    eco-bench-rates-released: the released RTL passed every run with its own count of 32
    PASS spare count: 13 islands, 476 spares and 78 tie cells as planned
    PASS spare distance: every register within 51.65 um of a spare of each kind (farthest xnor2), bound 55.0 um
    FAIL spare count: island east missing                 (planted case)
    FAIL spare ties: spare_west_nand2_0 B floating        (planted case)
    spare-check-bad: every planted fault was found
    scan_spare: the faulty input failed as expected

The clock, Gray-bus, four-state, latency and timing model checks passed on
each layout as in run 012. The hand-off SDC read-back counted no
unconstrained endpoint in either mode at SS or FF on any of the three
layouts, and its worst slacks lay within the 18.8 ps limit of each sign-off:

=======  =====  ======  ==================  ==================  =================  =================
Release  Mode   Corner  Setup, hand-off ps  Setup, sign-off ps  Hold, hand-off ps  Hold, sign-off ps
=======  =====  ======  ==================  ==================  =================  =================
1.0      func   SS      +107.8              +117.7              +17.2              +17.2
1.1      func   SS      +105.0              +109.9              +17.2              +17.2
1.2      func   SS      +104.7              +109.7              +17.2              +17.2
1.2      func   FF      +313.2              +317.3              +5.0               +3.3
1.2      shift  SS      +243.7              +248.0              +6.5               +9.1
1.2      shift  FF      +363.6              +365.0              +5.0               +3.3
=======  =====  ======  ==================  ==================  =================  =================

The size tables came out as committed, with the spare rows from the release
1.2 DEF (38,409 placed cells in all, equal to sign-off's figure).
