Mannheim-RHA integration notes
==============================

Mannheim-RHA is delivered as one hard block, ``rha``, on ASAP7. One copy sits
in each of the four strips of the fail-analysis ASIC, between the capture-link
SerDes quad on its north side and the fail-memory controller on its south
side. The block runs on clk_core at 1.0625 GHz and on four recovered lane
clocks. It takes one clk_core and its set of resets, lanes and scan pins.

The ports, records and registers are specified in Mannheim-RHA interface, and
the design behind them in Mannheim-RHA specification.

Every figure below is the state of run 005, the first whole sign-off run on a
routed layout. The block is not signed off yet. These items are open:

- Hold at FF misses by a few picoseconds in both modes: -1.2 ps in func mode
  (2 endpoints, a bank's write data into its SRAM and one scan input) and
  -5.5 ps in shift mode (5 endpoints, from ``scan_in[6]``).
- The slew on the clock gates' test-enable pins exceeds the 320 ps limit at
  SS in both modes, at 85 pins, worst 386 ps on lane 1's buffer entry gates.
- The gate-level run of test=lanes on the final netlist failed in its
  ``scan_clk`` part against a bound that the testbench has since widened, and
  it has not been run again.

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

The pin positions are taken from the block's LEF, not from this table.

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
Port figure (run 005)                  Value
=====================================  ==================================================
result port output setup at SS         +219 ps (``res_valid``)
result port output hold at FF          +50 ps
clk_core port registers                146, the ``res_`` registers among them,
                                       within 22 ps of the mean arrival
lane capture registers                 35 per lane, within 15 ps of rxclkN's mean
lane input hold at FF                  met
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

The mean arrival is sign-off's figure at the port registers, which the port
budgets count from. The range and skew come from our clock report, which
takes the late arrival with the 5% derate at every register and SRAM clock
pin. All figures are in ps and come from the routed layout of run 005.

.. list-table::
   :header-rows: 1
   :widths: 13 8 11 24 22 22

   * - Clock
     - Mode
     - Sinks
     - Mean arrival at SS, TT, FF
     - Range and skew at SS
     - Range and skew at FF
   * - ``clk_core``
     - func
     - 7,459
     - 240.3, 189.1, 162.9
     - 219.1 to 284.5, 65.4
     - 146.7 to 188.8, 42.1
   * - ``rxclk0``
     - func
     - 1,698
     - 119.5, 91.1, 76.3
     - 118.1 to 140.1, 22.0
     - 74.5 to 89.5, 15.0
   * - ``rxclk1``
     - func
     - 1,698
     - 120.5, 91.7, 76.8
     - 116.1 to 139.9, 23.8
     - 72.4 to 89.9, 17.6
   * - ``rxclk2``
     - func
     - 1,698
     - 123.7, 94.5, 79.5
     - 120.8 to 147.2, 26.4
     - 78.4 to 94.5, 16.1
   * - ``rxclk3``
     - func
     - 1,698
     - 123.5, 95.3, 80.8
     - 125.2 to 143.4, 18.2
     - 78.8 to 93.3, 14.6
   * - ``scan_clk``
     - shift
     - 14,251
     - 243.5, 189.7, 161.8
     - 228.3 to 293.8, 65.4
     - 148.4 to 193.2, 44.8

Sign-off's own figures are a worst skew of 51 ps and a worst slew at a
register clock pin of 35.5 ps at TT.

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
y = 16.2 + 21.6k um from the block's south edge. That gives 4 rows of 27 feed
points per net, 108 in all.

=====================================  ======================================
Item (run 005)                         Value
=====================================  ======================================
SRAM load counted (eight 256x64)       3.5 mW each
SRAM load counted (256x128 queue)      6 mW
power on the workload at TT            68.7 mW, of which 60.9 mW are the
                                       macros' own figures
static drop, VDD                       0.39% (2.75 mV)
static drop, VSS                       0.34% (2.39 mV)
=====================================  ======================================

The block keeps its static IR drop under 3% of the supply on each rail,
counted from its M7 straps. The chip's drop down to those straps adds to it,
so the chip must hold its share of the drop at the feed points. In run 005 the
drop was computed with every M7 strap as an ideal supply, and a run fed only
at the feed points has not been made on that layout. The SRAM views are
typical only, so power and drop are estimates.

Scan
----

The block has 12 scan chains. Chains 0 to 7 hold clk_core registers and
chain 8 + N holds the registers of rxclkN. ``scan_clk`` runs at 100 MHz, and
``test_mode`` is static in each mode.

=============  =========================  =========================
Chain          Length                     Output polarity
=============  =========================  =========================
0 to 7         931 flops each             complement
8 to 11        1,695 flops each           complement
=============  =========================  =========================

The ASAP7 scan flop has an inverting output, so each chain gives the shifted
bit or its complement at ``scan_out``, fixed by the inversions along it. The
table counts them in the final netlist of run 005. A full load of the longest
chain takes 16.95 us.

Gray-bus skew
-------------

Each lane has a Gray write pointer into clk_core and a Gray read pointer back
into rxclkN, 7 bits each at ``EB_DEPTH`` 48. The limits are a bit-to-bit
spread under 200 ps at the first synchronizer flop and a source-to-synchronizer
delay under 500 ps on each bit. The figures come from our own Gray-bus script
(``make check-gray``) on the routed layout of run 005, in ps at SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Lane
     - Gray bus
     - Bit-to-bit spread, SS and FF
     - Worst source-to-synchronizer delay, SS and FF
   * - 0
     - write pointer, rxclk0 to clk_core
     - 44.1, 20.2
     - 212.8, 99.7
   * - 0
     - read pointer, clk_core to rxclk0
     - 53.5, 28.3
     - 125.8, 64.1
   * - 1
     - write pointer, rxclk1 to clk_core
     - 37.3, 15.7
     - 156.8, 72.6
   * - 1
     - read pointer, clk_core to rxclk1
     - 19.1, 8.7
     - 168.5, 81.6
   * - 2
     - write pointer, rxclk2 to clk_core
     - 64.8, 30.6
     - 157.4, 73.2
   * - 2
     - read pointer, clk_core to rxclk2
     - 30.6, 13.8
     - 186.8, 87.7
   * - 3
     - write pointer, rxclk3 to clk_core
     - 69.1, 34.6
     - 175.1, 83.0
   * - 3
     - read pointer, clk_core to rxclk3
     - 39.9, 13.2
     - 230.4, 106.9

Hand-off views
--------------

``make signoff`` builds the views below from a clean checkout, after the
layout and before the sign-off command, into ``build/handoff/``. All of them
have been built from the database of run 005.

===================  ================================================  =========================
View                 Contents                                          File
===================  ================================================  =========================
GDS                  the block's layout with its standard cells. The   ``rha.gds``
                     SRAM macros have only LEF and Liberty views, so
                     they are empty cells of their own names
LEF                  abstract with pins, M1 to M7 obstructions and     ``rha.lef``
                     the M7 supply straps as pins
Liberty              timing model of func mode at SS, TT and FF, one   ``rha_slow.lib``,
                     file per corner. It rests on typical-only SRAM    ``rha_typical.lib``,
                     views and is an estimate at SS and FF             ``rha_fast.lib``
netlist              final Verilog netlist with scan                   ``rha.v``
SPEF                 parasitics of the routed layout, one extraction   ``rha.spef``
                     for every corner
SDC                  constraints for func and shift                    ``rha_func.sdc``,
                                                                       ``rha_shift.sdc``
===================  ================================================  =========================

The timing model leaves out the path exceptions that end inside the block,
such as the synchronizer bounds, so it can be tighter than the block's own
timing. Both SDC files source the sign-off command's SDC procedures for the
ports' mean clock arrival, so they read only where that command is
installed.
