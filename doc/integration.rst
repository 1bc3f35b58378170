Mannheim-RHA integration notes
==============================

Mannheim-RHA is delivered as one hard block, ``rha``, on ASAP7. One copy sits
in each of the four strips of the fail-analysis ASIC, between the capture-link
SerDes quad on its north side and the fail-memory controller on its south
side. The block runs on clk_core at 1.0625 GHz and on four recovered lane
clocks. It takes one clk_core and its set of resets, lanes and scan pins.

The ports, records and registers are specified in Mannheim-RHA interface, and
the design behind them in Mannheim-RHA specification.

These notes cover two grades. Release 2.0 is the 1.25 GHz grade, described
in its own section below (run 022), and release 2.1 is that grade with its
scan chains balanced across the clock trees, in the section after it. For the base grade this is release 1.3:
release 1.2 with the correlation queue's occupancy in
every status record, made in the metal layers only from release 1.2's spare
cells. Its figures come from run 018, the ``make signoff`` from a clean clone
that rebuilt releases 1.0, 1.1 and 1.2, made the fix on the 1.2 routed
database and signed off all four (SIGNOFF PASS), and run 019 passed sign-off's
release bars on the 1.3 layout. Figures that no later release changed are
those of run 009, the release 1.0 sign-off, and are marked so. The worst setup
slack is +109.7 ps at SS and the worst hold slack +3.3 ps at FF, over both
modes, as in release 1.2.

The block has 37,855 placed cells of its function, and 554 spare cells
beside them, against the requirements' estimate of about 51,000, with the
elastic buffers at their largest allowed depth and no logic added or cut (Mannheim-RHA specification, Size). The known weaknesses
are listed at the end of these notes.

The 1.25 GHz grade (release 2.0)
--------------------------------

Release 2.0 is a faster grade of the same block for testers whose capture
links run at 20 Gb/s per lane. It is release 1.3's function, synthesized and
laid out again for clk_core at 1.25 GHz, and it drops into the base grade's
place in the strip: its LEF abstract has release 1.3's outline, pins, pin
layers and pin positions (``make g1250-checks``, which fails on a copy with
one lane pin moved), and its power feed points are the base grade's. It has
a sign-off configuration of its own, ``signoff/rha_1250.toml``, and hand-off
views under ``build/handoff_1250/``. Figures are from run 022, the
clean-clone ``make signoff``, and equal run 021's second sign-off.

=================================  =========================  =========================
Item                               Base grade (1.0 to 1.3)    1.25 GHz grade (2.0)
=================================  =========================  =========================
``clk_core``                       0.941 ns (1.0625 GHz)      0.800 ns (1.25 GHz)
``rxclk0..3``, timed at +300 ppm   1.881 ns (531.25 MHz)      1.599 ns (625 MHz)
``scan_clk``                       10 ns                      10 ns
throughput at +300 ppm             531 records/us             624 records/us
fail-capture latency               11 core cycles, 10.4 ns    11 core cycles, 8.8 ns
worst setup at SS                  +109.7 ps (func)           +53.9 ps (func)
worst hold at FF                   +3.3 ps                    +3.0 ps (both modes)
``res_*`` output setup at SS       +210 ps                    +74.0 ps
``res_ready`` input setup at SS    met                        +85.0 ps
SRAM loads counted                 3.5 mW, 6.0 mW (queue)     4.12 mW, 7.06 mW (queue)
power on the workload at TT        68.7 mW                    80.5 mW
static drop, worst rail            0.74%                      0.87% (6.06 mV)
SLVT share                         5.32%                      5.69%
placed cells                       37,855 and 554 spares      38,709 and 554 spares
=================================  =========================  =========================

The port budgets are the base grade's absolute figures (470 ps output delay
on ``res_data`` and ``res_valid``, 400 ps input delay on ``res_ready``,
lane inputs valid 100 to 800 ps after rxclkN), so the block keeps less of the
shorter cycle at the result port. The functional scan pins take 40% of the
core period, 320 ps. The shift mode is the base grade's. The grade's
``res_*`` figures are from the flow's timer on the final layout
(``make g1250-paths``), and sign-off's port timing passes with them.

Clock insertion of the grade (``make g1250-checks``, late arrivals with the
derates, ps):

=============  ======  ========  ========  ========  ========
Clock          Mode    Corner    Max       Mean      Skew
=============  ======  ========  ========  ========  ========
``clk_core``   func    SS        282.4     252.2     64.0
``clk_core``   func    FF        188.1     169.7     42.2
``rxclk0``     func    SS        146.9     135.1     31.7
``rxclk1``     func    SS        143.9     135.5     34.7
``rxclk2``     func    SS        140.1     133.3     26.6
``rxclk3``     func    SS        144.0     136.0     25.5
``rxclk0``     func    FF        94.0      85.5      23.8
``rxclk1``     func    FF        91.6      85.6      22.7
``rxclk2``     func    FF        88.8      83.8      17.8
``rxclk3``     func    FF        93.7      87.4      17.6
``scan_clk``   shift   SS        293.8     263.4     64.0
``scan_clk``   shift   FF        193.4     172.5     47.9
=============  ======  ========  ========  ========  ========

Gray buses of the grade (worst bit delay and spread at the first stage, ps):

====  =======  ==========  ==========  ===========  ===========
Lane  Pointer  Delay SS    Delay FF    Spread SS    Spread FF
====  =======  ==========  ==========  ===========  ===========
0     write    171.8       81.4        20.7         10.8
0     read     115.9       59.0        41.2         20.6
1     write    196.5       90.1        45.3         22.8
1     read     201.8       94.0        68.0         28.9
2     write    208.4       96.1        19.6         9.7
2     read     181.3       83.5        70.8         30.4
3     write    172.6       80.0        34.6         15.0
3     read     228.9       107.0       95.2         40.1
====  =======  ==========  ==========  ===========  ===========

The spare islands are release 1.2's, with the same cells, placed with the
design (Mannheim-RHA specification, 1.25 GHz grade), so the grade takes
metal-only fixes as release 1.3 did. None of them is in use.

Balanced scan chains (release 2.1)
----------------------------------

Release 2.1 is the 1.25 GHz grade with its twelve scan chains balanced
across the clock trees, which cuts the tester's load time per pattern by
30%. Its function, netlist, pins, pin order, outline, LEF abstract, power
feed points and spare islands are release 2.0's, and it drops into the same
place. It has the sign-off configuration ``signoff/rha_1250_chains.toml`` and
hand-off views under ``build/handoff_1250_chains/``. Figures are from run
026, the first whole sign-off of the layout.

=======  =======================================  ===============================  =======================================================  ==========
Chain    Pins                                     Release 2.0                      Release 2.1                                              Output 2.1
=======  =======================================  ===============================  =======================================================  ==========
0 to 7   ``scan_in[0..7]``, ``scan_out[0..7]``    clk_core, 931 flops, complement  clk_core, rxclkN, clk_core (N = chain / 2); 1,186 flops  true
8 to 11  ``scan_in[8..11]``, ``scan_out[8..11]``  rxclkN, 1,695 flops, complement  rxclkN, 1,185 flops                                      complement
=======  =======================================  ===============================  =======================================================  ==========

A full load takes 11.86 us at 100 MHz, where release 2.0's took 16.95 us.
Core chain C carries 255 flops of lane C / 2 between two lock-up latches,
``scan_lockup_C_0`` (clocked by clk_core's tree, into the lane segment) and
``scan_lockup_C_1`` (clocked by the lane's tree, out of it). Each is a
DLLx1, open while its clock is low, beside its launching flop. A latch adds
no shift cycle. The chain order, the cells on each chain and the output
polarity are in ``build/g1250_chains/checks/scan/`` after ``make
chains-checks``, and the flow's own list is
``build/g1250_chains/flow/reports/asap7/rha/base/scan_chains.rpt`` and
``scan_links.rpt``.

What the chip's test program changes:

- the pattern set, generated again for the new chain order and lengths,
- the unload compare of chains 0 to 7, whose output is now the shifted bit
  itself and no longer its complement,
- the shift count per load, 1,186 in place of 1,695.

The pins, ``scan_en``, ``test_mode``, ``scan_clk`` at 10 ns and the shift
mode's port budgets are as before. The links between trees need each phase
of ``scan_clk`` to be longer than the skew between two trees and the latch's
delay, under 1 ns, and the shift constraints time a 50% duty cycle.

=================================  =========================  =========================
Item                               Release 2.0                Release 2.1
=================================  =========================  =========================
worst setup at SS                  +53.9 ps (func)            +68.3 ps (func, ``res_ready``)
worst hold at FF                   +3.0 ps (both modes)       +1.5 ps (both modes, SRAM address)
scan load at 100 MHz               16.95 us                   11.86 us
SLVT share                         5.69%                      9.09%
placed cells                       38,709 and 554 spares      39,172 and 554 spares
power on the workload at TT        80.5 mW                    81.0 mW
static drop, worst rail            0.87% (6.06 mV)            0.87% (6.06 mV)
=================================  =========================  =========================

Every signal port except the clocks, the lane inputs and ``scan_en`` now
has a buffer of its own beside it (161 ports), so the port timing of the
hand-off views includes one BUFx2 at each. Clock insertion of release 2.1
(``make chains-checks``, late arrivals with the derates, ps):

=============  ======  ========  ========  ========  ========
Clock          Mode    Corner    Max       Mean      Skew
=============  ======  ========  ========  ========  ========
``clk_core``   func    SS        279.4     251.0     65.9
``clk_core``   func    FF        186.4     168.6     45.0
``rxclk0``     func    SS        149.1     137.2     30.3
``rxclk1``     func    SS        140.4     133.3     15.4
``rxclk2``     func    SS        144.3     135.3     28.0
``rxclk3``     func    SS        145.9     136.2     20.1
``scan_clk``   shift   SS        288.8     261.4     65.9
``scan_clk``   shift   FF        191.5     171.4     45.7
=============  ======  ========  ========  ========  ========

Changes in release 2.1.1
------------------------

- RTL: the lane buffer's rxclkN-side assertion is disabled until the
  synchronizer's running flag is high, so a run with the block's assertions
  on from the rise of a reset no longer stops when a recovered clock starts
  only after that reset (Mannheim-RHA specification, Assertion guards). The
  RTL's logic is unchanged.
- Netlists, layout, GDS, views and timing are release 2.1's.

Changes in release 1.3
----------------------

- Function: a status record carries the correlation queue's occupancy in
  bits 96:88, the number of records in the queue in the cycle in which the
  record is built (Mannheim-RHA interface, Result records). It leaves out
  the FIFO ahead of the queue and the output skid buffer, which hold up to six
  more. Correlation records, latency and every other field are unchanged.
- Layout: a metal-only fix on the release 1.2 routed database. 16 spares of
  the status island are connected and 45 nets rerouted, and no cell is added,
  removed, moved or resized. Only M1, V1, M2, V2, M3, V3 and M4 differ from
  release 1.2's GDS, so these seven masks are the ones to order (Spare cells,
  below, and ``doc/release.rst``).
- Timing: the new paths have at least +138.5 ps of setup at SS and +88.8 ps
  of hold at FF. The block's worst figures are release 1.2's (Port timing and
  the run records).
- The LEF abstract equals release 1.2's, and the timing models keep their
  arcs.

Changes in release 1.2
----------------------

- Spare cells: 13 islands of 32 gates, four to six spare flip-flops and their
  tie cells (554 cells) are placed in the 1.1 layout's free sites, so that a
  later fix can be made in the metal layers only (Spare cells, below, and
  Mannheim-RHA specification, Spare cells). The function is that of
  release 1.1.
- Layout: an ECO on the 1.1 routed database that moves, resizes and removes
  no cell. Fill gave way only inside the islands, the tie nets were routed
  and the wiring of a few neighboring nets was redone by the router. Ports,
  pins, outline, clock trees and placement are unchanged.
- Timing: every mode and corner is within 0.3 ps of release 1.1, and hold at
  FF is unchanged at +3.3 ps.
- The LEF abstract equals release 1.1's, and the timing models keep their
  arcs.

Changes in release 1.1
----------------------

- Function: lock is lost at the end of the 3rd core cycle in which one lane's
  skid slice is empty while another lane's holds a word, in place of the
  32nd. A recovered clock that stops without a lane reset now drops lock
  before a record is made from its later words, on the last lane for any stop
  of two words or more (Mannheim-RHA interface, Alignment and lock). No port,
  register, record format or other rule changed.
- Layout: an ECO on the released routed database. Ports, pin shapes and
  order, the outline, the clock trees and every placed cell are unchanged but
  for 34 cells added and 12 removed in the aligner, and 109 nets rerouted.
  The LEF abstract equals release 1.0's (``make check-lef`` with
  ``LEF_REFERENCE``), so the chip's floorplan and routing need no change.
- Timing: the worst setup at func SS is 7.7 ps lower (+109.9 ps), on a path
  inside the aligner. Port budgets, clock insertion, skew and the Gray-bus
  figures are unchanged, and so is hold (+3.3 ps at FF). The timing models
  were written again from the ECO database.
- Hand-off SDC: the shift SDC leaves ``scan_en`` free and times every
  register in OpenSTA as written (Hand-off SDC). Release 1.0's held it at 1
  and left 16,707 endpoints unconstrained.

Outline and pins
----------------

=========================  =============================================
Item                       Value
=========================  =============================================
die                        340.200 x 85.050 um (4:1), 28,934 um2
core rows                  273.888 x 84.240 um on the die's south edge
routing layers             M1 to M7, with M7 the top supply layer
=========================  =============================================

==========  ==================================================================
Edge        Pins
==========  ==================================================================
north       ``lane0_data`` to ``lane3_data`` in lane order from west to east,
            on M5 at a 0.432 um pitch, each with its ``rxclkN`` at the center
            of its group. Lane N's group is centered at (2N+1)/8 of the die
            width (42.5, 127.6, 212.6 and 297.7 um), which matches a SerDes
            lane pitch of a quarter of the width.
south       ``res_data``, ``res_valid`` and ``res_ready`` on M3 at a 0.108 um
            pitch, near the east end between the last bank SRAM and the
            queue
west        ``clk_core`` and ``scan_clk`` on M6 at mid-height, the resets on
            M4 above them, and ``test_mode``, ``scan_en``, ``scan_in`` and
            ``scan_out`` on M4 below
==========  ==================================================================

The table below is generated from the final DEF (``make doc-tables``). Each
position is the pin's center along its edge, from the die's south-west corner.
In shift mode every port is timed on scan_clk.

.. include:: pins.rst

Port timing
-----------

The budgets apply at SS, 0.63 V, 100 C with 5% OCV, and at FF as well. In the
block's own timing each input is driven by a ``BUFx2_ASAP7_75t_R`` and each
output drives 5 fF.

===================================  ==========  ===========================================
Port                                 Clock       Budget
===================================  ==========  ===========================================
``lane0_data`` to ``lane3_data``     rxclkN      valid from 0.100 ns to 0.800 ns after the
                                                 rising edge of rxclkN, both measured at
                                                 the block's pins
``res_data``, ``res_valid``          clk_core    output delay 0.470 ns, minimum 0 ns
``res_ready``                        clk_core    input delay at most 0.400 ns, at least 0 ns
``core_rst_n``, ``laneN_rst_n``      none        asynchronous, low active, at least 8 ns
                                                 long
``test_mode``                        none        static in each mode
``scan_in``, ``scan_out``, func      own chain   0.376 ns input and output delay, in
mode                                             clk_core for chains 0 to 7 and rxclkN
                                                 for chain 8 + N
every port, shift mode               scan_clk    4.0 ns input and output delay
===================================  ==========  ===========================================

The result port's budgets count from the mean clock arrival at the block's
port registers, given for each clock below. The fail-memory controller's
capture registers must therefore be clocked close to that mean. The ``res_``
registers sit next to their pins and drive them directly.

The lane inputs are timed against rxclkN at the pin, not against an ideal
clock, so the SerDes must hold the 0.1 to 0.8 ns window at the block's pins
with its clock and data routing included.

=====================================  ==================================================
Port figure (run 009)                  Value
=====================================  ==================================================
result port output setup at SS         +210 ps (``res_valid``)
result port output hold at FF          +49 ps (``res_data[19]``)
``res_ready`` input setup at SS        +166 ps
``res_ready`` input hold at FF         +29 ps
clk_core port registers                146, the ``res_`` registers among them,
                                       within 19.8 ps of the mean arrival at SS
lane capture registers                 35 per lane, within 14.8 ps of rxclkN's mean
                                       arrival at SS
lane input setup at SS                 +939 ps
lane input hold                        +17.2 ps at SS and +35.3 ps at FF (lane 0)
=====================================  ==================================================

Link requirements
-----------------

The block relies on these properties of the capture link, which Mannheim-RHA
interface, Lane words, states in full.

- The four lanes carry one transmitter's words, so their recovered clocks
  share one average rate within +/-300 ppm of 531.25 MHz.
- Lanes differ by at most 8 words of skew.
- An alignment marker is sent on all four lanes in one slot at least once
  every 2,048 words and at most once every 64 words.

A link outside these limits makes the block drop lock and count it, and it
can misassemble records if markers come closer than 64 words.

Clocks
------

=============  ==========================  ===========  ==========================
Clock          Period                      Pin          Insertion budget, skew
=============  ==========================  ===========  ==========================
``clk_core``   0.941 ns                    west         at most 350 ps, 80 ps
``rxclk0..3``  1.881 ns (531.25 MHz        north,       at most 350 ps, 80 ps
               +300 ppm), asynchronous     center of
                                           each lane
                                           group
``scan_clk``   10 ns                       west         at most 350 ps, 80 ps
=============  ==========================  ===========  ==========================

The block keeps the insertion of each clock at or under 350 ps in either
mode. The lane trees are kept short for the lane input hold, so their
insertion is far below the budget. The chip balances the block against its
neighbors by padding its branches to each clock's measured value.

The insertion over all sinks comes from our clock report, which takes the
late arrival with the 5% derate at every register and SRAM clock pin. Clock
gates are not sinks. All clock figures are in ps on the routed layout of run
007.

.. list-table::
   :header-rows: 1
   :widths: 14 9 10 9 12 12 12 12

   * - Clock
     - Mode
     - Sinks
     - Corner
     - Minimum
     - Maximum
     - Mean
     - Skew
   * - ``clk_core``
     - func
     - 7,459
     - SS
     - 219.1
     - 284.5
     - 252.3
     - 65.4
   * - ``clk_core``
     - func
     - 7,459
     - FF
     - 146.7
     - 188.8
     - 170.3
     - 42.1
   * - ``rxclk0``
     - func
     - 1,698
     - SS
     - 118.1
     - 140.1
     - 133.2
     - 22.0
   * - ``rxclk0``
     - func
     - 1,698
     - FF
     - 74.5
     - 89.5
     - 84.0
     - 15.0
   * - ``rxclk1``
     - func
     - 1,698
     - SS
     - 116.1
     - 139.9
     - 133.6
     - 23.8
   * - ``rxclk1``
     - func
     - 1,698
     - FF
     - 72.4
     - 89.9
     - 84.2
     - 17.6
   * - ``rxclk2``
     - func
     - 1,698
     - SS
     - 120.8
     - 147.2
     - 138.2
     - 26.4
   * - ``rxclk2``
     - func
     - 1,698
     - FF
     - 78.4
     - 94.5
     - 87.9
     - 16.1
   * - ``rxclk3``
     - func
     - 1,698
     - SS
     - 125.2
     - 143.4
     - 136.5
     - 18.2
   * - ``rxclk3``
     - func
     - 1,698
     - FF
     - 78.8
     - 93.3
     - 87.8
     - 14.6
   * - ``scan_clk``
     - shift
     - 14,251
     - SS
     - 228.3
     - 293.8
     - 261.0
     - 65.4
   * - ``scan_clk``
     - shift
     - 14,251
     - FF
     - 148.4
     - 193.2
     - 171.7
     - 44.8

The port budgets count from sign-off's mean arrival at each clock's port
registers, which the table below gives at every corner. It lies below the
mean over all sinks, because the port registers sit near the clock pins. The
last column is the port register farthest from the mean at SS.

.. list-table::
   :header-rows: 1
   :widths: 14 9 14 11 11 11 18

   * - Clock
     - Mode
     - Port registers
     - SS
     - TT
     - FF
     - Farthest from the mean
   * - ``clk_core``
     - func
     - 146
     - 238.9
     - 188.3
     - 162.3
     - 19.8
   * - ``rxclk0``
     - func
     - 35
     - 119.9
     - 91.4
     - 76.6
     - 13.0
   * - ``rxclk1``
     - func
     - 35
     - 120.3
     - 91.6
     - 76.8
     - 14.8
   * - ``rxclk2``
     - func
     - 35
     - 124.1
     - 94.9
     - 79.9
     - 10.9
   * - ``rxclk3``
     - func
     - 35
     - 122.9
     - 94.7
     - 80.1
     - 10.1
   * - ``scan_clk``
     - shift
     - 286
     - 242.3
     - 188.9
     - 161.2
     - 23.2

Sign-off's own figures are a worst skew of 49.2 ps and a worst slew at a
register clock pin of 36.0 ps at TT.

Each clock root passes through a clock mux next to its pin. In shift mode
``test_mode`` selects ``scan_clk`` at all five roots, so the chip needs no
clock mux for this block.

Resets
------

Both resets are asynchronous and low active, and the block synchronizes them
into every clock domain. They need no sequence. Either one can be asserted
alone at any time, in mid-traffic, and their minimum length is 8 ns with the
clocks running. A lane reset asserted while its rxclk is stopped is kept until
the clock returns.

- ``laneN_rst_n`` clears lane N on both its clocks and drops lock. The other
  lanes, the counters and the result port keep running.
- ``core_rst_n`` clears the core logic and the write side of every lane.
  ``res_valid`` is low from the third rising edge of clk_core after
  ``core_rst_n`` falls.
- After either reset the block searches for alignment, and records pass after
  two marker groups.

While ``test_mode`` is high all synchronized resets are held released.

Power
-----

The block has one supply pair, VDD and VSS, and is fed on its M7 straps. The
straps are 0.544 um wide at a 10.8 um pitch, 27 per net, and each is a pin in
the LEF. The chip's M8 straps must cross the block every 21.6 um per net and
drop onto the M7 straps of their net, VDD at y = 5.4 + 21.6k um and VSS at
y = 16.2 + 21.6k um from the block's south edge. That gives 108 feed points
per net, in 4 rows of 27.

=====================================  ======================================
Item (run 009)                         Value
=====================================  ======================================
SRAM load counted (eight 256x64)       3.5 mW each
SRAM load counted (256x128 queue)      6 mW
power on the workload at TT            68.7 mW, of which 60.9 mW are the
                                       macros' own figures
supply current on the workload at TT   98 mA on VDD and on VSS (68.7 mW at
                                       0.70 V)
static drop, VDD                       0.64% (4.47 mV)
static drop, VSS                       0.74% (5.16 mV)
share of the 3% drop budget            0.74 points, so 2.26 points are left
                                       for the chip's grid down to the feed
                                       points
=====================================  ======================================

The block keeps its static IR drop under 3% of the supply on each rail,
counted from the feed points. In run 009 each net is fed only at its 108 feed
points, so the figures include the drop along the block's M7 straps between
them. The chip's drop down to the feed points adds to it, and the chip must
hold that share. The SRAM views are typical only, so power and drop are
estimates.

Scan
----

The block has 12 scan chains. Chains 0 to 7 hold clk_core registers and
chain 8 + N holds the registers of rxclkN. ``scan_clk`` runs at 100 MHz, and
``test_mode`` is static in each mode.

=========  ==================================  ================  ===============  ==========
Chain      Pins                                Length            Output polarity  Full load
=========  ==================================  ================  ===============  ==========
0 to 7     ``scan_in[N]`` to ``scan_out[N]``   931 flops each    complement       9.31 us
8 to 11    ``scan_in[N]`` to ``scan_out[N]``   1,695 flops each  complement       16.95 us
=========  ==================================  ================  ===============  ==========

A shift needs ``test_mode`` and ``scan_en`` high and ``scan_clk`` at 100 MHz,
one bit a cycle on every chain at once, so a full load of all chains takes
16.95 us. The ASAP7 scan flop has an inverting output, so each chain gives the
shifted bit or its complement at ``scan_out``, fixed by the inversions along
it. The table counts them in the final netlist of run 009, where a shift of
256 bits through every chain passes in the simulator. The pins' positions are
in the pin table.

Gray-bus skew
-------------

Each lane has a Gray write pointer into clk_core and a Gray read pointer back
into rxclkN, 7 bits each at ``EB_DEPTH`` 48. The limits are a delay under
500 ps from the source flop to the first synchronizer flop on each bit, and a
bit-to-bit spread under 200 ps at that flop. The table gives the delay of the
worst bit and the spread of the data arrivals, with the source clock's latency
included. The figures come from our own Gray-bus script (``make check-gray``)
on the routed layout of run 009, in ps.

.. list-table::
   :header-rows: 1
   :widths: 8 10 22 15 15 15 15

   * - Lane
     - Pointer
     - Direction
     - Delay at SS
     - Delay at FF
     - Spread at SS
     - Spread at FF
   * - 0
     - write
     - rxclk0 to clk_core
     - 212.8
     - 99.7
     - 44.1
     - 20.2
   * - 0
     - read
     - clk_core to rxclk0
     - 125.8
     - 64.1
     - 53.5
     - 28.3
   * - 1
     - write
     - rxclk1 to clk_core
     - 156.8
     - 72.6
     - 37.3
     - 15.7
   * - 1
     - read
     - clk_core to rxclk1
     - 168.5
     - 81.6
     - 19.1
     - 8.7
   * - 2
     - write
     - rxclk2 to clk_core
     - 157.4
     - 73.2
     - 64.8
     - 30.6
   * - 2
     - read
     - clk_core to rxclk2
     - 186.8
     - 87.7
     - 30.6
     - 13.8
   * - 3
     - write
     - rxclk3 to clk_core
     - 175.1
     - 83.0
     - 69.1
     - 34.6
   * - 3
     - read
     - clk_core to rxclk3
     - 230.4
     - 106.9
     - 39.9
     - 13.2

Spare cells
-----------

Release 1.2 carries 13 islands of spare cells for metal-only fixes. Each
island holds 8 INVx1, 2 BUFx2, 6 NAND2x1, 4 NOR2x1, 2 each of AOI21x1,
OAI21x1, AOI22x1, OAI22x1 and AO22x1 (a 2:1 mux with an inverter on the
select), one XOR2x1 and one XNOR2x1, and SDFHx1 flip-flops for the clocks of
its region. All are RVT. Every input is tied low to a TIELOx1 of the island,
at most 16 inputs a tie cell, and every output is open. The cells, tie cells
and tie nets are named ``spare_*`` and must be kept by any tool that reads the
netlist. The spare flip-flops are on no scan chain and their clock pins are
tied. The specification (Spare cells) gives what a fix that uses one must
connect, and what a wire to an island costs at SS.

.. Generated by scripts/spare_plan.py from flow/spares.toml and build/spare/layout/rha.def.

=======  ======================================================  ===================  ===================  =====  ====================  ====
Island   Serves                                                  Cell origins x (um)  Cell origins y (um)  Gates  Flip-flops            Ties
=======  ======================================================  ===================  ===================  =====  ====================  ====
lane0    lane 0 under its pins                                   39.9 to 44.1         68.6 to 71.0         32     4 rxclk0, 2 clk_core  6
lane1    lane 1 under its pins                                   124.7 to 130.0       69.1 to 70.7         32     4 rxclk1, 2 clk_core  6
lane2    lane 2 under its pins                                   210.8 to 214.3       68.6 to 71.8         32     4 rxclk2, 2 clk_core  6
lane3    lane 3, west of the queue                               270.4 to 275.3       68.6 to 71.3         32     4 rxclk3, 2 clk_core  6
align    aligner                                                 166.8 to 172.7       64.3 to 67.8         32     4 clk_core            6
decode   decoder and dispatcher                                  169.0 to 174.0       50.0 to 54.0         32     4 clk_core            6
west     reset synchronizer, clock muxes and bank 0's west side  33.9 to 36.9         20.0 to 21.6         32     4 clk_core            6
bank01   banks 0 and 1 in their pin channel                      74.6 to 77.8         20.0 to 21.9         32     4 clk_core            6
bank23   banks 2 and 3 in their pin channel                      130.9 to 134.2       20.0 to 21.9         32     4 clk_core            6
bank45   banks 4 and 5 in their pin channel                      187.9 to 191.9       19.4 to 22.4         32     4 clk_core            6
bank67   banks 6 and 7 in their pin channel                      244.7 to 249.1       20.0 to 21.3         32     4 clk_core            6
collect  collector and the queue's control                       284.0 to 289.2       19.2 to 21.9         32     4 clk_core            6
status   status registers                                        280.0 to 285.7       36.2 to 39.7         32     4 clk_core            6
=======  ======================================================  ===================  ===================  =====  ====================  ====

From any register, the nearest spare of each kind is at most 51.7 um away
(Manhattan, between cell centers), against a bound of 55 um
(``make spare-check``, run 014).

Release 1.3 uses 16 spares of the status island for the queue occupancy
(Mannheim-RHA specification, Queue occupancy fix in metal). Their inputs
left the tie cells, which stay in place with the inputs that remain. The
spares left for later fixes:

.. Generated by scripts/spare_plan.py from flow/spares.toml, flow/metal.toml and build/metal/layout/rha.def.

=======  ========================================================  ==========  ===============
Island   Used by the fix                                           Gates left  Flip-flops left
=======  ========================================================  ==========  ===============
lane0    none                                                      32          6
lane1    none                                                      32          6
lane2    none                                                      32          6
lane3    none                                                      32          6
align    none                                                      32          4
decode   none                                                      32          4
west     none                                                      32          4
bank01   none                                                      32          4
bank23   none                                                      32          4
bank45   none                                                      32          4
bank67   none                                                      32          4
collect  none                                                      32          4
status   2 aoi22, 4 inv, 2 mux2, 3 nor2, 2 oai21, 2 oai22, 1 xor2  16          4
=======  ========================================================  ==========  ===============

Over the spares that are left, every register is still within 51.7 um of one
of each kind (``make metal-spare-check``).

Hand-off views
--------------

``make signoff`` builds the views below from a clean checkout, those of
release 1.3 from the metal fix's database into ``build/handoff_metal/``
(``make metal-handoff``), those of release 1.2 from the spare database into
``build/handoff_spare/`` (``make spare-handoff``), those of release 1.1 from the ECO database into
``build/handoff_eco/`` (``make eco-handoff``) and those of release 1.0 into
``build/handoff/`` (``make flow-handoff``), after the layouts and before the
sign-off runs. The chip takes release 1.3's. They need none of this
repository's tools to be read.

===================  ================================================  ==========================
View                 Contents                                          Files
===================  ================================================  ==========================
GDS                  the block's layout with its standard cells. The   ``rha.gds``
                     SRAM macros have only LEF and Liberty views, so
                     they are empty cells of their own names
LEF                  abstract with the die's size, every pin on its    ``rha.lef``
                     DEF layer and position, M1 to M7 obstructions
                     and the M7 supply straps as pins
Liberty, func        timing model at SS, TT and FF, one file a         ``rha_func_slow.lib``,
                     corner                                            ``rha_func_typical.lib``,
                                                                       ``rha_func_fast.lib``
Liberty, shift       timing model at SS and FF, for scan timing at     ``rha_shift_slow.lib``,
                     the chip. No typical shift model is written       ``rha_shift_fast.lib``
netlist              final Verilog netlist with scan                   ``rha.v``
SPEF                 parasitics of the routed layout, one extraction   ``rha.spef``
                     for every corner
SDC                  stand-alone constraints for func and shift        ``rha_func.sdc``,
                                                                       ``rha_shift.sdc``
===================  ================================================  ==========================

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

The block's own constraints in ``constraints/`` count the result and scan
port delays from the mean clock arrival at the port registers, through
procedures of the sign-off command. The hand-off SDC of each mode is written
from them on the final layout (``scripts/handoff_sdc.tcl``, with both corners
loaded) and holds plain SDC only. It has the same clocks, uncertainty,
derates, case analysis, port environment, port delays, crossings and
exceptions, in ps and fF. Every port delay names its reference pin, the
clock pin of the register nearest the clock's mean arrival at both corners,
and the file's header gives each clock's reference pin with the mean arrival
that it stands for.

``make check-handoff-sdc`` reads each file back in plain STA with only the
hand-off netlist, SPEF and the kit's Liberty, one corner a session, and sets
its worst slack against sign-off's in the same mode and corner. The limit is
2% of the clk_core period (18.8 ps).

=====  ======  ==================  ==================  =================  =================
Mode   Corner  Setup, hand-off ps  Setup, sign-off ps  Hold, hand-off ps  Hold, sign-off ps
=====  ======  ==================  ==================  =================  =================
func   SS      +104.7              +109.7              +17.2              +17.2
func   FF      +313.2              +317.3              +5.0               +3.3
shift  SS      +243.7              +248.0              +6.5               +9.1
shift  FF      +363.6              +365.0              +5.0               +3.3
=====  ======  ==================  ==================  =================  =================

The table is release 1.2's (run 015). The mean clock arrivals in the header
lie within 6.4 ps of sign-off's. The read-back uses the flow's extraction and
sign-off extracts its own, which accounts for the 5.0 ps at func SS on the
same path (9.9 ps on release 1.0).

The shift SDC leaves ``scan_en`` free. The ASAP7 clock gate has a second
clock arc whose condition holds when its SE pin is 1, and OpenSTA then
disables the gate's unconditional arc, so a clock gate whose SE is held at 1
passes no rising edge and the registers behind it go untimed. ``scan_en``
reaches only SE pins (14,228 scan flops and 927 clock gates), so freeing it
adds only its own paths to those pins, with setup slack above 5 ns at SS and
hold slack above 37 ps at FF. A chip-level SDC that holds ``scan_en`` at 1
meets the same effect in OpenSTA. The read-back times each SDC as written and
counts the unconstrained endpoints in each mode at each corner: none in
either mode. Release 1.0's shift SDC held ``scan_en`` at 1 and left 16,707
endpoints unconstrained, and the read-back fails on it (its planted case).

Timing models
~~~~~~~~~~~~~

Each model is written in a session with only its corner's libraries, from a
copy of its mode's SDC without ``set_driving_cell``, so no driving cell is
counted into the arcs. The models leave out the path exceptions that end
inside the block, such as the synchronizer bounds, so they can be tighter
than the block's own timing. Their delay arcs carry no derate, and the chip
derates them as it does any other cell.

``make check-model-arcs`` sets the main arcs of every model against flat STA
of the final layout at the same corner and mode, with zero port delays, a
40 ps input slew and no load outside the block, which is a point of every
table. The tolerance is 5 ps on times and 5% on capacitance, at every bit.
One gap is larger, on the safe side, and is allowed in
``signoff/model_arcs.allow``: the setup of ``res_ready``, where the model is
17.8 ps pessimistic. The router's timer writes the models and gives an
OA331x1 on that path, with two of its inputs on one net, about 12 ps more
delay than the sign-off timer, because it takes two inputs on one net as
switching together. The other 5.5 ps (fall) to 6.9 ps (rise) come from the
model writer, not its timer: the model lies that far above the router's own
flat timing of the same path. The difference stays the same at input and
clock slews of 5, 40 and 80 ps, without derates, with the shared-net arcs
disabled, and it is still 3.8 to 4.6 ps on the next-worst endpoint once the
OA331x1 is disabled. OCV derate, clock latency and pessimism removal are ruled
out, since hold agrees within 0.1 ps. Its cause is not known. The table gives
the functional model at SS of release 1.1, written from the ECO database
(run 012). Release 1.0's model gives the same figures within 0.05 ps, and
release 1.2's within 0.11 ps (run 015), with the same gaps.

======================  ==============  ========  =========  ========  ======
Arc                     Ports           Clock     Model ps   Flat ps   Gap ps
======================  ==============  ========  =========  ========  ======
setup                   ``lane0_data``  rxclk0    41.89      42.24     -0.41
hold                    ``lane0_data``  rxclk0    68.84      68.96     -0.16
setup                   ``lane1_data``  rxclk1    26.07      26.43     -0.40
hold                    ``lane1_data``  rxclk1    54.93      54.96     -0.07
setup                   ``lane2_data``  rxclk2    59.16      59.51     -0.35
hold                    ``lane2_data``  rxclk2    46.51      47.10     -0.60
setup                   ``lane3_data``  rxclk3    98.27      98.67     -0.42
hold                    ``lane3_data``  rxclk3    18.46      19.10     -0.65
setup                   ``res_ready``   clk_core  120.29     102.52    +17.77
hold                    ``res_ready``   clk_core  111.48     111.56    -0.08
clock to output, late   ``res_data``    clk_core  381.70     381.64    +0.40
clock to output, early  ``res_data``    clk_core  310.68     310.52    +0.20
clock to output, late   ``res_valid``   clk_core  421.54     421.52    +0.02
clock to output, early  ``res_valid``   clk_core  392.84     392.69    +0.15
======================  ==============  ========  =========  ========  ======

The model and flat figures are the worst bit of each group, and the gap is
the largest at any one bit. Setup and hold carry the SDC's derates and no
clock uncertainty, and clock-to-output is taken without derates. The clock
pins' capacitance is the same in the model and in the layout: 3.030 fF on
``clk_core``, 0.617 to 0.646 fF on the lane clocks and 5.549 fF on
``scan_clk`` at SS. The other four models agree as closely, with the
``res_ready`` setup gap at 12.2 ps (func TT), 8.7 ps (func FF), 17.9 ps
(shift SS) and 8.7 ps (shift FF), and ``scan_in`` and ``scan_out`` within
0.9 ps in shift mode.

No path in this table passes through an SRAM. ``make check-lef`` compares the
abstract with the final DEF: the size equals the die, all 301 pins match in
layer and position within 1 nm, no pin is extra, and the obstructions cover
every wire and via on M1 to M7. Both checks fail on their planted copies (an
arc 12 ps short, a pin moved by 0.216 um).

Known weaknesses
----------------

- A stop of the last lane's recovered clock that costs exactly one word is
  caught by the empty rule only in most phases, and a lane that runs s words
  ahead of the last is caught by it only for stops of s + 2 words or more.
  Otherwise the next idle or marker slot drops lock, and the records in
  between can be misassembled (Mannheim-RHA specification, Alignment and
  lock).
- The SRAM views are typical only, and the macros are timed with a 10% derate
  each way. Every figure of a path into or out of an SRAM is therefore an
  estimate, and so are the timing models at SS and FF, the power and the IR
  drop.
- The equivalence checker gives no answer on the netlist after the clock tree,
  because it cannot pair the copies that the clock tree step makes of the
  clock gates. Sign-off's own equivalence check (final netlist against the
  synthesized one) and its RTL check (final netlist against the RTL) pass in
  run 012 on both releases. Both hold ``scan_en`` and ``test_mode`` at 0 and leave
  ``scan_out`` out, which the scan shift check covers.
- The timing models give ``res_ready`` a setup up to 17.9 ps longer than
  flat timing of the layout. The error is on the safe side, and its cause is
  only partly known (Timing models).
- The queue occupancy leaves out up to six records in the FIFO and the skid
  buffer, so software that needs the whole backlog must add up to six. The
  top-level testbench checks the field exactly only on a quiet block and
  behind a held backlog, and between bounds elsewhere.
- The release 1.3 fix takes 150 to 270 ps of the setup slack at the status
  bits' endpoints. The least left is +138.5 ps at SS, above the block's
  worst of +109.7 ps.
- Release 2.1's hold at FF is +1.5 ps, on the paths into the banks' SRAMs,
  where sign-off reads 3.7 ps less than the flow's 5 ps margin. Its
  placement estimate was 7.5% of the period short before the tree's repair
  (run 025), and its SLVT share rose to 9.09%.
- The zero-delay scan flush does not see a missing lock-up latch, since the
  chain still shifts without one; the floorplan checker's chain rules catch
  it, and sign-off's hold in shift mode times every link.
