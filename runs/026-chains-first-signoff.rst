Run 026: release 2.1's layout and its first whole sign-offs
===========================================================

Release 2.1 was routed with ``make chains-handoff`` and signed off with
``signoff run signoff/rha_1250_chains.toml -j 10`` on 2026-12-26 between
20:47 and 22:05 UTC, four times, each on the layout of a row of run 025. Each
run's failures led to the next layout. The record check failed in each,
because ``runs/signoff.csv`` had no row for the configuration yet.

=====  ============================  ===========================================================
Row    Layout                        Sign-off
=====  ============================  ===========================================================
2      before the global-route fix   28 passed; electrical failed: ``scan_out[2]`` meets its flop
                                     with no buffer between
10     row band, scan pin buffers    28 passed; electrical failed: ``res_ready`` meets logic with
                                     no buffer between
11     buffers on every signal port  structure failed: 129 loops and 129 doubly driven nets on
                                     ``res_data`` and ``res_valid``; stopped
12     output buffers fixed          29 passed; only record failed
=====  ============================  ===========================================================

The first run passed every other check at its first try, among them the
structure check with the 16 latches listed, crossings, equivalence and the
RTL check (compared with ``scan_en`` and ``test_mode`` at 0), sdc,
constrained and exceptions with the link bounds, and the gate-level
simulation. Its setup was +61.3 ps at func SS.

Port buffers
------------

Sign-off wants a buffer or pad between every port that switches and the
logic. The flow sets no port buffers (``DONT_BUFFER_PORTS``), and in
releases 1.0 to 2.0 repair happened to leave one at every port. Release 2.1's
placement left none at a chain's end, and, once every scan pin had a buffer,
none at ``res_ready``. Release 2.1 therefore buffers every signal port that
meets logic with a kept BUFx2 (``flow/port_buffers.tcl``, 161 ports). The
first version moved the output ports to the buffer's new net, and a netlist
ties a net named as a port to that port, so the old net and the buffer both
drove ``res_data`` and ``res_valid``. The buffer now drives the port's own
net and the cells move to the inner net.

The signed-off layout (row 12)
------------------------------

===================================  =====================  =====================
Figure                               Flow's own timer       Sign-off
===================================  =====================  =====================
setup, func SS                       +67.5 ps               +68.3 ps (``res_ready`` to ``out_valid``)
setup, shift SS                      +137.8 ps              +138.4 ps
hold, FF, both modes                 +5.1 ps                +1.5 ps (bank 6's SRAM address)
lane-to-core crossings, shift FF     +5.7 ps with 11 ps     +8.3 ps (``u_lane0.word[22]``)
                                     added, +16.7 without
links between trees, shift FF hold   -                      +4,976 ps at least
links, func SS, against 500 ps       -                      +229.6 ps at least
clock skew / insertion               -                      53.9 ps / 245.4 ps
IR drop, power on test=workload      -                      0.87% (6.06 mV), 81.0 mW
placed cells, wire                   -                      39,726, 348,540 um
===================================  =====================  =====================

Sign-off reads the SRAM inputs' hold 3.7 ps below the flow's 5 ps margin, on
the paths from ``stage1_arg`` and ``pending_data`` into the banks' SRAMs. That
is more than release 2.0's 2 ps there, and it is listed in the README.

The crossings' margin covers the extraction gap of run 024 on this layout.
The flow held every crossing at +5.7 ps or more with its 11 ps of extra
uncertainty, which is +16.7 ps without it, and sign-off reads the worst at
+8.3 ps, so sign-off's extraction takes at least 8.4 ps from that crossing.
Sign-off's figure stays above zero, and the flow's own figure at that
endpoint was not taken out separately.

The project's checks
--------------------

``make chains-checks chains-checks-bad-all chains-checks-after`` passed on
the row 12 layout (14 and 3.5 minutes). The chains, from the shift flush of
the final netlist::

    chain  flops inversions  polarity  first ... last
        0   1186       1204      true  u_core.u_bank0.pending_data_low[0]$_DFF_P_ ... through scan_lockup_0_0 scan_lockup_0_1
        8   1185       1193  inverted  u_lane0.g_entry[4].value[9]$_DFF_P_ ...
    14228 scan flops on 12 chains, longest 1186, 16 lock-up latches
    SCAN PASS: 12 chains shifted 256 bits each, through 16 lock-up latches

and from the floorplan checker with the chain bounds::

    PASS scan chains: 8 core chains and 4 lane chains, longest 1186 flops of at most 1200,
    16 lock-up latches at 16 changes of tree, at most 2 a chain, 64 synchronizer first stages,
    none at a chain's end
    PASS spare scan: none of the 60 spare flops on a scan chain

Clock skew is 65.9 ps at SS (clk_core and scan_clk) and insertion 288.8 ps at
most (scan_clk, shift, SS), the Gray buses pass at SS and FF, SLVT is 9.09%
of cells, the outline and floorplan equal release 2.0's, the latency is 11
core cycles, the four-state run and the five timing models pass, the LEF
equals release 1.3's, every register is within 54.24 um of a spare of each
kind, and the hand-off SDC reads back within tolerance with no unconstrained
endpoint in both modes at SS and FF. The planted faults failed as they must:
a chain over the bound, a change of tree without a lock-up latch, a moved
macro, release 2.0's global route at the gate, and the two hand-off SDC
cases.

SLVT rose from 5.69% in release 2.0 to 9.09% (3,612 cells). The band over
the SRAM row thins the bank loops' placement (run 025), and the tree stage's
repair swapped more of their cells to SLVT, which the Vt plan's first step
for failing paths allows. It stays well inside the 32% allowance.
