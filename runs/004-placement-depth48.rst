Run 004: placement of the depth-48 netlist
==========================================

The landing checks' flow ran from synthesis to legal placement on the
depth-48 netlist with the clock muxes as named cells and the bank update
written through constant slices.

- Synthesis: 33,691 cells, 14,242 flops, 6,245 um2 of cells, SLVT 14 cells.
- Placement: 35,808 placed cells (2,994 taps and 9 macros besides), 7,476 um2,
  SLVT 2.3% of placed cells.
- Outline: die 340.200 x 85.050 um.
- Setup at SS with ideal clocks, 5% OCV and uncertainty: +45.1 ps, nothing
  failing. Global route estimate: 16.3% usage, one overflow on M6.
- The placed netlist is proved equal to the RTL, with the scan chains
  stitched, scan_en and test_mode held low, and the RTL's x values taken as
  free.
- `signoff run --early` on the placed DEF: lock, placement (taps), constrained,
  exceptions and sdc pass in both modes.
- The floorplan and scan checker passes every rule, and fails on its planted
  faults.

Worst paths::

    45.1  u_lane0.rd_index[0] -> u_lane0.word[29]          701 ps logic, buffer read mux
    50.5  u_core.u_bank3.stage1_arg[2] -> read_word_valid  712 ps logic, word-valid lookup
    72.0  u_align.g_record[0].value[3] -> u_core.u_dispatch.rec_ready

Unchecked here: clock trees, hold, routing.
