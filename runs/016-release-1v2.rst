Run 016: release run of 1.2
===========================

``signoff run signoff/rha_spare.toml --release`` ran on the build of run 015,
in the same clone of commit d7dbe52, with an empty HOME, the locked limits
beside the clone and ``-j 4``, from 09:26 to 09:50 UTC on 2026-12-26. Its
output went to a folder of its own, so the run 015 reports that the hand-off
read-back compared stayed as they were. The pending list was empty, and the
release bars allow nothing open::

    signoff --release exit 0 wall 1434 s start 2026-12-26T09:26:19Z end 2026-12-26T09:50:13Z
    PASS  frozen       8 of 8 items passed, 119 s
            note: clock_tree: frozen.except allows 60 changes
            note: logic: frozen.except allows 60 changes
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rha_spare: 31 passed; not applicable: antenna, levels, faults

The record check compared the run's main figures with ``runs/signoff.csv``,
as run 014 wrote it and run 015 left it, and found them equal: setup
+109.70 ps, hold +3.34 ps, 34,186 synthesized cells, a die of 28,934 um2,
531 records/us and 15 core cycles from the pins. The goals held the stage to
554 cells added (at most 554), none removed, moved or resized, and 110 nets
rerouted (at most 264).

Not applicable, with sign-off's reasons: ``antenna`` (the kit has no antenna
rules), ``levels`` (no macro is a hardened block) and ``faults`` (the project
lists no fault of its own for sign-off to plant). The project's own checks and
their planted faults ran in run 015 on this build and are not repeated here.
