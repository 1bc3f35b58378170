Run 008: make signoff from a clean checkout
===========================================

``make signoff`` ran in a fresh clone of commit a488a2a with an empty
``build/`` and an empty HOME: synthesis, the layout to GDS with its ECO
stage, the hand-off views, the project's checks with their planted faults and
the whole sign-off run took 33 minutes on 15 cores.

Sign-off gave the same figures as run 007, so its record check passed
against ``runs/signoff.csv``::

    SIGNOFF PASS rha: 30 passed; not applicable: frozen, antenna, levels, faults

The make itself exited 2. Two of the project's checks stopped before they
ran, because nothing had yet written the run-time memory models that they
read::

    build/sim/macros/fakeram_256x64.v:0: error: cannot read this file
    make[1]: *** [Makefile:109: check-scan] Error 1

In run 007 these files were left from earlier runs, so the missing
prerequisite did not show. With the prerequisite added (commit after
a488a2a), both checks ran in the same clone and passed::

    SCAN PASS: 12 chains shifted 256 bits each
    XCHECK PASS

Every other project check passed in the run itself, with the same figures as
run 007, and every planted fault failed as it should.
