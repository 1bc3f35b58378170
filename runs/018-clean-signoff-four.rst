Run 018: make signoff of releases 1.0 to 1.3 from a clean clone, recorded
=========================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
ecb4fa4 with an empty ``build/`` and an empty HOME, and with the locked limits
beside the clone, from 11:42 to 13:47 UTC on 2026-12-26. The layout flow, the
ECO, spare and metal stages ran on 4 threads, the project's timing checks on
2, and the four sign-off runs two at a time at ``-j 6`` each, 12 threads on
the machine's 15 cores. The make exited 0 after 7,503 s::

    make signoff exit 0 wall 7503 s start 2026-12-26T11:42:44Z end 2026-12-26T13:47:47Z
    SIGNOFF PASS rha: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS rha_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS rha_spare: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS rha_metal: 30 passed; not applicable: antenna, levels, faults, record
    make signoff: the four releases signed off and every project check passed

The release 1.0 DEF is byte-identical to run 009's, the release 1.1 DEF to
run 011's, the release 1.2 DEF to run 014's and the release 1.3 DEF to run
017's. The record check wrote ``runs/signoff.csv`` for the four
configurations, and the file came out equal to the committed one, which holds
run 017's figures for release 1.3. Every figure of release 1.3 equals run
017's: setup +109.7 ps (func SS), hold +3.3 ps (FF), no cell added, removed,
moved or resized, 45 nets rerouted, the masks M1, V1, M2, V2, M3, V3 and M4.

Time and memory
---------------

=================================  ===========  ==========================================
Part                               Wall time    Note
=================================  ===========  ==========================================
synthesis, four layouts, views     10 min       11:42 to 11:53; the 1.3 synthesis, fix and
                                                views took the last 2 minutes
project checks and planted faults  60 min       on the four layouts, in sequence
sign-off, rha and rha_eco          21 min       side by side, 20 and 21 min each
sign-off, rha_spare and rha_metal  19 min       side by side, 18 and 18 min each
hand-off SDC read-back, tables     15 min       four releases
=================================  ===========  ==========================================

The machine's memory in use, sampled every 10 s over the
whole make, peaked at 26.3 GB of 47 GB at 13:16:50, as the second pair of
sign-off runs started. Three runs side by side had reached 31.6 GB (run 015).

Project checks
--------------

Every check passed on the four layouts, and every planted fault failed. On
the release 1.3 layout::

    clock report func slow: pass          (and func fast, shift slow, shift fast)
    gray skew slow: pass                  (and fast)
    PASS SLVT share 5.32% against at most 32%
    PASS .../build/handoff_metal/rha.lef equals .../build/handoff_spare/rha.lef
    PASS spares in use: 16 spares connected as the fix plans
    PASS spare distance: every register within 51.65 um of a spare of each kind (farthest xnor2), bound 55.0 um
    masks that differ: M1 V1 M2 V2 M3 V3 M4
    gds_layers: PASS, only planned masks differ (7 of 7 planned)
    metal-bench: every one of 12 runs passed     (the 1.3 bench on the 1.3 final netlist)

and the planted faults of release 1.3::

    gds_layers: the faulty input failed as expected        (the 1.1 and 1.2 GDS)
    spares_used: the faulty input failed as expected
    spares_tied: the faulty input failed as expected       (the tied 1.2 layout)
    metal-unit-bad: the faulty RTL failed as expected
    metal_bench_released: the faulty input failed as expected
    metal_bench_netlist: the faulty input failed as expected

The new paths' slack, the planned and routed lengths and the mask table came
out equal to run 017's, since the layout is byte for byte the same.
