Run 013: release run of 1.1
===========================

``signoff run signoff/rha_eco.toml --release`` ran on the build of run 012, in
the same clone of commit 3856991, with an empty HOME, the locked limits beside
the clone and ``-j 4``, from 05:37 to 06:06 UTC on 2026-12-26. Its output went
to a folder of its own, so the run 012 reports that the hand-off read-back
compared stayed as they were. The pending list was empty, and the release bars
allow nothing open::

    signoff --release exit 0 wall 1723 s start 2026-12-26T05:37:12Z end 2026-12-26T06:05:55Z
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 142 s
    PASS  slack        42 of 42 items passed, 456 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rha_eco: 31 passed; not applicable: antenna, levels, faults

The record check compared the run's main figures with ``runs/signoff.csv``,
as run 012 wrote it, and found them equal: setup +109.92 ps, hold +3.34 ps,
34,186 synthesized cells, a die of 28,934 um2, 531 records/us and 15 core
cycles from the pins. The goals held the ECO to 34 cells added (at most 55),
12 removed (at most 62) and 109 nets rerouted (at most 166).

Not applicable, with sign-off's reasons: ``antenna`` (the kit has no antenna
rules), ``levels`` (no macro is a hardened block) and ``faults`` (the project
lists no fault of its own for sign-off to plant). The project's own checks and
their planted faults ran in run 012 on this build and are not repeated here.
