Run 001: first synthesis and the buffer depth
=============================================

We synthesized the full RTL at the SS corner with the functional SDC, LVT and
RVT first and SLVT freed, at each allowed buffer depth. The RTL was the
working tree just before its first commit (lanes, aligner and core pipeline
complete, clock muxes still behavioural).

========  =======  ======  ===============  ======================
EB_DEPTH  cells    flops   cell area (um2)  synthesis estimate
========  =======  ======  ===============  ======================
24        28,786   10,946  5,012            met, 0 ps spare
32        29,497   12,034  5,401            met, 2 ps spare
40        32,528   13,154  5,859            met, 5 ps spare
48        33,691   14,242  6,245            met, 1 ps spare
========  =======  ======  ===============  ======================

Macros add 6,880 um2 at every depth. SLVT stays under 0.1% of cells.

The plan's size estimate of 45,000 to 51,000 cells does not hold: the core
pipeline came to about 19,000 cells and each lane at depth 32 to about 2,900.
No even depth from 24 to 48 reaches 51,000 placed cells. Placement on ASAP7
typically adds 8 to 24% (taps excluded), which puts depth 48 at about 36,400
to 41,800 placed cells, the nearest to 51,000. We set ``EB_DEPTH`` to 48 in
the RTL. No logic was added to reach the estimate.

Open: the placed cell count of the depth-48 netlist is measured in a later
run and goes into the README.
