# Mannheim-RHA

Mannheim-RHA is a DRAM row-hammer disturb analyzer for a tester's fail-analysis
ASIC. Four bonded SerDes lanes, each on its own recovered clock, feed elastic
buffers. The core side aligns the lanes on markers into 128-bit records, counts
row activations in eight counter banks (one 256x64 SRAM each, 1,024 saturating
16-bit counters) and answers each fail capture with the counts of its physical
neighbors through a 256x128 correlation queue and a 128-bit valid/ready port.
The block is one flat level, `rha`, on ASAP7, in two speed grades: the base
grade at 1.0625 GHz (clk_core 0.941 ns, releases 1.0 to 1.3) and the 1.25 GHz
grade (clk_core 0.800 ns, releases 2.0 and 2.1).

![Routed rha](doc/img/rha_routed.png)

*The base grade's routed layout (release 1.0): the eight counter macros stand in back-to-back pairs flush
with the south edge with their pins facing the bank channels, the queue at the
east end, the lanes in the north band under their pins.*

**Status: release 2.1.1 (the 1.25 GHz grade with balanced scan chains) at
commit e8d893c.** Release 2.1.1 is release 2.1 with the grade's RTL mended in
one assertion: the lane buffer's rxclkN-side check waits for the
synchronizer's running flag, so it no longer fires after a legal reset that
ends before the recovered clock starts (specification, Assertion guards; run
029). Synthesis writes the same netlist, so the layout, GDS and figures are
release 2.1's. `make signoff` from a clean clone of e8d893c signs off all six
configurations again with every recorded figure unchanged, and
`--release` passes on release 2.1.1 (runs 030 and 031).

Release 2.1 (commit b4e88af) is release 2.0's netlist laid out again with
its twelve scan chains balanced across the clock trees: the core chains
carry lane segments between lock-up latches, no chain is longer than 1,186
flops, and a load takes 11.86 us at 100 MHz in place of 16.95 us
(specification, Balanced scan chains). Its pins, pin order, outline, macro
places, spare islands, LEF abstract and limits are release 2.0's. It signs
off with +68.3 ps of setup at SS and +1.5 ps of hold at FF, with 9.09% SLVT
(`signoff/rha_1250_chains.toml`, run 026), and its global route ends with no
overflow. The records of the clean-clone `make signoff` and of `--release`
are runs 027 and 028; the release note is `doc/release.rst`.

![Routed rha, release 2.1](doc/img/rha_1250_chains_routed.png)

*Release 2.1: release 2.0's floorplan, routed again with the balanced chains
(drawn by `flow/routed_image.tcl` in `make chains-layout`).*

Release 2.0 (the 1.25 GHz grade) is at commit d9e7ca8. Testers
whose capture links run at 20 Gb/s per lane need the block at clk_core
1.25 GHz with 625 MHz recovered clocks. Release 2.0 is release 1.3's function
synthesized and laid out again for that grade, on release 1.0's outline,
pins, pin order and macro places, with release 1.2's spare islands placed
with the design, and with no change to the RTL's logic (specification,
1.25 GHz grade).
Its LEF abstract equals release 1.3's, so it drops into the same place in the
strip. It met timing with +53.9 ps of setup at SS and +3.0 ps of hold at FF
in both modes, with 5.69% SLVT (runs 020 and 021). `make signoff` from a clean
clone of d9e7ca8 rebuilds releases 1.0 to 1.3 and the grade and signs off all
five configurations (`signoff/rha.toml`, `signoff/rha_eco.toml`,
`signoff/rha_spare.toml`, `signoff/rha_metal.toml`, `signoff/rha_1250.toml`)
(run 022), and `signoff run signoff/rha_1250.toml --release` on that build
passes the release bars (run 023). The release note is `doc/release.rst`.

![Routed rha, 1.25 GHz grade](doc/img/rha_1250_routed.png)

*Release 2.0, the 1.25 GHz grade: the same macro places and lane bands as the
base grade, routed again (drawn by `flow/routed_image.tcl` in
`make g1250-layout`).*

Release 1.3 (commit ecb4fa4, runs 018 and 019) is the base grade's latest: a
status record carries the correlation queue's occupancy in bits 96:88
(interface, Result records), made on the release 1.2 routed layout from 16
spare cells in metal only, so seven masks changed (specification, Queue
occupancy fix in metal).

![New wiring of release 1.3](doc/img/rha_metal.png)

*Release 1.3: the 45 rerouted nets highlighted on the die, where they cross
the top of bank 7's SRAM between the status island by the queue count
registers (east) and the nine buffers by the collect registers (west). The
close view with the cells is `doc/img/rha_metal_close.png`.*

Releases 1.0 (commit 8ceb05e, runs 009 and 010), 1.1 (commit 3856991, runs
012 and 013), 1.2 (commit d7dbe52, runs 015 and 016) and 1.3 still rebuild
from `make signoff` with their DEFs unchanged, and stay signed off. The spare
islands of release 1.2 are shown in `doc/img/rha_spare.png`.

## Targets

All timing at SS 0.63 V 100 C with 5% OCV, hold also at FF, with extracted
parasitics. Figures are release 1.3's from run 018 on commit ecb4fa4 and the
1.25 GHz grade's from run 021 (its second sign-off) and the project's checks
on that layout, which run 022 rebuilt byte for byte from a clean clone of
d9e7ca8 with the same figures, unless the row names another run. Release
2.1's are from run 026, its first whole sign-off, and the project's checks
on that layout, on the layout that commit b4e88af builds ("as 2.0" where the
figure is release 2.0's claim again); release 2.1.1 builds the same layout,
and run 030 on commit e8d893c recorded the same sign-off figures for every
configuration. Release 1.2's are in runs 015 and 016,
release 1.1's in runs 012 and 013, release 1.0's in runs 009 and 010. The
runs are in `runs/`.

| Target | Requirement | Measured (release 1.3) | Run | Measured (2.0, 1.25 GHz) | Run | Measured (2.1, balanced chains) | Run |
|---|---|---|---|---|---|---|---|
| clk_core setup, both modes | 0.941 ns (2.0: 0.800 ns) with 28 ps uncertainty | +109.7 ps worst (func SS; 1.2: +109.7, 1.1: +109.9, 1.0: +117.7), +248.0 ps (shift SS) | 018 | +53.9 ps worst (func SS), +217.3 ps (shift SS); the bank loop +48.1 ps in the flow's timer | 021 | +68.3 ps worst (func SS, `res_ready` to `out_valid`), +138.4 ps (shift SS); the bank loop +96.4 ps in the flow's timer | 026 |
| hold, both modes | 10 ps uncertainty | +3.3 ps worst (FF, both modes), bank 5's SRAM write data, unchanged since 1.0 | 018 | +3.0 ps worst (FF, both modes) | 021 | +1.5 ps worst (FF, both modes), bank 6's SRAM address; the links between trees +4,976 ps at least (shift FF) | 026 |
| throughput | 531 M records/s (2.0: 624) | 531 records/us (test=workload at +300 ppm) | 018 | 624 records/us against 624 (test=workload at +300 ppm) | 021 | as 2.0 | 026 |
| fail-capture latency | at most 14 core cycles from the core-side read of the aligned lanes | 11 core cycles (`make check-latency`, test=rows); 15 from the rxclkN edge that samples the record's last word at the pins | 018 | 11 core cycles (8.8 ns); 15 from the same edge | 021 | as 2.0 | 026 |
| loss of lock on a stopped recovered clock | promptly, with no false loss at +/-300 ppm, 8 words of skew | end of the 3rd empty cycle (derived in the specification, Alignment and lock); test=pause passes (fails on 1.0); 22 released runs at +/-300 ppm with 8 words of skew pass | 018 | test=pause passes on the grade's cases (`tests/cases_1250`) | 021 | as 2.0 | 026 |
| clock skew, every domain | 80 ps | 65.4 ps worst (clk_core and scan_clk, SS) | 018 | 64.0 ps worst (clk_core and scan_clk, SS) | 021 | 65.9 ps worst (clk_core and scan_clk, SS) | 026 |
| insertion delay, every clock | at most 350 ps | 293.7 ps worst (scan_clk, shift, SS) | 018 | 293.8 ps worst (scan_clk, shift, SS) | 021 | 288.8 ps worst (scan_clk, shift, SS) | 026 |
| Gray bus spread / delay | under 200 ps / 500 ps | 69.1 ps / 230.5 ps worst | 018 | 95.2 ps / 228.9 ps worst | 021 | met at SS and FF (`make chains-checks`) | 026 |
| lane input window | valid 0.1 to 0.8 ns after rxclk | +939 ps setup, +17.2 ps hold (SS), met in sign-off | 007; 1.1, 1.2 and 1.3 keep the input cells and wires | +578.5 ps setup (flow's timer), met in sign-off at SS and FF | 021 | +664.1 ps setup (flow's timer), met in sign-off at SS and FF | 026 |
| result port | 470 ps output delay, 400 ps ready input delay | +210 ps output, ready setup met in sign-off | 018 | +74.0 ps output, +85.0 ps ready (flow's timer), met in sign-off | 021 | +68.3 ps at `res_ready`, met in sign-off; `res_*` out +97.6 ps (flow's timer) | 026 |
| SLVT share | at most 32% | 5.32% (the spares are RVT) | 018 | 5.69% | 021 | 9.09% | 026 |
| outline | 4:1 strip at 54% start, frozen | 340.200 x 85.050 um, unchanged (frozen check); die goal 28,933 to 28,935 um2 met | 018 | 340.200 x 85.050 um; release 1.0's core box, rows and macro places (`make g1250-floorplan`); 54.35% at the start | 020 | as 2.0 | 026 |
| edges | lanes north in order, result south, control west | pins and pin order frozen, 0 changes | 018 | release 1.3's pins and pin order; LEF abstract equal to release 1.3's | 021 | as 2.0 | 026 |
| routing layers | M1 to M7 | M2 to M7 used, 0 DRC and router violations | 018 | M2 to M7 used, 0 DRC and router violations | 021 | M2 to M7 used, 0 DRC and router violations; global route ends with no overflow | 025 |
| static IR drop | at most 3% per rail | 0.74% (5.2 mV), fed at the chip's drop points, spares' leakage included | 018 | 0.87% (6.06 mV), SRAM loads 4.12 and 7.06 mW | 021 | as 2.0 | 026 |
| size | about 51,000 placed cells (an estimate) | 37,855 placed (37,833 in 1.0), spares not counted; the layout holds the 1.1 synthesis (34,186 cells) with the metal fix, and the 1.3 RTL synthesizes to 34,005 cells, against which sign-off proves the final netlist; `EB_DEPTH` 48 is the largest allowed and nothing was added (specification, Size) | 018 | 38,709 placed and 554 spares; synthesis 34,681 cells, 6,333.8 um2 | 021 | 39,172 placed and 554 spares, with 16 lock-up latches and 161 port buffers; release 2.0's synthesis | 026 |
| ECO size, 1.1 | goals set from the patch | 34 added (at most 55), 12 removed (at most 62), 109 nets rerouted (at most 166) | 012 | - | - | - | - |
| spare cells, 1.2 | about 1% to 2% of the placed cells, every unit's region, metal-only use | 554 cells (416 gates, 60 flip-flops, 78 ties) in 13 islands, 1.46% of the count, 0.83% of the cell area; every register within 51.7 um of a spare of each kind (bound 55 um), also over the spares left after 1.3 | 018 | the same 13 islands and 554 cells, placed with the design; every register within 51.3 um of a spare of each kind | 021 | the same 13 islands and 554 cells; every register within 54.24 um of a spare of each kind, with the rows beyond the islands' reach blocked | 026 |
| spare stage size, 1.2 | goals set from the plan | 554 added (at most 554), 0 removed, moved or resized, 110 nets rerouted (at most 264) | 015 | - | - | - | - |
| queue occupancy, 1.3 | status record field, checked at the port and in a unit bench | bits 96:88; 12 bench runs pass on the 1.3 RTL, synthesis and final netlist, saturate and drops fail on 1.2's RTL and netlist; unit bench exact on 1,464 status records, planted fault caught; mutants 30 of 30 and 20 of 20, coverage 100% | 018 | release 1.3's function; 12 bench runs on the grade's cases pass on its RTL, synthesis and final netlist; mutants and coverage 100% on its sources | 021 | as 2.0 | 026 |
| metal-only fix, 1.3 | no cell added, removed, moved or resized; planned masks only | 0 / 0 / 0 / 0, 45 nets rerouted (at most 45), 16 spares used; masks M1 V1 M2 V2 M3 V3 M4 only; new paths +138.5 ps setup (SS), +88.8 ps hold (FF); every connection under the 55 um bound, planned 39.9 um and routed 46.3 um at most | 018 | - | - | - | - |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC per mode | built from the 1.3 database; abstract equal to 1.2's (and 1.1's and 1.0's); SDC read-back within 6.4 ps of sign-off with 0 unconstrained endpoints in both modes at SS and FF; model arcs within 1 ps except one safe-side gap | 018 | built from the grade's database under `build/handoff_1250/`; abstract equal to release 1.3's; model arcs within tolerance | 021 | built under `build/handoff_1250_chains/`; abstract equal to release 1.3's; SDC read-back and model arcs within tolerance | 026 |
| scan load (2.1) | no chain over 1,200 flops, a load in at most 12.0 us at 100 MHz; each chain in its own tree at both ends, at most two changes of tree, each with a lock-up latch | 16.95 us (1,695 flops) | 018 | 16.95 us | 021 | 11.86 us (1,186 flops), 16 lock-up latches, at most two changes of tree; scan check and shift flush pass, planted faults caught | 026 |

The per-lane Gray bus table, the clock insertion per clock and corner, the pin
table, the feed points and what changed for the integrator are in
`doc/integration.rst`.

## Closed and open

Closed: the specification and interface (`doc/`), the Murphi models of the
bank pipeline and the alignment protocol, the reference model and the
self-checking testbench (release 1.3: 12 runs, mutants 30 of 30 and 20 of 20,
coverage 100%; release 1.1: a rate sweep of 22 runs), the collector's unit
bench of release 1.3, synthesis and the placed netlist proved equal to the
RTL, the layout to GDS with its ECO stage, release 1.0, the release 1.1 ECO,
the release 1.2 spare cells, the release 1.3 metal-only fix and the release
2.0 layout of the 1.25 GHz grade, the release 2.1 layout with balanced scan
chains, each with its own sign-off configuration, the hand-off views of the
six releases with their checks, the project's checks on the six layouts, the
mask list of the 1.3 fix, and release 2.1.1's assertion guard with its lane
bench, which release 1.3's sources fail, and the grade's synthesized and
placed netlists proved equal to the patched RTL.

Open: nothing in `signoff/pending`. One bar of the flow was missed and is
listed below: release 2.1's placement estimate (-60.3 ps, 7.5% of the
period, against about 5%); the layout was judged at global route instead
(+64.9 ps, run 025).

Known weaknesses, stated in the specification and the integration notes.
Of release 2.1:

- hold at FF is +1.5 ps, on the paths into the banks' SRAMs, where sign-off
  reads 3.7 ps less than the flow's 5 ps margin (run 026);
- the placement estimate was -60.3 ps at SS before the tree stage's repair,
  outside the 5% that release 2.0 was judged by, because the band that
  keeps global routing clear thins the bank loops' placement; the SLVT share
  rose with it to 9.09% (runs 025 and 026);
- global routing's result moves with any change of placement: narrower bands
  left one to four edges, and the chosen band over the whole SRAM row costs
  6.5% of wire at global route (run 025);
- sign-off's extractor lumps the core trunk's 140.8 um M6 run into one
  resistor with its coupling at the far end, about 9 ps later at FF than the
  flow's extraction; the cause is inside sign-off's tool, and the last ECO
  round keeps 11 ps of margin on the lane-to-core crossings for it (run 024);
- the zero-delay scan flush cannot see a missing lock-up latch; the
  floorplan checker's chain rules find it (`make chains-scan-bad`).

Of release 2.0, the 1.25 GHz grade:

- the grade keeps +53.9 ps of setup at SS and +3.0 ps of hold at FF, less
  room than the base grade's +109.7 ps for a later metal-only fix's paths;
- the extraction gap above, covered with 10 ps where 11 ps were measured
  (runs 021 and 024);
- its functional ECO round skipped the lane-input clean-up, which then keyed
  on the SDC's file name; it keeps the delay cells that hold repair put on
  estimated wires, with +578.5 ps of lane input setup left, and is built
  that way still (the step is a setting now, off for release 2.0);
- global routing ended with 26 overflowing gcell edges (release 1.0: 12),
  which detailed routing cleared to 0 violations;
- the grade's case generator needed a rule that the base generator lacks
  (a clock pause at least 64 words after a status request); release 1.3's
  cases meet it only because its search happens to end far from one.

Of the base grade:

- a stop of the last lane's recovered clock that costs exactly one word is
  caught by the empty rule only in most phases, a lane that runs s words ahead
  is caught by it only for stops of s + 2 words or more, and both are
  otherwise found at the next idle or marker slot, with the records in
  between misassembled (specification, Alignment and lock);
- the RTL's assertions can fire from a random start state until the first
  reset has acted in their domain, since the flops that enable them power up
  at any value; in releases 1.0 to 1.3 the lane buffer's rxclkN-side check
  also fires after a legal reset that ends before rxclkN starts, in a
  simulator that reads its guard before the edge, such as Verilator (the
  grade's sources guard it on the running flag since release 2.1.1);
- paths into the SRAMs rest on their typical-only timing views with a 10%
  derate, so those figures, the timing models at SS and FF, power and IR drop
  are estimates;
- the equivalence checker proves the placed netlist but gives no answer on the
  netlist after the clock tree, whose copied clock gates it cannot pair
  (sign-off's own equivalence and RTL checks pass on both final netlists);
- the timing models give `res_ready` a setup up to 17.9 ps longer than flat
  timing, on the safe side; about 12 ps come from the router's timer and 5.5
  to 6.9 ps from its model writer, for a reason not found;
- the ECO costs 7.7 ps of setup at func SS, on a net that a new gate loads
  across the aligner (run 011);
- the spares' distance figure (at most 51.7 um from any register to a spare
  of each kind) ignores the SRAMs as obstacles: the release 1.3 fix's wires
  run over bank 7's SRAM and came out up to 11 um longer than planned (run
  017);
- the release 1.3 fix spends 150 to 270 ps of setup at the status bits'
  endpoints on two 35 um wires and one or two x1 gates; the least left is
  +138.5 ps at SS, above the block's worst, and the placement estimate that
  judges the stage was 60 to 70 ps optimistic (run 017);
- the top-level testbench bounds the occupancy, and checks it exactly only
  behind a held backlog or on a quiet block; the collector's unit bench checks
  every status record exactly;
- mutant draws other than sign-off's own (seeds 1 to 4) left 16 survivors in
  release 1.0 logic, one draw catching 25 of 30, one under sign-off's bar;
  each now fails a unit check (`make mutant-survivors`), two of them only at
  their own module's ports because they are equivalent at the unit's, and
  count bits 14 and 15 of banks 2 to 7 are still reached by no unit test
  (run 017).

## Build and test

The test command, run by `.ci/run`:

    make ci

It runs the model tests, the RTL lint and its planted fault,
`signoff run signoff/rha.toml --only lock,design,bench,mutants,coverage`,
synthesis, the flow through legal placement, the floorplan and scan checks
with their planted faults, the equivalence check of the placed netlist against
the RTL, `signoff run --early` on the placed DEF, the project checks that need
no clock tree with their planted faults, the four-state run, the latency
check, the unit benches with the checks that kill the survivors of extra
mutant draws (`make mutant-survivors`), the spare check's planted faults
(`make spare-check-bad`), and the release 1.3 sources (`make metal-ci`: the
collector's unit bench and its planted fault, the spares-in-use check's
planted fault, the 1.3 bench on the 1.2 RTL, which must fail, and the bench,
mutants and coverage on the 1.3 RTL), the 1.25 GHz grade (`make
g1250-ci`: its lock, design description and bench on the grade's RTL and
cases, the lane bench of a reset that ends before the recovered clock
starts, in the simulator and in Verilator, with release 1.3's sources as its
planted fault, its synthesis and placement, the floorplan check against
release 1.0's placed layout with its planted moved macro, and `signoff run
signoff/rha_1250.toml --early` on the placed DEF), and release 2.1 (`make
chains-ci`: its placement, the floorplan checker with the chain bounds and
its two planted faults, a chain over the bound and a change of tree without
a lock-up latch, the floorplan check against release 1.0's placed layout,
and `signoff run signoff/rha_1250_chains.toml --early` on the placed DEF).
The grade's RTL is release 1.3's logic, with one assertion's guard changed,
so its mutants and coverage are those of `make metal-ci`; sign-off's own
mutants and coverage on the grade's sources run in `make signoff`. Release 1.1's sources (`make eco-ci`: the patched
bench, mutants and coverage, the rate sweeps of the 1.1 and 1.0 RTL and
their planted faults) left CI with release 2.1, to keep CI near 20 minutes;
their RTL has not changed since release 1.1, and `make signoff` runs all of
it (the rate sweeps and planted faults in `make eco-checks` and
`eco-checks-bad-all`, the rest in the sign-off of `signoff/rha_eco.toml`).
The checks that need a routed layout run in `make signoff`.

`make signoff` rebuilds every result from a clean checkout: synthesis, the
release 1.0 layout to GDS with its ECO stage and its hand-off views under
`build/handoff/`, the patched sources of release 1.1 (`make eco-src`), their
synthesis and the functional ECO on the released database (`make eco-layout`)
with its views under `build/handoff_eco/`, the release 1.2 spare cells on the
1.1 database (`make spare-layout`) with its views under
`build/handoff_spare/`, the release 1.3 sources, synthesis and metal-only fix
on the 1.2 database (`make metal-layout-all`) with its views under
`build/handoff_metal/`, the 1.25 GHz grade's sources, synthesis and layout
(`make g1250-layout`, in `build/g1250/`) with its views under
`build/handoff_1250/`, release 2.1's layout on the grade's netlist (`make
chains-layout`, in `build/g1250_chains/`) with its views under
`build/handoff_1250_chains/`, then the project's checks and their planted
faults on the six layouts in four groups side by side (1.0 with 1.3, 1.1 with
1.2, 2.0 with the grade's equivalence proofs, `make grade-equiv`, and 2.1),
then `signoff run` on `signoff/rha.toml` and
`signoff/rha_eco.toml` side by side at 6 jobs each, then on
`signoff/rha_spare.toml` and `signoff/rha_metal.toml`, then on
`signoff/rha_1250.toml` and `signoff/rha_1250_chains.toml` the same way, then
the read-back of each hand-off SDC against its sign-off and the size tables,
again in four groups.
`make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. `make model`
runs the two Murphi models (outside CI).

Needed tools: the sign-off command `signoff`, OpenROAD (`openroad`, `sta`) and
OpenROAD-flow-scripts with the ASAP7 platform, Verilator (also for the lane
bench's planted fault), Yosys, KLayout, Rumur for `make model`, and the team's synthesis, layout, simulation and
equivalence tools, which are named with their versions and steps in
`tools/README.rst`. `build/` is a link to a folder under `/var/cache` and is
never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (frozen at release 1.0) |
| `eco/` | release 1.1 patches against the released RTL, bench and design description; release 1.3 patches (`eco/metal/`) on top of them, with the model's; the 1.25 GHz grade's patches (`eco/g1250/`: bench periods, design description, case generator, the lane buffer's assertion guard) on top of 1.3's, which releases 2.0 and 2.1 share |
| `tb/`, `tests/` | testbench (frozen at release 1.0), latency monitor, cases of each release, unit benches, check inputs |
| `model/` | Python reference model, case generator, Murphi models |
| `constraints/` | SDC for the functional and scan shift modes, the 1.25 GHz grade's functional SDC, and release 2.1's, which adds the links between trees |
| `flow/` | floorplan, pins, power grid, scan, placement, clock trees, routing, ECO stages, the spare plan (`spares.toml`) and stage, the metal fix plan (`metal.toml`) and stage, the 1.25 GHz grade's config and outline, macro, spare and last ECO scripts (`*_1250.*`, `eco_crossings.tcl`), release 2.1's config, stitch, lock-up, port-buffer, SRAM-row, spare-reach and global-route gate scripts (`config_1250_chains.mk`, `scan_stitch_chains.tcl`, `lockup_place.tcl`, `port_buffers.tcl`, `sram_row_*.tcl`, `spare_reach.tcl`, `grt_overflow.tcl`), hand-off views |
| `mk/` | make rules of the hand-off checks, the latency check, the release 1.1 ECO, the release 1.2 spares, the release 1.3 fix, the 1.25 GHz grade and release 2.1 |
| `scripts/` | the project's own checks and table generators |
| `signoff/` | sign-off configuration, locked limits, feed points, open items, model gap allowance |
| `doc/` | specification, interface, review table, models, integration notes, release note |
| `runs/` | run table, run records and the recorded sign-off figures |
| `tools/` | everything specific to the team's tools |
