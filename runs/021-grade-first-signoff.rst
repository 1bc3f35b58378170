Run 021: the 1.25 GHz grade's layout and its first whole sign-off
=================================================================

The placed grade of run 020 went on with ``make g1250-layout`` on 2026-12-26
(clock trees, global route, detailed route, the functional and shift ECO
rounds, fill and the final report, ending at 15:04 UTC) and
``make g1250-handoff``. ``signoff run signoff/rha_1250.toml -j 8`` then ran on
that build from 15:05 to 15:19 UTC, with the grade's sources of commit
8b718af and its first set of cases::

    FAIL  slack        41 of 42 items passed, 204 s
            fail hold/shift/FF: -0.004213 ns (at least 0), u_lane0.wr_gray[0]$_DFFE_PP_/QN to u_lane0.u_wr_gray_sync.sync_stage1[0]$_DFF_P_/D; 4 of 30108 endpoints miss, by 0.007414 ns in all
    ERROR coverage     1 of 2 items passed, 436 s
            error run: run test=pause,cases=cases_1250 of rha_tb does not pass: BENCH FAIL at 1769.200 ns: status field 4 is 2, expected 1
    SIGNOFF FAIL rha_1250 (not signed off): 27 passed; failed: coverage, slack, record; not applicable: frozen, antenna, levels, faults

Setup met with +53.9 ps at func SS. The record check failed only because
``runs/signoff.csv`` had no row for the grade yet. Two misses were real, and
each was closed at its cause.

The layout
----------

==========================================  ==========  ==========  ==========
Figure (the flow's own timer, ps)           Setup SS    Hold FF     Note
==========================================  ==========  ==========  ==========
global route, estimated wires               +39.8       +1.9
functional ECO round, extracted, before     +48.0       -1.3        181 endpoints under the 5 ps margin
functional ECO round, after                 +48.0       +4.9
shift ECO round, after                      +217.3      +5.0
==========================================  ==========  ==========  ==========

Global route ended with 26 overflowing gcell edges, one track each (release
1.0 ended with 12), and detailed routing converged to 0 violations. On the
final layout the classes stand at: bank loop +48.1 ps, SRAM read +49.6 ps,
lane read mux +71.7 ps, ``res_ready`` +85.0 ps, ``res_*`` +74.0 ps, all at
SS (``make g1250-paths``).

Test=pause and the case generator
---------------------------------

The failing status record (id 265) is built eight core cycles after its slot
is read, with the lock-loss count of that cycle. In the grade's first case
the clock pause followed that status request on the very next slot, so the
loss of lock (core cycle 2208, counted in 2209) fell before the build (2211)
and the record carried it, while the generator's model counts it only after
the status. The aligner lost lock exactly where the case says, and the same
construction fails in the same way on release 1.3's RTL at 0.941 ns when the
base generator is given 290 traffic words in place of 200 before the status
request. The generator's pause search has no distance rule from a status
request. At the base periods it walks about 90 words before it finds the
phase that it needs. At the grade the phase between the lanes and clk_core
drifts 0.48 ps a word in place of 0.92, and the search stopped at once.

Fix: the grade's generator (``eco/g1250/model.patch``) keeps each pause 64
words or more after the last status request. Only ``tests/cases_1250/pause``
changed (1,419 words and 207 records). All 12 runs pass on the grade's RTL,
``bad_count`` still fails as it must, and at the base periods the patched
generator writes ``tests/cases_1v3`` byte for byte. No check, bound, case or
run of the testbench changed. An earlier fallback in the same patch, which
tried other hot rows when the drawn fail capture made no record, treated a
side effect of the same placement and was taken out.

Shift-mode hold on the lane-to-core crossings
---------------------------------------------

In shift mode scan_clk reaches the lane trees and the core tree through their
own clock muxes, so the paths from a lane's ``wr_gray`` registers into the
core side's synchronizer first stages are timed for hold between two trees.
The flow's shift round had left them at +5.0 ps or more. On the same
endpoint, timed at FF alone:

========================================  ===================  ===========
Point                                     Flow's extraction    Sign-off
========================================  ===================  ===========
launch clock at ``wr_gray[0]/CLK``        135.0 ps             134.4 ps
``clock_trunk_middle_buffer`` delay       44.4 ps              52.5 ps
capture clock at ``sync_stage1[0]/CLK``   166.2 ps             176.1 ps
hold slack                                +6.7 ps              -4.2 ps
========================================  ===================  ===========

The launch side agrees, and the core trunk reads about 10 ps slower in
sign-off's extraction. Paths inside one tree share that trunk and do not see
it.

Fix: a last ECO round on the routed database (``flow/eco_crossings.tcl``,
``ROUTE_LAST_ECO`` of the grade) gives the capture pins of the core side's
first stages and lane words 10 ps more hold uncertainty, in that session only,
and repairs hold to the flow's 5 ps margin with its delay cells::

    eco crossings before: 11 crossing endpoints below 5 ps at fast, worst -3.3 ps with the gap; worst hold -3.3 ps, setup at slow 217.3 ps
    eco crossings after: 0 crossing endpoints below 5 ps at fast, worst 5.3 ps with the gap; worst hold 5.0 ps, setup at slow 217.3 ps

It added 21 delay cells, and detailed routing left 0 violations. The
functional worst setup stayed at +48.1 ps in the flow's timer.

The second sign-off
-------------------

``signoff run signoff/rha_1250.toml -j 10`` on the rebuilt layout and the new
cases, from 15:40 to 15:52 UTC::

    PASS  slack        42 of 42 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rha_1250: run once with --record, and commit it
    SIGNOFF FAIL rha_1250 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

==============================  ==============  ==============
Figure                          First run       Second run
==============================  ==============  ==============
setup, func SS                  +53.9 ps        +53.9 ps
hold, func FF                   +3.0 ps         +3.0 ps
hold, shift FF                  -4.2 ps         +3.0 ps
bench_records_per_us            624             624
power on the workload           80.48 mW        80.48 mW
static drop                     0.87%           0.87% (6.06 mV)
placed cells                    39,242          39,263
==============================  ==============  ==============

Every check but the record passed. The row is written by the clean-clone
``make signoff --record`` (run 022).
