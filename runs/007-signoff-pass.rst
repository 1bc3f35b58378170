Run 007: whole sign-off passes
==============================

The layout of run 005 was repaired in its ECO stage (hold with a 5 ps
margin after extraction, the SDC read again after extraction) and the clock
gates' test-enable nets got fan-out buffers. The first attempt of this run
stopped because those 113 buffers had the names of their own output nets,
which sign-off's netlist reader refuses::

    ERROR: Cannot add cell `\net10_enable_0' because a signal with the same name
    was already created at .../layout/final.v:34881

With the buffers renamed, ``signoff run signoff/rha.toml --record`` gave::

    SIGNOFF PASS rha: 29 passed; not applicable: frozen, antenna, levels, faults, record

RTL at commit f1b6c89, layout scripts at commit bfbd04b.

=============================  ==================  ==================
Figure                         Run 005             Run 007
=============================  ==================  ==================
setup, worst of modes (SS)     +123.7 ps           +117.7 ps
hold, worst of modes (FF)      -5.5 ps             +3.3 ps
clock-gate SE slew (SS)        386 ps (85 pins)    within 320 ps
gate-level runs                1 failing           22 of 22
cell area                      7,748 um2           7,775 um2
power, workload                68.7 mW             68.7 mW
clock latency / skew           243.5 / 51.3 ps     242.3 / 49.2 ps
port skew                      23.4 ps             23.2 ps
static IR drop                 0.39% (all straps)  0.74% (feed points)
=============================  ==================  ==================

The project's own checks on the same layout (``make checks``), all passing:

===============================  ===========================  =========
Check                            Measured                     Limit
===============================  ===========================  =========
clk_core insertion, SS           219.1 to 284.5 ps            350 ps
clk_core skew, SS / FF           65.4 / 42.1 ps               80 ps
rxclk0..3 insertion, SS          116.1 to 147.2 ps            350 ps
rxclk0..3 skew, SS               18.2 to 26.4 ps              80 ps
scan_clk insertion, shift SS     228.3 to 293.8 ps            350 ps
scan_clk skew, shift SS / FF     65.4 / 44.8 ps               80 ps
Gray bus delay, worst, SS        230.4 ps (lane 3 read)       500 ps
Gray bus spread, worst, SS       69.1 ps (lane 3 write)       200 ps
SLVT share                       5.40% (2,042 cells)          32%
outline                          4.000:1, 53.99% at start     4:1, 54%
scan shift                       12 chains, 256 bits each     no break
four-state run                   no unknown control output    none
===============================  ===========================  =========

The planted faults of the clock and Gray bus checks, of the routed-layout
check and of every check that CI runs fail as they should.
