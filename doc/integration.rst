Mannheim-RHA integration notes
==============================

Mannheim-RHA is delivered as one hard block, ``rha``, on ASAP7. One copy sits
in each of the four strips of the fail-analysis ASIC, between the capture-link
SerDes quad on its north side and the fail-memory controller on its south
side. The block runs on clk_core at 1.0625 GHz and on four recovered lane
clocks. It takes one clk_core and its set of resets, lanes and scan pins.

The ports, records and registers are specified in Mannheim-RHA interface, and
the design behind them in Mannheim-RHA specification.

No layout has been built yet. Each figure below that is marked "to be filled
from run N" is not measured, and the chip must not plan on it until it is.

Outline and pins
----------------

=========================  =============================================
Item                       Value
=========================  =============================================
outline                    4:1, at least 85 um tall (85 x 340 um while
                           the cells stay under about 8,300 um2)
die size                   to be filled from run N
routing layers             M1 to M7, with M7 the top supply layer
=========================  =============================================

==========  ==================================================================
Edge        Pins
==========  ==================================================================
north       ``lane0_data`` to ``lane3_data`` in lane order from west to east,
            each with its ``rxclkN`` at the center of its group. Lane N's
            group is centered at (2N+1)/8 of the die width, which matches a
            SerDes lane pitch of a quarter of the width.
south       ``res_data``, ``res_valid``, ``res_ready``, near the east end
west        ``clk_core``, ``core_rst_n``, ``lane0_rst_n`` to ``lane3_rst_n``,
            ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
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
any other port, func mode            clk_core    0.376 ns input and output delay
every port, shift mode               scan_clk    4.0 ns input and output delay
===================================  ==========  ===========================================

The result port's budgets count from the mean clock arrival at the ``res_``
registers. The fail-memory controller's capture registers must therefore be
clocked close to that mean, which the clock table below gives in a separate
row. The ``res_`` registers sit next to their pins and drive them directly.

The lane inputs are timed against rxclkN at the pin, not against an ideal
clock, so the SerDes must hold the 0.1 to 0.8 ns window at the block's pins
with its clock and data routing included.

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
neighbors by padding its branches to each clock's measured value. Those values
are not yet measured.

.. list-table::
   :header-rows: 1
   :widths: 14 8 26 26 26

   * - Clock
     - Mode
     - Sinks
     - Insertion, min and max
     - Skew
   * - ``clk_core``
     - func
     - all registers
     - measured value: to be filled from run N
     - measured value: to be filled from run N
   * - ``clk_core``
     - func
     - ``res_`` registers (mean arrival)
     - measured value: to be filled from run N
     - measured value: to be filled from run N
   * - ``rxclk0``
     - func
     - all registers
     - measured value: to be filled from run N
     - measured value: to be filled from run N
   * - ``rxclk1``
     - func
     - all registers
     - measured value: to be filled from run N
     - measured value: to be filled from run N
   * - ``rxclk2``
     - func
     - all registers
     - measured value: to be filled from run N
     - measured value: to be filled from run N
   * - ``rxclk3``
     - func
     - all registers
     - measured value: to be filled from run N
     - measured value: to be filled from run N
   * - ``scan_clk``
     - shift
     - all registers
     - measured value: to be filled from run N
     - measured value: to be filled from run N

The specification's estimates are about 315 ps for clk_core and about 120 ps
for each rxclkN. They are estimates and must not be used for padding.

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

The block has one supply pair, VDD and VSS, and is fed on its M7 straps. Each
VDD and VSS strap on M7 is a pin in the LEF, and the chip's grid must drop
onto those straps at the feed points below.

=====================================  ======================================
Item                                   Value
=====================================  ======================================
M7 strap pitch and positions           to be filled from run N
feed points used in the IR analysis    to be filled from run N
SRAM load (eight 256x64)               3.5 mW each
SRAM load (256x128 queue)              6 mW
cell power in the workload             to be filled from run N
static drop, VDD                       to be filled from run N
static drop, VSS                       to be filled from run N
=====================================  ======================================

The block keeps its static IR drop under 3% of the supply on each rail,
counted from the M7 feed points. The chip's drop down to those points adds to
it, so the chip must hold its share of the drop at the feed points.

Scan
----

The block has 12 scan chains. Chains 0 to 7 hold clk_core registers and
chain 8 + N holds the registers of rxclkN. ``scan_clk`` runs at 100 MHz, and
``test_mode`` is static in each mode.

=============  =========================  =========================
Chain          Length                     Output polarity
=============  =========================  =========================
0 to 11        to be filled from run N    to be filled from run N
=============  =========================  =========================

The ASAP7 scan flop has an inverting output, so each chain gives the shifted
bit or its complement at ``scan_out``, fixed by its length.

Gray-bus skew
-------------

Each lane has a Gray write pointer into clk_core and a Gray read pointer back
into rxclkN. The limits are a bit-to-bit spread under 200 ps at the first
synchronizer flop and a source-to-synchronizer delay under 500 ps on each
bit. The figures come from our own script on the routed layout.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Lane
     - Gray bus
     - Bit-to-bit spread
     - Worst source-to-synchronizer delay
   * - 0
     - write pointer, rxclk0 to clk_core
     - to be filled from run N
     - to be filled from run N
   * - 0
     - read pointer, clk_core to rxclk0
     - to be filled from run N
     - to be filled from run N
   * - 1
     - write pointer, rxclk1 to clk_core
     - to be filled from run N
     - to be filled from run N
   * - 1
     - read pointer, clk_core to rxclk1
     - to be filled from run N
     - to be filled from run N
   * - 2
     - write pointer, rxclk2 to clk_core
     - to be filled from run N
     - to be filled from run N
   * - 2
     - read pointer, clk_core to rxclk2
     - to be filled from run N
     - to be filled from run N
   * - 3
     - write pointer, rxclk3 to clk_core
     - to be filled from run N
     - to be filled from run N
   * - 3
     - read pointer, clk_core to rxclk3
     - to be filled from run N
     - to be filled from run N

Hand-off views
--------------

The views below are built by the Makefile from a clean checkout. None has
been built yet.

===================  ================================================  =========================
View                 Contents                                          Status
===================  ================================================  =========================
GDS                  the block's layout with its standard cells. The   to be filled from run N
                     SRAM macros have only LEF and Liberty views, so
                     they are empty cells of their own names
LEF                  abstract with pins, M1 to M7 obstructions and
                     the M7 supply straps as pins                      to be filled from run N
Liberty              timing model at SS, TT and FF, one for each       to be filled from run N
                     mode. It rests on typical-only SRAM views and is
                     an estimate at SS and FF
netlist              final Verilog netlist with scan                   to be filled from run N
SPEF                 parasitics at each corner                         to be filled from run N
SDC                  constraints for func and shift                    to be filled from run N
===================  ================================================  =========================
