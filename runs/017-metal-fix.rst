Run 017: release 1.3 metal-only fix and its first sign-off
==========================================================

Release 1.3 puts the correlation queue's occupancy into bits 96:88 of the
status record, built from spares of the release 1.2 layout and joined in
metal only (Mannheim-RHA specification, Queue occupancy fix in metal). This
run built it with ``make metal-layout-all`` on 2026-12-26 in the working
build, whose release 1.0, 1.1 and 1.2 DEFs are those of runs 009, 011 and 014,
and signed it off with ``signoff run signoff/rha_metal.toml --record -j 8``
from 11:28 to 11:40 UTC (12 min 19 s, 7.1 GB at most in one process). The
sources are those of commit ecb4fa4::

    PASS  frozen       20 of 20 items passed, 157 s
    PASS  equiv        6 of 6 items passed, 198 s
    PASS  bench        20 of 20 items passed, 230 s
    PASS  gatesim      24 of 24 items passed, 636 s
    PASS  mutants      2 of 2 items passed, 728 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS rha_metal: 30 passed; not applicable: antenna, levels, faults, record

The equivalence check proved the final netlist equal to the synthesis of the
1.3 RTL (``build/metal/synth/rha.v``) with no point left undecided, compared
with scan_en and test_mode at 0 as for every release.

The stage
---------

The scratch session connected the 16 planned spares on the 1.2 DEF, timed the
nine new paths at SS with wires estimated from placement (worst +210.8 ps,
against the bar of +109.7 ps), turned the other 38,732 signal nets into
special wiring and routed the 45 touched nets. Global routing on M2 to M4
found no overflow (1,003 um). Detailed routing took 2, 1, 1 and then 0
violations, and ended with 880 um of wire (243 um on M2, 236 on M3, 400 on
M4) and 705 vias. The whole stage, splice, final report and GDS merge
included, takes about a minute, and a second route gave a byte-identical DEF.

The first assignment of forms put bit 96 on an AO22 behind its NOR2, which
hangs on the latest of the head_status buffers. After routing that path had
+78.9 ps at SS, 30.8 ps under release 1.2's worst. At SS the one-gate muxes
put out their bit at 716 to 721 ps, the AO22s behind a NOR2 on the far side
of the SRAM at 760 to 794 ps, against required times of 852 to 891 ps at the
mux outputs. The one-gate muxes therefore went to bit 96 and to the bits with
the least slack behind their buffers, and a second inverter took half the
complement's load. The figures below are from that
second assignment, which ``flow/metal.toml`` holds.

=====================  =====  =====================================================
Figure                 Value  Goal
=====================  =====  =====================================================
cells added            0      0
cells removed          0      0
cells moved            0      0
cells resized          0      0
nets rerouted          45     at most 45, every touched net with the six tie nets
=====================  =====  =====================================================

Timing, power and IR drop
-------------------------

Sign-off's worst slack in ps, release 1.2 (run 014) against this run
(``scripts/slack_table.py``):

=====  ======  ===========  ===========  ==========  ==========
Mode   Corner  Setup, 1.2   Setup, 1.3   Hold, 1.2   Hold, 1.3
=====  ======  ===========  ===========  ==========  ==========
func   SS      +109.7       +109.7       +17.2       +17.2
func   TT      +248.0       +248.0       +13.1       +13.1
func   FF      +317.3       +317.3       +3.3        +3.3
shift  SS      +248.0       +248.0       +9.1        +9.1
shift  TT      +324.1       +324.1       +9.5        +9.5
shift  FF      +365.0       +365.0       +3.3        +3.3
=====  ======  ===========  ===========  ==========  ==========

No mode or corner is worse. The paths through the new muxes
(``build/metal/layout/reports/paths.txt``), each to the output skid buffer's
register of its bit, in ps:

=====  ===============  ============  ==========
Bit    Mux              Setup at SS   Hold at FF
=====  ===============  ============  ==========
88     AOI22            +175.9        +97.7
89     AOI22            +179.0        +107.4
90     AO22 and NOR2    +138.5        +109.0
91     OAI22            +199.7        +99.4
92     OAI21 and INV    +190.8        +96.6
93     OAI21 and INV    +188.3        +92.5
94     XOR2 and NOR2    +151.9        +96.1
95     AO22 and NOR2    +156.6        +112.2
96     OAI22            +206.9        +88.8
=====  ===============  ============  ==========

In release 1.2 the same endpoints had about +290 to +410 ps of setup behind
their buffers, so the fix spends 150 to 270 ps of that on two 35 um wires and
one or two x1 gates. The placement estimate before routing was 60 to 70 ps
optimistic. Power went from 68.6655 to 68.6678 mW and the IR drop stayed at
5.156 mV.

Wiring
------

``build/metal/layout/reports/lengths.txt`` sets each new connection's planned
length (Manhattan between pins) against the routed one: the wire of a new
net, or the growth of a net that gained a load. The long ones::

    net             from                                  to                      planned  cost ps  routed
    _00403_         collect_counts_low[25] QN             spare_status_aoi22_1/B2   39.9    28.9     41.4
    _00405_         collect_counts_low[27] QN             spare_status_oai22_1/A2   39.5    28.5     43.7
    _18504_         NOR2 of bit 92                        spare_status_inv_1/A      36.9    26.6     46.3
    metal_field_89  spare_status_aoi22_1/Y                rebuffer1002/A            38.2    27.6     39.6
    metal_field_93  spare_status_oai21_1/Y                rebuffer1006/A            35.1    25.3     45.2
    connections: 51, longest planned 39.9 um against the bound of 55 um, largest routed net or growth 46.3 um

The routed wires run over the top edge of bank 7's SRAM, which the planned
figure ignores, and come out up to 11 um longer. The specification's bound of
55 um held for every connection, planned and routed.

Masks
-----

``make metal-masks`` compared the 1.2 and 1.3 GDS layer by layer::

       layer  mask      top shapes  instances
      19/0    M1                 0        119
      20/0    M2                76        385
      21/0    V1                 0        119
      25/0    V2                 0        266
      30/0    M3               194        534
      35/0    V3                 0        268
      40/0    M4               125        268
    masks that differ: M1 V1 M2 V2 M3 V3 M4
    gds_layers: PASS, only planned masks differ (7 of 7 planned)

M1 changes only in the landing of the new VIA12s. On the release 1.1 and 1.2
pair, whose spare cells change every base layer, the same check failed as it
must (``make metal-masks-bad``): it listed the well, fin, gate, active,
select, LISD, LIG, V0 and threshold layers and V4 and M5 outside the plan.

Benches
-------

- The patched top-level bench passed its 12 runs on the 1.3 RTL in sign-off
  (bench 20 of 20, gatesim 24 of 24), and on the 1.3 final netlist
  (``make metal-bench-netlist-1v3``). On release 1.2's RTL and its final
  netlist it failed saturate and drops (``make metal-bench-released``,
  ``make metal-bench-netlist``), for example::

      BENCH FAIL at 10150.097 ns: queue occupancy 0 of status id 2933, expected 85 with 87 records held from an empty block
      BENCH FAIL at 10392.874 ns: queue occupancy 0 of status id 3105 below its lower bound 185

- Over the 12 runs, 100 status records were checked exactly and 3 between
  bounds. Drops checks 85, 170 and 256 exactly and reads 251 within 0 to 253
  and 190 within 185 to 192. Saturate checks 9 exactly.
- The collector's unit bench (``make metal-unit``) checked 1,464 status
  records against its cycle model, among them 759 built with a queue write,
  304 with a queue read, 465 pushed into a full FIFO beside a write, 160 with
  the queue full, 799 dropped and 144 through the bypass. Its planted fault,
  the count after the cycle's access, failed it.
- Sign-off's mutants (30 of 30 and 20 of 20) and coverage (415 of 415 lines,
  173 of 173 branches) ran on the 1.3 sources. None of its mutants fell in
  the new logic. A hand sweep of 34 mutants of the new logic caught 33. The
  one left, bit 0 stuck at 0 in ``queue_count != QUEUE_DEPTH``, changes the
  logic only at a count of 257, which the count never reaches.
- Four more mutant draws (seeds 1 to 4) found no survivor in the new logic.
  They left 16 survivors in release 1.0 logic, and seed 1 caught 25 of 30,
  one under sign-off's bar. Sign-off's draw runs only the top-level bench,
  whose records come about every second core cycle. Bank counts there never
  pass 127, one lane overflow fills a buffer at one random entry, the
  stopped-clock lane reset goes to one random lane, and nothing times the
  aligner's 25-cycle marker hold. Each survivor now has a unit check that
  fails on it (``make mutant-survivors``, 17 patches in
  ``tests/cases/mutants/``, in CI): a leaf bench of the synchronizers and
  memory wrappers, a lane bench with an overflow at each of the 32 entries,
  an aligner bench at the hold limit, the core bench's count-width and
  word-valid tests, a time-out on its latency probe, and the front bench's
  stopped-clock reset on every lane. Two survivors are equivalent at their
  unit's ports: the queue's write enable stuck at 1 (the extra write hits the
  entry being read, which the macro reads first and which is written again
  before its next read) and lane 0's overflow synchronizer with its first
  stage inverted (the edge detector gives the same events). Both fail at
  their own module's ports in the leaf bench. Count bits 14 and 15 of banks 2
  to 7 are still reached by no unit test.

Project checks
--------------

``make metal-checks`` passed in 12 minutes: clocks and Gray bus at both
corners, SLVT share 5.32%, scan shift with the 60 spare flops off the chains,
the four-state run and the latency check on the 1.3 RTL, the model arcs of
the five timing views, the LEF abstract equal to release 1.2's, and the spare
check with the spares in use::

    PASS spares in use: 16 spares connected as the fix plans
    PASS spare ties: 1108 spare inputs tied low by 78 tie cells of their own islands, at most 16 on one
    PASS spare outputs: 460 spare outputs left open
    PASS spare distance: every register within 51.65 um of a spare of each kind (farthest xnor2), bound 55.0 um

The spare check failed as it must on the tied 1.2 layout
(``make metal-spare-check-tied``) and on the planted case
(``make metal-spare-check-bad``).

Not checked
-----------

The paths through the new muxes end at registers whose clock gates open only
for a push, which sign-off times as ordinary paths. The planned lengths
ignore the SRAMs, which the routed lengths show. The picture of the new
wiring is ``doc/img/rha_metal.png`` with the close view
``doc/img/rha_metal_close.png``.
