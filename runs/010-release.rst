Run 010: release run of 1.0
===========================

``signoff run signoff/rha.toml --release`` ran on the build of run 009, in
the same clone of commit 8ceb05e, with an empty HOME and ``-j 4``, from 23:48
to 00:10 UTC. The locked limits were placed beside the clone for this run, so
the lock check compared them. The pending list was empty, and the release
bars allow nothing open::

    signoff --release exit 0 wall 1322 s start 2026-12-25T23:48:20Z end 2026-12-26T00:10:22Z
    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rha: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared the run's main figures with ``runs/signoff.csv``
and found them equal: setup +117.66 ps, hold +3.33 ps, 33,691 synthesized
cells, a die of 28,934 um2, 531 records/us and 15 core cycles from the pins.

Not applicable, with sign-off's reasons: ``frozen`` (the configuration
freezes nothing), ``antenna`` (the kit has no antenna rules), ``levels`` (no
macro is a hardened block) and ``faults`` (the project lists no fault of its
own for sign-off to plant). The project's own checks and their planted faults
ran in run 009 on this build and are not repeated here.
