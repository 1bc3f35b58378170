Run 019: release run of 1.3
===========================

``signoff run signoff/rha_metal.toml --release`` ran on the build of run 018,
in the same clone of commit ecb4fa4, with an empty HOME, the locked limits
beside the clone and ``-j 8``, from 13:49 to 14:03 UTC on 2026-12-26. Its
output went to a folder of its own, so the run 018 reports that the hand-off
read-back compared stayed as they were. The pending list was empty, and the
release bars allow nothing open::

    signoff --release exit 0 wall 846 s start 2026-12-26T13:49:44Z end 2026-12-26T14:03:50Z
    PASS  equiv        6 of 6 items passed, 125 s
    PASS  frozen       20 of 20 items passed, 143 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rha_metal: 31 passed; not applicable: antenna, levels, faults

The record check compared the run's main figures with ``runs/signoff.csv``,
as run 017 wrote it and run 018 left it, and found them equal: setup
+109.73 ps, hold +3.34 ps, 34,005 cells in the 1.3 synthesis, a die of
28,934 um2, 531 records/us and 15 core cycles from the pins. The goals held
the fix to no cell added, removed, moved or resized and 45 nets rerouted (at
most 45), and the frozen check held the ports, pins, pin order, outline,
clock trees, placement, base layers and the layers M5 to M9 and V4 to V9
(with V0 and the pad layer) to release 1.2's DEF.

Not applicable, with sign-off's reasons: ``antenna`` (the kit has no antenna
rules), ``levels`` (no macro is a hardened block) and ``faults`` (the project
lists no fault of its own for sign-off to plant). The project's own checks and
their planted faults ran in run 018 on this build and are not repeated here.
