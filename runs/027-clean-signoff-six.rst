Run 027: make signoff of releases 1.0 to 2.1 from a clean clone, recorded
=========================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
b4e88af with an empty ``build/`` and an empty HOME, and with the locked limits
beside the clone, from 22:09 to 00:31 UTC on 2026-12-26 and 27. The layout
flows ran on 4 threads, the project's checks in four groups side by side,
and the six sign-off runs two at a time at ``-j 6`` each. A CI run of
``.ci/run`` on another clean clone of the same commit shared the machine
during the first 21 minutes. The make exited 0 after 8,529 s::

    make signoff exit 0 wall 8529 s start 2026-12-26T22:09:16Z end 2026-12-27T00:31:25Z
    SIGNOFF PASS rha: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS rha_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS rha_spare: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS rha_metal: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS rha_1250: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS rha_1250_chains: 29 passed; not applicable: frozen, antenna, levels, faults, record
    make signoff: the six configurations signed off and every project check passed

Layouts
-------

The release 1.0, 1.1, 1.2, 1.3 and 2.0 DEFs are byte-identical to run 022's,
and so to those of runs 009, 011, 014, 017 and 021. The route stage of
releases 1.0 and 2.0 ran again for its new stamp (the ECO rounds' settings)
and wrote the same layouts. Release 2.1's DEF is byte-identical to the one
that run 026's last sign-off judged, so its figures are run 026's. The record
check added the 15 rows of ``rha_1250_chains`` to ``runs/signoff.csv`` and
left every other row as it was.

Time and memory
---------------

======================================  ===========  ==========================================
Part                                    Wall time    Note
======================================  ===========  ==========================================
synthesis, six layouts, views           19.5 min     22:09 to 22:29, beside the CI run
project checks and planted faults       37 min       four groups side by side (run 022: 71 min
                                                     for five layouts in sequence); the group of
                                                     releases 1.0 and 1.3 sets the time
sign-off, rha and rha_eco               28 min       side by side
sign-off, rha_spare and rha_metal       24.5 min     side by side
sign-off, rha_1250 and rha_1250_chains  22.5 min     side by side
hand-off SDC read-back, tables          10 min       four groups (run 022: 23 min)
======================================  ===========  ==========================================

The machine's memory in use, sampled every 10 s, peaked at 29.7 GB of 47 GB
at 23:37, in the second pair of sign-off runs. The two grade runs side by
side reached 23.0 GB.

The project's checks
--------------------

Every check passed on the six layouts, every planted fault failed, and each
hand-off SDC read back within tolerance with no unconstrained endpoint in
both modes at SS and FF. On release 2.1's layout the figures are those of
run 026: the chain bounds and the shift flush through the 16 lock-up latches
pass, and the two planted chain faults (a chain over the bound, a change of
tree without a latch), the moved macro and release 2.0's global route at the
gate fail as they must.
