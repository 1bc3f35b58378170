Run 009: make signoff from a clean clone, recorded
==================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
8ceb05e with an empty ``build/`` and an empty HOME, from 23:04 to 23:46 UTC
on 2026-12-25. The layout flow ran on 4 threads (``FLOW_CORES``), the
sign-off command with ``-j 4``, the project's timing checks on 2 threads and
the simulator and synthesis on 4. The make exited 0 after 2,533 s::

    make signoff exit 0 wall 2533 s start 2026-12-25T23:04:13Z end 2026-12-25T23:46:26Z
    SIGNOFF PASS rha: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

This was the first run on the locked limits with the outline goal
(``die_area_um2`` between 28,933 and 28,935 um2) and the ceiling of 76,000
cells, and with the pending list empty. ``goals`` passed with the die at
28,934.01 um2, and ``size`` with 33,677 logic cells. The record check was not
compared because ``--record`` wrote ``runs/signoff.csv``; the file came out
equal to the committed one. The lock check found no lock beside the clone, so
it did not compare; it passed in the main checkout on the same files and in
run 010.

Every figure equals run 007's: setup +117.7 ps (func SS), hold +3.3 ps (FF),
37,833 placed and 33,691 synthesized cells, 0 DRC and router violations, IR
drop 0.74%.

Project checks
--------------

All ran in the same make and passed on this layout, and each failed on its
planted input::

    clock report func slow: pass          (clk_core 65.4 ps skew, 284.5 ps insertion)
    clock report shift slow: pass         (scan_clk 65.4 ps skew, 293.8 ps insertion)
    gray skew slow: pass                  (worst 230.4 ps delay, 69.1 ps spread)
    PASS SLVT share 5.40% against at most 32%
    SCAN PASS: 12 chains shifted 256 bits each
    XCHECK PASS
    LATENCY PASS worst 11 core cycles (limit 14)
    PASS every arc of rha_func_slow is within tolerance of flat timing, or on the safe side by an allowed gap
    PASS .../build/handoff/rha.lef matches .../6_final.def
    hand-off SDC read-back: pass (func, shift at SS and FF)

The outline check, the fast-corner clock and Gray reports and the four other
timing models passed as well. The planted faults of vt_share, outline,
open_chain, stuck_enable, xcheck, latency, size_table, model_arcs, lef_check,
clock_report, gray_skew, handoff_sdc and the router's planted DRC case all
failed as they should.

Worst paths
-----------

The five worst setup paths at SS and hold paths at FF of each mode, from the
read-back of the hand-off views in plain STA (``build/checks/handoff_sdc/
worst_paths.txt``). The read-back's setup slack lies up to 9.9 ps below
sign-off's, because it uses the flow's extraction. Sign-off's worst setup
paths are the same ones. Its worst hold path at func FF (+3.3 ps) ends at the
write data of bank 5's SRAM (``wd_in[62]``), an estimate on the typical-only
view, and lies 1.7 ps below the read-back's fifth path here::

    PATH setup func SS 1 start=u_lane2.g_entry[5].value[7]$_DFF_P_/QN end=u_lane2.word[7]$_DFF_P_/D slack_ps=107.79 cell_ps=372.51 wire_ps=2.74 group=path_delay
    PATH setup func SS 2 start=u_core.u_bank6.read_word_valid$_DFF_P_/QN end=u_core.u_bank6.pending_data_high[14]$_DFF_P_/D slack_ps=111.38 cell_ps=770.88 wire_ps=14.92 group=clk_core
    PATH setup func SS 3 start=u_lane1.g_entry[2].value[20]$_DFF_P_/QN end=u_lane1.word[20]$_DFF_P_/D slack_ps=112.03 cell_ps=368.24 wire_ps=2.08 group=path_delay
    PATH setup func SS 4 start=u_core.u_bank4.stage1_arg[1]$_DFF_P_/QN end=u_core.u_bank4.read_word_valid$_DFF_P_/D slack_ps=115.03 cell_ps=755.09 wire_ps=8.33 group=clk_core
    PATH setup func SS 5 start=u_core.u_bank1.u_sram.u_ram/rd_out[2] end=u_core.u_bank1.pending_data_high[30]$_DFF_P_/D slack_ps=117.07 cell_ps=737.06 wire_ps=1.73 group=clk_core
    PATH hold func FF 1 start=u_lane2.g_entry[46].value[14]$_DFF_P_/QN end=u_lane2.g_entry[31].value[9]$_DFF_P_/SI slack_ps=5.02 cell_ps=38.82 wire_ps=0.07 group=rxclk2
    PATH hold func FF 2 start=u_lane2.g_entry[46].value[24]$_DFF_P_/QN end=u_lane2.g_entry[33].value[24]$_DFF_P_/SI slack_ps=5.06 cell_ps=40.03 wire_ps=0.13 group=rxclk2
    PATH hold func FF 3 start=u_lane2.g_entry[18].value[2]$_DFF_P_/QN end=u_lane2.g_entry[3].value[2]$_DFF_P_/SI slack_ps=5.06 cell_ps=36.08 wire_ps=0.07 group=rxclk2
    PATH hold func FF 4 start=u_lane2.g_entry[20].value[28]$_DFF_P_/QN end=u_lane2.g_entry[42].value[28]$_DFF_P_/SI slack_ps=5.06 cell_ps=38.09 wire_ps=0.09 group=rxclk2
    PATH hold func FF 5 start=u_core.u_bank6.read_forward$_DFF_P_/QN end=u_align.g_record[2].value[28]$_DFF_P_/SI slack_ps=5.06 cell_ps=42.47 wire_ps=0.58 group=clk_core
    PATH setup shift SS 1 start=core_rst_n end=u_lane2.u_rx_reset_sync.reset_stage2$_DFF_PN0_/RESETN slack_ps=244.63 cell_ps=252.34 wire_ps=18.11 group=path_delay
    PATH setup shift SS 2 start=core_rst_n end=u_lane2.u_rx_reset_sync.running_q$_DFF_PN0_/RESETN slack_ps=244.64 cell_ps=252.34 wire_ps=18.10 group=path_delay
    PATH setup shift SS 3 start=core_rst_n end=u_lane2.u_rx_reset_sync.reset_stage1$_DFF_PN0_/RESETN slack_ps=254.68 cell_ps=252.34 wire_ps=18.08 group=path_delay
    PATH setup shift SS 4 start=core_rst_n end=u_lane3.u_rx_reset_sync.reset_stage2$_DFF_PN0_/RESETN slack_ps=301.02 cell_ps=187.88 wire_ps=24.98 group=path_delay
    PATH setup shift SS 5 start=core_rst_n end=u_lane3.u_rx_reset_sync.reset_stage1$_DFF_PN0_/RESETN slack_ps=301.05 cell_ps=187.88 wire_ps=24.96 group=path_delay
    PATH hold shift FF 1 start=u_lane2.g_entry[46].value[14]$_DFF_P_/QN end=u_lane2.g_entry[31].value[9]$_DFF_P_/SI slack_ps=5.02 cell_ps=38.82 wire_ps=0.07 group=scan_clk
    PATH hold shift FF 2 start=u_lane2.g_entry[46].value[24]$_DFF_P_/QN end=u_lane2.g_entry[33].value[24]$_DFF_P_/SI slack_ps=5.06 cell_ps=40.03 wire_ps=0.13 group=scan_clk
    PATH hold shift FF 3 start=u_lane2.g_entry[18].value[2]$_DFF_P_/QN end=u_lane2.g_entry[3].value[2]$_DFF_P_/SI slack_ps=5.06 cell_ps=36.08 wire_ps=0.07 group=scan_clk
    PATH hold shift FF 4 start=u_lane2.g_entry[20].value[28]$_DFF_P_/QN end=u_lane2.g_entry[42].value[28]$_DFF_P_/SI slack_ps=5.06 cell_ps=38.09 wire_ps=0.09 group=scan_clk
    PATH hold shift FF 5 start=u_core.u_bank6.read_forward$_DFF_P_/QN end=u_align.g_record[2].value[28]$_DFF_P_/SI slack_ps=5.06 cell_ps=42.47 wire_ps=0.58 group=scan_clk

Setup at SS in func mode is limited by logic, not by wires: no path spends
more than 15 ps of its delay in wire. The lane buffer read mux (paths 1 and 3)
selects one of 48 entries in five gate levels (OA332, AND4, AND5, AND3, INV)
inside the 500 ps bound of the crossing into clk_core, about 370 ps of cell
delay. The bank's increment loop (paths 2 and 4) spends 755 to 771 ps of the
941 ps cycle on the forwarding compare against the in-flight writes and the
saturating increment. The SRAM access (path 5) comes from the macro's read
output, whose typical-only view carries a 10% derate, and makes that figure
an estimate. The long wire along the strip shows only in shift mode, where
``core_rst_n`` runs from the west end to lane 2's reset synchronizer with
18 ps of wire inside its 500 ps bound. Hold at FF is limited by adjacent scan
flops, whose ``QN`` to ``SI`` connections keep about 5 ps after repair, and by
the SRAM write data in sign-off's own timing.
