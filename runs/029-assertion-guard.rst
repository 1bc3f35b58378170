Run 029: the lane buffer's assertion after a reset that ends before rxclkN
==========================================================================

A power-up of the grade with every flop at some value, clk_core running, an
8 ns ``core_rst_n`` pulse and the recovered clocks starting 2.6 to 7.4 ns
after its rise, stops an integrator's run with assertions on. At the first
rising edge of rxclk3 the check ``fill <= FULL_FILL`` of ``u_lane3`` fires,
with ``rx_rst_n`` at 1, ``rx_running`` at 0 and a fill of 67 against a depth
of 48. The lane is right: its rxclk side is in reset from the second edge,
runs from the fourth, and every record afterwards is as specified.

Cause
-----

The check was disabled on ``rx_rst_n``, the output flop of
``rha_reset_sync``. That flop has no clear. A reset that comes and goes while
rxclkN has not yet run clears the two synchronizer stages and the running
flag, but the output flop keeps its power-up value until the clock's first
edge, and the registers take the reset only at the second. At the first edge
the check therefore runs on the power-up pointers.

Whether a simulator shows it depends on when it reads the guard. The
simulator reads ``disable iff`` after the edge, as the language standard
has it, and by then the output flop has taken the cleared stage, so the check
stays quiet in every case below. Verilator, which sign-off's bench run uses,
reads the guard before the edge and fires.

Mend
----

``eco/g1250/rtl.patch`` disables the check while ``rx_running`` is not 1.
The reset input clears the flag at once, and it rises on the first edge on
which the rxclk side's registers run. The patch is on the grade's sources,
which releases 2.0 and 2.1 share; ``rtl/`` and the sources of releases 1.0 to
1.3 are unchanged. The other checks (the lane's credit count, the aligner's
buffers, the banks, the collector and the dispatcher) guard on resets of
clk_core, which runs through every reset, so they were left as they are.

Netlists
--------

The grade's synthesis from the patched sources wrote the same files as from
release 1.3's sources: ``rha.v`` (sha256 ``afed6eea0f54...``), ``rha.sdc`` and
all 22 stage files are byte-identical. ``make grade-equiv`` then proved,
against the patched RTL::

    build/g1250/synth/equiv-synth     Verdict: EQUIVALENT (exit 0)   synthesized netlist (2.0 and 2.1)
    build/g1250/equiv-placed          Verdict: EQUIVALENT (exit 0)   release 2.0's placed netlist
    build/g1250_chains/equiv-placed   Verdict: EQUIVALENT (exit 0)   release 2.1's placed netlist, 16 lock-up latches

The final netlists are proved by sign-off's own equivalence and RTL checks in
run 030.

The bench
---------

``tests/unit/rha_lane_late_clock_tb.sv`` holds two lanes, ``EB_DEPTH`` 48 and
24. Every lane flop is forced at time 0 to a known value: the output flop
released, the running flag cleared, the write pointer and the synchronized
read pointer far apart (seed 0: fill 72 and 36; seeds 1 to 5 draw them). A
core or a lane reset falls at 2.052 ns and rises at 10.052 ns, rx_clk's first
edge comes 2.6 ns (depth 48) and 7.4 ns (depth 24) after the rise (seeds 1
to 5 draw the delay and add up to 19 ps of jitter), and assertions are on
from the rise.
The bench then checks that the rxclk side is in reset at the second and third
edges, writes from the fourth, that the core side leaves reset once, and that
100 words follow in order from the one on the pins at the third edge.

=================================  =====================  =====================
Runs (2 resets x seeds 0 to 5)     Release 1.3's sources  Grade's sources
=================================  =====================  =====================
the simulator                      12 of 12 pass          12 of 12 pass
the simulator, seeds 0 to 40       82 of 82 pass          82 of 82 pass
the simulator, two-state random    3 of 3 pass            3 of 3 pass
start (core reset, seed 0)
Verilator                          fails, both resets     12 of 12 pass
=================================  =====================  =====================

On release 1.3's sources Verilator stops at the first edge of the depth-48
lane::

    depth 48: first rx_clk edge 2.600 ns after the rise, rx_rst_n 1, rx_running 0, fill 72
    [13000] %Error: rha_lane.sv:251: Assertion failed in rha_lane_late_clock_tb.u_deep.u_lane: 'assert' failed.

``make lane-late-clock`` (the simulator) and ``make lane-late-clock-verilator``
run the grade's sources, and ``make lane-late-clock-released`` builds the
bench in Verilator on release 1.3's sources and must see that assertion fail
in both resets (``tests/cases/lane_late_clock/expected``). All three run in
CI. A copy of the grade's synchronizer whose running flag follows the output
flop alone failed every case in the simulator as well, at the first edge.

Not covered
-----------

- The simulator cannot show the released guard's fault, so the planted case
  rests on Verilator, with a behavioural clock gate in place of the kit's
  model (``tests/unit/icg_model.sv``).
- Inside ``rha_lane`` the two resets are ANDed, so the core and the lane case
  exercise the same logic. The top-level bench was not run with a reset that
  ends before the recovered clocks start.
- The bench forces internal names (``reset_q``, ``wr_gray``, the
  synchronizer stages, the buffer entries) and breaks if they are renamed.
- The checks can still fire from a random start state before the first reset
  in their domain, since the flops that enable them power up at any value.
