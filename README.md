# Mannheim-RHA

Mannheim-RHA is a DRAM row-hammer disturb analyzer for a tester's fail-analysis
ASIC. Four bonded SerDes lanes, each on its own recovered clock, feed elastic
buffers. The core side aligns the lanes on markers into 128-bit records, counts
row activations in eight counter banks (one 256x64 SRAM each, 1,024 saturating
16-bit counters) and answers each fail capture with the counts of its physical
neighbors through a 256x128 correlation queue and a 128-bit valid/ready port.
The block is one flat level, `rha`, on ASAP7 at 1.0625 GHz (clk_core 0.941 ns).

![Routed rha](doc/img/rha_routed.png)

*The routed layout of run 007: the eight counter macros stand in back-to-back
pairs flush with the south edge with their pins facing the bank channels, the
queue at the east end, the lanes in the north band under their pins.*

**Status: SIGNOFF PASS (run 007, layout scripts at commit bfbd04b, RTL frozen
at commit f1b6c89), reproduced by `make signoff` from a clean checkout (run
008), and every project check passes on that layout.** One item stays open:
the size estimate (below).

## Targets

All timing at SS 0.63 V 100 C with 5% OCV, hold also at FF, with extracted
parasitics. The runs are in `runs/`.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| clk_core setup, both modes | 0.941 ns, 28 ps uncertainty | +117.7 ps worst (func SS) | 007 |
| hold, both modes | 10 ps uncertainty | +3.3 ps worst (FF) | 007 |
| throughput | 531 M records/s | 531 records/us (workload at +300 ppm) | 007 |
| fail-capture latency | at most 14 core cycles | 11 from the buffer read (15 pin to pin) | 007 |
| clock skew, every domain | 80 ps | 65.4 ps worst (clk_core, scan_clk) | 007 |
| insertion delay, every clock | at most 350 ps | 293.8 ps worst (scan_clk, shift) | 007 |
| Gray bus spread / delay | under 200 ps / 500 ps | 69.1 ps / 230.4 ps worst | 007 |
| lane input and result port budgets | 0.1-0.8 ns in, 0.47 ns out, 0.4 ns ready | met (sign-off sdc and slack) | 007 |
| SLVT share | at most 32% | 5.40% | 007 |
| outline | 4:1 strip, 54% start | 340.200 x 85.050 um, 53.99% at the floorplan | 006 |
| edges | lanes north in order, result south, control west | floorplan check passes | 007 |
| routing layers | M1 to M7 | M2 to M7 used, no violation | 007 |
| static IR drop | at most 3% per rail | 0.74% (5.2 mV), fed at the chip's drop points | 007 |
| size | about 51,000 placed cells | 37,833 placed (33,691 synthesized, EB_DEPTH 48) | 007, open |

The per-lane Gray bus table, the clock insertion per clock for the chip's
balancing and the feed points are in `doc/integration.rst`.

## Closed and open

Closed: the specification and interface (`doc/`), the Murphi models of the
bank pipeline and the alignment protocol, the reference model and the
self-checking testbench (11 runs, mutants 30 of 30 and 20 of 20, coverage
100%), synthesis and the placed netlist proved equal to the RTL, the layout to
GDS with its ECO stage, the hand-off views, and a whole sign-off run that
passes (run 007).

Open, in `signoff/pending`:

- the size estimate: no allowed buffer depth brings the block near 51,000
  placed cells, and no logic is added to reach it (runs 001 and 007);
- the locked limits' `cells = 102000` is twice the requirements' 51,000, so
  sign-off's size check is looser than the requirements.

Known weaknesses, stated in the specification: a recovered clock that pauses
for less than 32 core cycles without a lane reset is found only by the next
marker group; the RTL's assertions fire from a random start state before reset
(they guard on the synchronized reset); paths into the SRAMs rest on their
typical-only timing views with a 10% derate, so those figures are estimates;
the equivalence checker proves the placed netlist but gives no answer on the
netlist after the clock tree, whose copied clock gates it cannot pair
(sign-off's own equivalence and RTL checks pass on the final netlist).

## Build and test

The test command, run by `.ci/run`:

    make ci

It runs the model tests, the RTL lint and its planted fault,
`signoff run signoff/rha.toml --only lock,design,bench,mutants,coverage`,
synthesis, the flow through legal placement, the floorplan and scan checks
with their planted faults, the equivalence check of the placed netlist against
the RTL, `signoff run --early` on the placed DEF, the project checks that need
no clock tree with their planted faults, the four-state run and the unit
benches. It takes about 7 minutes on 15 cores.

`make signoff` rebuilds every result from a clean checkout (synthesis, the
layout to GDS with its ECO stage, the hand-off views under `build/handoff/`),
runs the project's own checks and their planted faults, and then
`signoff run signoff/rha.toml`. `make model` runs the two Murphi models
(outside CI).

Needed tools: the sign-off command `signoff`, OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys, KLayout,
Rumur for `make model`, and the team's synthesis, layout, simulation and
equivalence tools, which are named with their versions and steps in
`tools/README.rst`. `build/` is a link to a folder under `/var/cache` and is
never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbench, cases, unit benches, check inputs |
| `model/` | Python reference model, case generator, Murphi models |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | floorplan, pins, power grid, scan, placement, clock trees, routing, ECO |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, feed points, open items |
| `doc/` | specification, interface, review table, models, integration notes |
| `runs/` | run table, run records and the recorded sign-off figures |
| `tools/` | everything specific to the team's tools |
