Run 030: make signoff of releases 1.0 to 2.1.1 from a clean clone, recorded
===========================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
e8d893c, which carries the grade's assertion patch of run 029, with an empty
``build/`` and an empty HOME, and with the locked limits beside the clone,
from 08:11 to 09:27 UTC on 2026-12-27. The machine was a new one, with no
earlier build on it. The layout flows ran on 4 threads, the project's checks
in four groups side by side, and the six sign-off runs two at a time at
``-j 6`` each. A CI run of ``.ci/run`` on another clean clone of the same
commit shared the machine during the first 14 minutes and passed (824 s).
The make exited 0 after 4,539 s::

    make signoff exit 0 wall 4539 s start 2026-12-27T08:11:30Z end 2026-12-27T09:27:09Z
    SIGNOFF PASS rha: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS rha_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS rha_spare: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS rha_metal: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS rha_1250: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS rha_1250_chains: 29 passed; not applicable: frozen, antenna, levels, faults, record
    make signoff: the six configurations signed off and every project check passed

Layouts and figures
-------------------

The record step left ``runs/signoff.csv`` unchanged, so every figure that
the six configurations record (90 rows) equals the committed one. The earlier
builds were gone with the old machine, so the DEFs could not be compared byte
for byte. Release 2.1's DEF from this clone and the one built in the working
tree the same morning are identical, with sha256 ``11e89e5f8081...``, which
later runs can compare against.

Sign-off of the two grade configurations read the patched sources. Their
equivalence and RTL checks proved the synthesized and final netlists of
releases 2.0 and 2.1 against them, and their bench, mutants, coverage and
gate-level runs passed::

    rha_1250          PASS equiv 6 of 6, rtl 6 of 6, bench 20 of 20, gatesim 24 of 24, mutants 2 of 2, coverage 3 of 3
    rha_1250_chains   PASS equiv 6 of 6, rtl 6 of 6, bench 20 of 20, gatesim 24 of 24, mutants 2 of 2, coverage 3 of 3
    rha_1250          setup_slack_ns=0.053873 hold_slack_ns=0.002986 power_mw=80.483 bench_records_per_us=624
    rha_1250_chains   setup_slack_ns=0.06833 hold_slack_ns=0.001524 power_mw=81.032 bench_records_per_us=624

``make grade-equiv`` ran with release 2.0's checks and proved the grade's
synthesized netlist and the placed netlists of 2.0 and 2.1 equivalent to the
patched RTL (three jobs, each exit 0).

Time and memory
---------------

======================================  ===========  ==================================
Part                                    Wall time    Note
======================================  ===========  ==================================
synthesis, six layouts, views           12.6 min     beside the CI run
project checks and planted faults       19.5 min     four groups side by side
sign-off, rha and rha_eco               12.6 min     side by side
sign-off, rha_spare and rha_metal       14 min       side by side
sign-off, rha_1250 and rha_1250_chains  12.4 min     side by side
hand-off SDC read-back, tables          4.3 min      four groups
======================================  ===========  ==================================

Run 027 took 8,529 s for the same work on the earlier machine. The memory in
use, sampled every 10 s, peaked at 25.8 GB of 47 GB at 09:12, in the third
pair of sign-off runs.

Not checked
-----------

- The layouts were compared with the earlier runs through the recorded
  figures only, not file by file.
- Releases 1.0 to 1.3 keep their sources, and with them the old guard of the
  lane buffer's assertion (README, known weaknesses).
