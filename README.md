# Mannheim-RHA

Mannheim-RHA is a DRAM row-hammer disturb analyzer for a tester's fail-analysis
ASIC. Four bonded SerDes lanes, each on its own recovered clock, feed elastic
buffers. The core side aligns the lanes on markers into 128-bit records, counts
row activations in eight counter banks (one 256x64 SRAM each, 1,024 saturating
16-bit counters) and answers each fail capture with the counts of its physical
neighbors through a 256x128 correlation queue and a 128-bit valid/ready port.
The block is one flat level, `rha`, on ASAP7 at 1.0625 GHz (clk_core 0.941 ns).

![Placed rha](doc/img/rha_placed.png)

*Placement of run 004: the eight counter macros stand in back-to-back pairs
flush with the south edge, the queue at the east end, the lanes in the north
band under their pins.*

**Status: not signed off.** The RTL, testbench, constraints and the flow
through placement are in place; clock trees, routing and sign-off are open (see
below).

## Targets

Figures name the run that made them; the runs are in `runs/`.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| clk_core setup at SS, 5% OCV | 0.941 ns, 28 ps uncertainty | +45.1 ps placed (ideal clocks) | 004 |
| hold at FF | 10 ps uncertainty | not measured after a clock tree | open |
| throughput | 531 M records/s | 531 records/us (bench, workload at +300 ppm) | 004 |
| fail-capture latency | at most 14 core cycles | 11 (3 front end + 8 core, unit benches) | 004 |
| clock skew, every domain | 80 ps | not met with a stock tree (321 ps) | 002 |
| insertion delay, every clock | at most 350 ps | not met with a stock tree (431 ps) | 002 |
| Gray bus spread / delay | under 200 ps / 500 ps | not yet measured on a layout | open |
| SLVT share | at most 32% | 2.3% of placed cells | 004 |
| outline | 4:1, 54% start | 340.200 x 85.050 um, 54.00% at the floorplan | 004 |
| edges | lanes north, result south, control west | floorplan check passes | 004 |
| routing layers | M1 to M7 | set in the flow; not routed yet | open |
| static IR drop | at most 3% per rail | not measured on a workload | open |
| size | about 51,000 placed cells | 35,808 placed cells (33,691 synthesized, EB_DEPTH 48) | 001, 004 |

## Closed and open

Closed: the interface and the specification (`doc/`), the reference model and
the self-checking testbench (11 runs pass), mutants (26 of 30 and 19 of 20),
coverage, synthesis proved equal to the RTL, the floorplan and placement with
its checks, and the early sign-off of both modes' constraints.

Open, each in `signoff/pending` with its figure where sign-off judges it:

- clock trees to the skew and insertion budgets, routing, ECO and GDS;
- a whole `signoff run` on a routed layout;
- the size estimate: no allowed buffer depth brings the block near 51,000
  placed cells, and no logic is added to reach it (run 001);
- the locked limits' `cells = 102000` is twice the requirements' 51,000.

## Build and test

The test command, run by `.ci/run`:

    make ci

It runs the model tests, `signoff run signoff/rha.toml --only lock,design,bench,mutants`,
synthesis, the flow through legal placement, the floorplan and scan checks (and
their planted faults), the equivalence check of the placed netlist against the
RTL, and `signoff run --early` on the placed DEF. `make model` runs the two
Murphi models (outside CI). `make signoff` rebuilds every level from a clean
checkout and runs sign-off.

Needed tools: the sign-off command `signoff`, OpenROAD-flow-scripts with the
ASAP7 platform, Verilator, Yosys, KLayout, and the team's synthesis, layout,
simulation and equivalence tools, which are named with their versions and
steps in `tools/README.rst`. `build/` is a link to a folder under `/var/cache`
and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbench, cases, unit benches, check inputs |
| `model/` | Python reference model, case generator, Murphi models |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | floorplan, pins, power grid, scan, placement and later stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table and run records |
| `tools/` | everything specific to the team's tools |
