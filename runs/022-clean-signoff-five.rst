Run 022: make signoff of releases 1.0 to 1.3 and the 1.25 GHz grade from a clean clone, recorded
================================================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
d9e7ca8 with an empty ``build/`` and an empty HOME, and with the locked limits
beside the clone, from 16:14 to 18:52 UTC on 2026-12-26. The layout flows, the
ECO, spare and metal stages ran on 4 threads, the project's timing checks on
2, the four base-grade sign-off runs two at a time at ``-j 6`` each, 12
threads on the machine's 15 cores, and the grade's sign-off alone at
``-j 12``. The make exited 0 after 9,439 s::

    make signoff exit 0 wall 9439 s start 2026-12-26T16:14:43Z end 2026-12-26T18:52:02Z
    SIGNOFF PASS rha: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS rha_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS rha_spare: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS rha_metal: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS rha_1250: 29 passed; not applicable: frozen, antenna, levels, faults, record
    make signoff: the five configurations signed off and every project check passed

An earlier start of the same make on commit 92b55ad was stopped after 12
minutes, once the grade's functional hand-off SDC was seen to carry the base
grade's periods. Commit d9e7ca8 fixes that, and this run is the whole make on
it.

Layouts
-------

The release 1.0, 1.1, 1.2 and 1.3 DEFs are byte-identical to those of runs
009, 011, 014 and 017 (and to run 018's build), so the grade's flow wrote
nothing that the 1.x configurations read. The grade's DEF is byte-identical to
the one that run 021's second sign-off judged, and its power feed points equal
the committed ``signoff/rha_1250_power.toml``. The record check added the 15
rows of ``rha_1250`` to ``runs/signoff.csv``, and the rows of the four 1.x
configurations came out unchanged.

Time and memory
---------------

=====================================  ===========  ==========================================
Part                                   Wall time    Note
=====================================  ===========  ==========================================
synthesis, five layouts, views         13 min       16:14 to 16:27; the grade's synthesis,
                                                    layout and views took 4 minutes of it
project checks and planted faults      71 min       on the five layouts, in sequence
sign-off, rha and rha_eco              19.5 min     side by side
sign-off, rha_spare and rha_metal      20 min       side by side
sign-off, rha_1250                     12 min       alone at 12 jobs
hand-off SDC read-back, tables         23 min       five releases, beside run 023
=====================================  ===========  ==========================================

The machine's memory in use, sampled every 10 s, peaked at 27.5 GB of 47 GB
at 18:00, as the second pair of sign-off runs started. The first pair reached
25.4 GB and the grade's run alone 18.8 GB.

The grade's checks
------------------

Every check passed on the five layouts, and every planted fault failed. On
the grade's layout::

    clock report func slow: pass          (and func fast, shift slow, shift fast)
    gray skew slow: pass                  (and fast)
    PASS SLVT share 5.69% against at most 32%
    outline: pass                         (54.35% on the fixed core)
    SCAN PASS: 12 chains shifted 256 bits each
    LATENCY PASS worst 11 core cycles (limit 14)
    PASS every arc of rha_func_slow is within tolerance of flat timing   (and the other four views)
    PASS .../build/handoff_1250/rha.lef equals .../build/handoff_metal/rha.lef
    PASS spare distance: every register within 51.33 um of a spare of each kind (farthest xor2), bound 55.0 um
    floorplan same: pass
    hand-off SDC read-back: pass (func, shift at SS and FF)

and its planted faults::

    floorplan_same: the faulty input failed as expected      (bank 3's SRAM moved one M4 pitch)
    lef_same_1250: the faulty input failed as expected       (lane2_data[7] moved against release 1.3's abstract)
    handoff_sdc: the faulty input failed as expected
    handoff_sdc_held: the faulty input failed as expected

Every figure of the grade equals run 021's second sign-off: setup +53.9 ps
(func SS), hold +3.0 ps (FF, both modes), 624 records/us, 80.48 mW, 0.87%
static drop.
