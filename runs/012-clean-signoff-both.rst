Run 012: make signoff of releases 1.0 and 1.1 from a clean clone, recorded
==========================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
3856991 with an empty ``build/`` and an empty HOME, and with the locked limits
beside the clone, from 04:22 to 05:42 UTC on 2026-12-26. The layout flow and
the ECO stage ran on 4 threads, the project's timing checks on 2, and the two
sign-off runs side by side at ``-j 4`` each. The make exited 0 after
4,830 s::

    make signoff exit 0 wall 4830 s start 2026-12-26T04:21:58Z end 2026-12-26T05:42:28Z
    SIGNOFF PASS rha: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS rha_eco: 30 passed; not applicable: antenna, levels, faults, record
    make signoff: both releases signed off and every project check passed

The make rebuilt release 1.0, whose DEF is byte-identical to run 009's, and
the ECO on it, whose DEF is byte-identical to run 011's. The record check
wrote ``runs/signoff.csv`` for both configurations, and the file came out
equal to the committed one. Every figure of release 1.1 equals run 011's:
setup +109.9 ps (func SS), hold +3.3 ps (FF), 34 cells added, 12 removed, 109
nets rerouted, frozen with 0 changes, 34,186 synthesized cells from the
patched RTL.

An earlier attempt at commit fbc600e stopped after the release 1.0 layout,
because no rule built the patched synthesis in an empty build
(``No rule to make target 'build/eco/synth/rha.v'``). Commit 3856991 adds
that rule, and the ECO stage then built from scratch in that clone in 198 s
with the same DEF.

Project checks
--------------

Every check passed on both layouts, and every planted fault failed. Release
1.0, then release 1.1::

    clock report func slow: pass          (both: clk_core 65.4 ps skew)
    gray skew slow: pass                  (both: 69.1 ps spread, 230.4 and 230.5 ps delay)
    PASS SLVT share 5.40% against at most 32%
    PASS SLVT share 5.39% against at most 32%
    SCAN PASS: 12 chains shifted 256 bits each    (on each layout)
    XCHECK PASS                                   (each release's RTL)
    LATENCY PASS worst 11 core cycles (limit 14)  (each release's RTL and bench)
    PASS .../build/handoff_eco/rha.lef equals .../build/handoff/rha.lef
    eco-bench-rates: every one of 22 runs passed
    eco-bench-rates: 4 of 4 runs failed, logs in build/eco/bench_rates_bad/sweep
    pause_released: the faulty input failed as expected
    hand-off SDC read-back: pass (func, shift at SS and FF)    (each release)

The five timing models of each release passed the arc check. The hand-off
SDC read-back counted no unconstrained endpoint in either mode at SS or FF on
either layout, and its worst slacks lay within the 18.8 ps limit of each
sign-off:

=======  =====  ======  ==================  ==================  =================  =================
Release  Mode   Corner  Setup, hand-off ps  Setup, sign-off ps  Hold, hand-off ps  Hold, sign-off ps
=======  =====  ======  ==================  ==================  =================  =================
1.0      func   SS      +107.8              +117.7              +17.2              +17.2
1.0      func   FF      +313.7              +317.7              +5.0               +3.3
1.1      func   SS      +105.0              +109.9              +17.2              +17.2
1.1      func   FF      +313.2              +317.3              +5.0               +3.3
=======  =====  ======  ==================  ==================  =================  =================

The ECO's view sessions wrote their logs to the root folder of the machine,
because the make variable for their log folder was unset. The views
themselves went to ``build/handoff_eco/`` and passed their checks. A later
commit sets the folder.

Not applicable, with sign-off's reasons: ``frozen`` for release 1.0 (its
configuration freezes nothing), ``antenna`` (the kit has no antenna rules),
``levels`` (no macro is a hardened block), ``faults`` (the project lists no
fault of its own for sign-off to plant) and ``record`` (the run recorded).
