Run 002: first floorplan, placement and a stock clock tree
==========================================================

The first layout ran on the depth-32 netlist of run 001 (30,183 cells,
11,781 flops) through the designed floorplan, the power grid, scan swap and
stitching, global and legal placement, then a stock clock tree and global
route to see what the clock plan faces.

Floorplan and placement
-----------------------

- Die 340.200 x 85.050 um (4:1), core 271.404 x 84.240 um, utilization 54.00%
  at the floorplan, 58.7% after placement with taps.
- The floorplan checker passed every rule (outline, macros flush south in
  back-to-back pairs with their pins facing the bank channels, queue at the
  east end, pin sides and order, layers, 12 chains each in one domain, no chain
  ending on a synchronizer's first stage).
- Placed timing at SS with scan flops, clock gates, 5% OCV and uncertainty:
  worst setup slack +20.8 ps, nothing failing (target: -47 ps or better).
  Global route: +105.5 ps at SS, hold +9.6 ps at FF, no overflow, 11 to 12%
  routing usage.

The worst paths are logic-bound, not wire-bound::

    u_core.u_bank6 read_word_valid -> pending_data_low[12]  731 ps logic, 17 ps wire over 63.5 um
    u_core.u_bank* stage2_arg -> read_word_valid            ~689 ps logic
    u_align -> u_core.u_dispatch rec_ready                  ~700 ps logic

Stock clock tree
----------------

The stock tree missed the clock plan by far:

==========================  ==========  =========
Figure                      measured    target
==========================  ==========  =========
clk_core register latency   431 ps      350 ps
clk_core skew               321 ps      80 ps
lane tree latency           190-368 ps  ~120 ps
hold buffers after tree     5,739       130-260
hold buffers at route       1,129
==========================  ==========  =========

Diagnosis: the clock muxes were dissolved into unnamed gates by synthesis and
placed freely (rxclk3's root landed mid-strip), the tree builder balanced
377 gated branches coarsely, and the skew drove the hold repair.

Fix that followed: the clock muxes became named kit cells so the flow can
place each root under its pin, and the clock trees are built by script (the
clk_core trunk along the strip, short lane trees, SRAM clock pins hung on the
register tree after the tree). Later runs record the result.
