Runs
====

One row per run that decided something. Slack in ps at SS (setup) and FF
(hold); area is standard-cell area without macros.

===  ==========  =================  ========  =====  ========  ========  =====  ===========  ===========================
Run  Date        Stage reached      WNS       TNS    Hold WNS  Overflow  DRC    Area (um2)   Note
===  ==========  =================  ========  =====  ========  ========  =====  ===========  ===========================
001  2026-12-25  synthesis          +1 est.   0      n/a       n/a       n/a    6,245        depth sweep, EB_DEPTH 48
002  2026-12-25  global route       +105.5    0      +9.6      0         n/a    n/a          depth 32, stock clock tree
003  2026-12-25  RTL simulation     n/a       n/a    n/a       n/a       n/a    n/a          mutant baseline fixed
004  2026-12-25  legal placement    +45.1     0      n/a       1         n/a    7,476        depth 48, ideal clocks
005  2026-12-25  GDS, sign-off      +123.7    0      -5.5      0         0      7,748        first whole sign-off
006  2026-12-25  floorplan          n/a       n/a    n/a       n/a       n/a    n/a          outline at RTL freeze
007  2026-12-25  GDS, sign-off      +117.7    0      +3.3      0         0      7,775        SIGNOFF PASS
008  2026-12-25  GDS, sign-off      +117.7    0      +3.3      0         0      7,775        clean checkout, PASS
009  2026-12-25  GDS, sign-off      +117.7    0      +3.3      0         0      7,775        clean clone, recorded
010  2026-12-25  release            +117.7    0      +3.3      0         0      7,775        --release, PASS
011  2026-12-26  ECO, sign-off      +109.9    0      +3.3      0         0      7,777        1.1 ECO, SIGNOFF PASS
012  2026-12-26  GDS, sign-off      +109.9    0      +3.3      0         0      7,777        clean clone, 1.0 and 1.1
013  2026-12-26  release            +109.9    0      +3.3      0         0      7,777        1.1 --release, PASS
014  2026-12-26  ECO, sign-off      +109.7    0      +3.3      0         0      7,842        1.2 spares, SIGNOFF PASS
015  2026-12-26  GDS, sign-off      +109.7    0      +3.3      0         0      7,842        clean clone, 1.0, 1.1, 1.2
016  2026-12-26  release            +109.7    0      +3.3      0         0      7,842        1.2 --release, PASS
017  2026-12-26  metal ECO          +109.7    0      +3.3      n/a       0      7,842        1.3 fix, SIGNOFF PASS
018  2026-12-26  GDS, sign-off      +109.7    0      +3.3      0         0      7,842        clean clone, 1.0 to 1.3
019  2026-12-26  release            +109.7    0      +3.3      0         0      7,842        1.3 --release, PASS
020  2026-12-26  legal placement    +11.7     0      n/a       n/a       n/a    7,611        2.0 grade, ideal clocks
021  2026-12-26  GDS, sign-off      +53.9     0      +3.0      26        0      7,937        2.0, second sign-off PASS
022  2026-12-26  GDS, sign-off      +53.9     0      +3.0      26        0      7,937        clean clone, 1.0 to 2.0
023  2026-12-26  release            +53.9     0      +3.0      26        0      7,937        2.0 --release, PASS
024  2026-12-26  analysis           n/a       n/a    n/a       n/a       n/a    n/a          extraction gap, 2.0 layout
025  2026-12-26  global route       +64.9     0      +2.1      0         n/a    n/a          2.1, placed -60.3
026  2026-12-26  GDS, sign-off      +68.3     0      +1.5      0         0      7,990        2.1, 29 passed, no record row
027  2026-12-26  GDS, sign-off      +68.3     0      +1.5      0         0      7,990        clean clone, 1.0 to 2.1
028  2026-12-27  release            +68.3     0      +1.5      0         0      7,990        2.1 --release, PASS
029  2026-12-27  RTL simulation     n/a       n/a    n/a       n/a       n/a    n/a          2.1.1 assertion guard
030  2026-12-27  GDS, sign-off      +68.3     0      +1.5      0         0      7,990        clean clone, 1.0 to 2.1.1
031  2026-12-27  release            +68.3     0      +1.5      0         0      7,990        2.1.1 --release, PASS
===  ==========  =================  ========  =====  ========  ========  =====  ===========  ===========================

Overflow counts gcell edges over capacity as each run's record gives it.
For runs 021 to 023 it is the router's own pass, after which the stage's
repairs and incremental routes ended with 15. For run 025 both are 0.

- 001: first synthesis and the buffer depth.
- 002: first floorplan, placement and a stock clock tree.
- 003: the mutant check's baseline failed on the netlist form of the RTL.
- 004: the landing checks' flow through placement on the depth-48 netlist.
- 005: first whole sign-off run on a routed layout.
- 006: the outline at RTL freeze.
- 007: whole sign-off passes, with the project's own checks.
- 008: make signoff from a clean checkout reproduces run 007.
- 009: make signoff from a clean clone on the new locked limits exits 0, recorded.
- 010: the release run of 1.0 on run 009's build.
- 011: the release 1.1 ECO on the released database and its first sign-off.
- 012: make signoff from a clean clone signs off release 1.0 and the 1.1 ECO
  side by side, recorded.
- 013: the release run of 1.1 on run 012's build.
- 014: the release 1.2 spare cells on the 1.1 database and their first
  sign-off; the cause of the 1.0 RTL's two misses in the 1.1 rate sweep.
- 015: make signoff from a clean clone signs off releases 1.0, 1.1 and 1.2
  side by side, recorded.
- 016: the release run of 1.2 on run 015's build.
- 017: the release 1.3 metal-only fix on the 1.2 database and its first
  sign-off; the first choice of muxes and why it changed.
- 018: make signoff from a clean clone signs off releases 1.0 to 1.3, two at
  a time, recorded.
- 019: the release run of 1.3 on run 018's build.
- 020: the 1.25 GHz grade synthesized and judged at placement.
- 021: the grade's layout and its first whole sign-off; the case generator's
  pause rule and the shift-mode hold of the lane-to-core crossings, each
  closed at its cause, and the second sign-off.
- 022: make signoff from a clean clone signs off releases 1.0 to 1.3 and the
  1.25 GHz grade, recorded.
- 023: the release run of 2.0 on run 022's build.
- 024: the extraction gap on the core trunk, measured on release 2.0's
  layout, its cause and the margin that release 2.1 keeps.
- 025: release 2.1 judged at placement and global route, twelve layouts and
  the global-route fix.
- 026: release 2.1's layout and its first whole sign-offs, the port buffers
  that they asked for, and the project's checks.
- 027: make signoff from a clean clone signs off releases 1.0 to 2.1, six
  configurations, with the checks in four groups side by side, recorded.
- 028: the release run of 2.1 on run 027's build.
- 029: the lane buffer's assertion after a reset that ends before its
  recovered clock starts, the grade's patch, the identical synthesis, the
  equivalence proofs and the lane bench in the simulator and in Verilator.
- 030: make signoff from a clean clone of release 2.1.1 signs off all six
  configurations on a new machine, recorded figures unchanged.
- 031: the release run of 2.1.1 on run 030's build.
