Run 005: first whole sign-off run on a routed layout
====================================================

The layout of this run is the first one built with the designed clock
trees (a clk_core trunk of strong buffers along the strip with taps per
region, lane trees under their pins, the clock muxes placed at the roots, the
SRAM clock pins hung on the register tree after the tree), routed on M1 to M7
with an ECO stage for both modes, merged to GDS, and judged by a whole
``signoff run signoff/rha.toml``. RTL: commit f1b6c89 (EB_DEPTH 48); the
testbench was the version with the mutant-survivor checks in progress.

Verdict: SIGNOFF FAIL, 25 checks passed; failed: gatesim, slack, electrical,
record. Not applicable: frozen, antenna (the kit has no antenna rules),
rebuilt, levels, faults.

==========================  ===========================  ==============
Figure                      Measured                     Limit
==========================  ===========================  ==============
setup, func SS              +123.7 ps                    >= 0
setup, shift SS             +222.2 ps                    >= 0
hold, func FF               -1.2 ps (2 endpoints)        >= 0
hold, shift FF              -5.5 ps (5 endpoints)        >= 0
clk_core arrival, SS        240 ps mean                  350 ps budget
rxclk0..3 arrival, SS       120 to 123 ps                350 ps budget
scan_clk arrival, shift SS  244 ps                       350 ps budget
clock skew                  51 ps                        80 ps
port skew                   23 ps                        30 ps
clock-pin slew, TT          35.5 ps                      60 ps
static IR drop              0.39% (2.75 mV)              3%
power, workload             68.7 mW (60.9 mW macros)
DRC / router violations     0 / 0
placed cells                37,639 (7,748 um2)
utilization after routing   64.4%
==========================  ===========================  ==============

Lines from the report::

    fail hold/func/FF: -0.001238 ns (at least 0), u_core.u_bank2.pending_data_low[5]$_DFF_P_/QN
         to u_core.u_bank2.u_sram.u_ram/wd_in[5]; 2 of 30058 endpoints miss
    fail hold/shift/FF: -0.005539 ns (at least 0), scan_in[6] to u_lane0.word[10]$_DFF_P_/SI
    fail slew/func/SS: 85 pins over; worst u_lane1.g_entry[23].u_entry_gate.u_icg/SE 0.3859 ns (at most 0.32)
    fail final/test=lanes: fail capture 768 reached the port 20.000 scan_clk cycles after its lane words, expected 14
    error run: runs/signoff.csv has no row for rha

Diagnosis:

- Hold: the SRAM data inputs need hold at every corner, and the repair left a
  few picoseconds at FF; the scan input of lane 0's first chain flop sits
  next to its pin.
- Slew: the clock gates' test-enable pins hang on scan_en outside the scan
  enable buffer tree, 85 of them on one unbuffered branch.
- Gate-level run: the test-mode phase of the lanes run was then being
  written, and its latency bound of 14 scan_clk cycles did not allow for the
  backlog that the lane buffers bring from the functional clocks (the final
  bench bounds it at 14 to 22).
- Record: the first whole run has no recorded figures yet.

Fixes that follow: hold and slew repair in the ECO stage and the scan enable
tree extended to the clock gates' test-enable pins; the gate-level run again
with the final bench; a whole run with ``--record``.
