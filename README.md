# Mannheim-RHA

Mannheim-RHA is a DRAM row-hammer disturb analyzer for a tester's fail-analysis
ASIC. Four bonded SerDes lanes, each on its own recovered clock, feed elastic
buffers. The core side aligns the lanes on markers into 128-bit records, counts
row activations in eight counter banks (one 256x64 SRAM each, 1,024 saturating
16-bit counters) and answers each fail capture with the counts of its physical
neighbors through a 256x128 correlation queue and a 128-bit valid/ready port.
The block is one flat level, `rha`, on ASAP7 at 1.0625 GHz (clk_core 0.941 ns).

![Routed rha](doc/img/rha_routed.png)

*The routed layout: the eight counter macros stand in back-to-back pairs flush
with the south edge with their pins facing the bank channels, the queue at the
east end, the lanes in the north band under their pins.*

**Status: release 1.0, commit 8ceb05e.** `make signoff` from a clean
clone of that commit exited 0 with SIGNOFF PASS and every project check
passing (run 009), and `signoff run signoff/rha.toml --release` on the same
build gave SIGNOFF PASS (run 010). Nothing is open. The block counts as signed
off only because the release run passed, and any later change needs a new
one. The release note is `doc/release.rst`.

## Targets

All timing at SS 0.63 V 100 C with 5% OCV, hold also at FF, with extracted
parasitics. Every figure comes from run 009 on commit 8ceb05e, unless
the row names another run. The runs are in `runs/`.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| clk_core setup, both modes | 0.941 ns with 28 ps uncertainty | +117.7 ps worst (func SS), +249.0 ps (shift SS) | 009 |
| hold, both modes | 10 ps uncertainty | +3.3 ps worst (FF, both modes) | 009 |
| throughput | 531 M records/s | 531 records/us (test=workload at +300 ppm) | 009 |
| fail-capture latency | at most 14 core cycles from the core-side read of the aligned lanes | 11 core cycles (`make check-latency`, test=rows); 15 from the pins | 009 |
| clock skew, every domain | 80 ps | 65.4 ps worst (clk_core and scan_clk, SS) | 009 |
| insertion delay, every clock | at most 350 ps | 293.8 ps worst (scan_clk, shift, SS) | 009 |
| Gray bus spread / delay | under 200 ps / 500 ps | 69.1 ps / 230.4 ps worst | 009 |
| lane input window | valid 0.1 to 0.8 ns after rxclk | +939 ps setup, +17.2 ps hold (SS), met in sign-off | 007; 009 has the same DEF |
| result port | 470 ps output delay, 400 ps ready input delay | +210 ps output (009), +166 ps ready setup (007; 009 has the same DEF) | 009 |
| SLVT share | at most 32% | 5.40% | 009 |
| outline | 4:1 strip at 54% start, frozen | 340.200 x 85.050 um, 53.99% at the floorplan (run 006); die goal 28,933 to 28,935 um2 met | 009 |
| edges | lanes north in order, result south, control west | floorplan check and pin table | 009 |
| routing layers | M1 to M7 | M2 to M7 used, 0 DRC and router violations | 009 |
| static IR drop | at most 3% per rail | 0.74% (5.2 mV), fed at the chip's drop points | 009 |
| size | about 51,000 placed cells (an estimate) | 37,833 placed, 33,691 synthesized at `EB_DEPTH` 48, the largest allowed; nothing added or cut (specification, Size) | 009 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC per mode | all built by `make signoff`; SDC read-back within 9.9 ps of sign-off, model arcs within 1 ps except one safe-side gap of 17.9 ps, LEF matching the DEF | 009 |

The per-lane Gray bus table, the clock insertion per clock and corner, the pin
table and the feed points are in `doc/integration.rst`.

## Closed and open

Closed: the specification and interface (`doc/`), the Murphi models of the
bank pipeline and the alignment protocol, the reference model and the
self-checking testbench (11 runs, mutants 30 of 30 and 20 of 20, coverage
100%), synthesis and the placed netlist proved equal to the RTL, the layout to
GDS with its ECO stage, the hand-off views with their checks, the project's
checks, and release 1.0.

Open: nothing. `signoff/pending` holds no row.

Known weaknesses, stated in the specification and the integration notes:

- a recovered clock that pauses for less than 32 core cycles without a lane
  reset is found only by the next marker group;
- the RTL's assertions fire from a random start state before reset (they guard
  on the synchronized reset);
- paths into the SRAMs rest on their typical-only timing views with a 10%
  derate, so those figures, the timing models at SS and FF, power and IR drop
  are estimates;
- the equivalence checker proves the placed netlist but gives no answer on the
  netlist after the clock tree, whose copied clock gates it cannot pair
  (sign-off's own equivalence and RTL checks pass on the final netlist);
- the timing models give `res_ready` a setup up to 17.9 ps longer than flat
  timing, on the safe side, with the cause only partly known;
- read in OpenSTA as written, the shift SDC leaves the registers behind clock
  gates untimed until `scan_en` is freed.

## Build and test

The test command, run by `.ci/run`:

    make ci

It runs the model tests, the RTL lint and its planted fault,
`signoff run signoff/rha.toml --only lock,design,bench,mutants,coverage`,
synthesis, the flow through legal placement, the floorplan and scan checks
with their planted faults, the equivalence check of the placed netlist against
the RTL, `signoff run --early` on the placed DEF, the project checks that need
no clock tree with their planted faults, the four-state run, the latency
check, and the unit benches. It takes about 6 minutes on 15 cores.

`make signoff` rebuilds every result from a clean checkout: synthesis, the
layout to GDS with its ECO stage, the hand-off views under `build/handoff/`
(GDS, LEF, Liberty per corner and mode, netlist, SPEF, stand-alone SDC per
mode), the project's checks and their planted faults, then
`signoff run signoff/rha.toml`, then the read-back of the hand-off SDC against
sign-off's slacks and the size tables. `make signoff SIGNOFF_FLAGS=--record`
renews `runs/signoff.csv`. `make model` runs the two Murphi models (outside
CI).

Needed tools: the sign-off command `signoff`, OpenROAD (`openroad`, `sta`) and
OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys, KLayout,
Rumur for `make model`, and the team's synthesis, layout, simulation and
equivalence tools, which are named with their versions and steps in
`tools/README.rst`. `build/` is a link to a folder under `/var/cache` and is
never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbench, latency monitor, cases, unit benches, check inputs |
| `model/` | Python reference model, case generator, Murphi models |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | floorplan, pins, power grid, scan, placement, clock trees, routing, ECO, hand-off views |
| `mk/` | make rules of the hand-off checks and the latency check |
| `scripts/` | the project's own checks and table generators |
| `signoff/` | sign-off configuration, locked limits, feed points, open items, model gap allowance |
| `doc/` | specification, interface, review table, models, integration notes, release note |
| `runs/` | run table, run records and the recorded sign-off figures |
| `tools/` | everything specific to the team's tools |
