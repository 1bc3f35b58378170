Run 020: the 1.25 GHz grade judged at placement
================================================

The grade's sources (release 1.3's RTL with the grade's patches, commit
8b718af) were synthesized with ``make g1250-synth`` against
``constraints/rha_1250_func.sdc`` and placed with ``make g1250-placed`` on
2026-12-26, ending at 15:01 UTC, in the grade's own build folder
(``build/g1250/``), with the flow scripts that commit 0f71103 holds. Nothing
of releases 1.0 to 1.3 was rebuilt: with the changed ``flow/flow.mk``,
``make flow-final`` on the base grade reported no stage whose inputs had
changed. A second synthesis at 15:33 wrote a netlist that the flow's content
stamp found equal to this one.

Synthesis
---------

=============================  ====================  ====================
Figure                         Release 1.3 (941 ps)  Grade (800 ps)
=============================  ====================  ====================
cells                          34,005                34,681
flops                          14,242                14,242
cell area                      6,248.9 um2           6,333.8 um2
SLVT cells                     13 (0.0%)             81 (0.2%)
synthesis estimate of layout   met                   met with 1 ps to spare
=============================  ====================  ====================

The grade's cells are 1.4% larger than release 1.3's. On the fixed core of
24,573.5 um2 the netlist starts at 54.35% with the macros, inside 54% within
one point (``flow/outline_1250.tcl`` and ``make check-outline``). The latest
path in synthesis's own estimate runs from bank 5's ``stage1_arg`` to its
``read_word_valid``, the counter loop.

Floorplan and spares
--------------------

The outline and macro scripts of the grade put the die, the core box and the
nine macros at release 1.0's figures, and ``make g1250-floorplan`` found the
die, the 1,112 rows and every macro origin and orientation equal to release
1.0's placed layout. The 13 spare islands (476 spares and 78 ties) were
legalized with the design and ended 1.39 to 2.65 um from their centers, within
the plan's 6 um. The placed checks passed (unconstrained endpoints, SDC
lines, macro orientation, supply pins).

Timing at placement
-------------------

With ideal clocks, the SDC's uncertainty and 5% derates, scan flops and clock
gates in, and placement parasitics (``build/g1250/flow/placed_timing.rpt``)::

    setup at slow corner: worst slack 11.7 ps, 0 failing endpoints among the worst 10214, total 0.0 ps
    cells 37142, 7610.8 um2, SLVT 2.3%

That is 1.5% of the period on the right side, against the judgement's bar of
about 5% (40 ps) on either side. The worst paths by class
(``make g1250-paths``, ``flow/path_classes.tcl``), hold still with ideal
clocks and before any hold repair:

==============  ========  =======  =================================================
Class           Setup SS  Hold FF  Worst setup path
==============  ========  =======  =================================================
bank loop       +36.4     +9.7     bank 4 ``stage2_arg[1]`` to ``read_word_valid``
SRAM read       +74.1     +201.0   bank 2 ``rd_out[26]`` to ``pending_data_low[10]``
SRAM inputs     +135.4    -6.5     bank 4 ``stage2_arg[2]`` to ``addr_in[2]``
lane read mux   +11.7     +12.0    lane 1 ``rd_index[3]`` to ``word[32]``
res_ready in    +166.0    +28.6    ``res_ready`` to ``out_valid``
res_* out       +115.5    +41.3    skid slice 1 to ``res_data[52]``
Gray buses      +292.8    +16.4    lane 3 ``wr_gray[0]`` to its first stage (500 ps bound)
lane inputs     +670.3    +89.6    ``lane3_data[3]`` to ``capture[3]``
==============  ========  =======  =================================================

The 30 worst endpoints are all lane 1's read mux (``rd_index`` to ``word``,
10 to 12 stages, 592 to 644 ps of cells and 13 to 29 ps of wire over 4 to
17 um) and the bank loops of banks 4, 6 and 7. Both are logic, not wire, and
repair at placement had already taken them to positive slack with 2.3% SLVT.
The counter loop, which the specification could not show to hold at
0.800 ns, has +36.4 ps.

Global route at placement, 15.8% of the resources used::

    Total          3332097        527004           15.82%             2 /  1 /  8

Decision
--------

No RTL change was asked for by any class, so the grade keeps release 1.3's
RTL as it is. The layout went on to the clock tree and routing (run 021).
