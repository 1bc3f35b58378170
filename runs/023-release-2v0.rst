Run 023: release run of 2.0
===========================

``signoff run signoff/rha_1250.toml --release`` ran on the build of run 022,
in the same clone of commit d9e7ca8, with an empty HOME, the locked limits
beside the clone and ``-j 8``, from 18:35 to 18:53 UTC on 2026-12-26, while
run 022's hand-off read-back was still running. Its output went to a folder
of its own, so the run 022 reports that the read-back compared stayed as they
were. The pending list was empty, and the release bars allow nothing open::

    signoff --release exit 0 wall 1064 s start 2026-12-26T18:35:21Z end 2026-12-26T18:53:05Z
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rha_1250: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared the run's main figures with the rows of
``runs/signoff.csv`` that run 022 wrote for the grade, and found them equal:
setup +53.87 ps, hold +2.99 ps, 34,681 cells in the grade's synthesis, a die
of 28,934 um2, 624 records/us, 15 core cycles from the pins and 80.48 mW.

Not applicable, with sign-off's reasons: ``frozen`` (the grade is a new
layout and freezes nothing), ``antenna`` (the kit has no antenna rules),
``levels`` (no macro is a hardened block) and ``faults`` (the project lists no
fault of its own for sign-off to plant). The project's own checks and their
planted faults ran in run 022 on this build and are not repeated here.
