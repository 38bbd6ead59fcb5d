.. ===========================================================================
.. spares_eco.rst  record of the spare cells and the trial ECO
.. ===========================================================================

=================================================
Spare Cells and a Trial Metal-Only ECO in mws_top
=================================================

1. Changes
==========

Release 1.2 takes its ID revision byte from 16 tie cells of its own
(revision 0x02) and places 184 spare units in 45 groups after the first
global placement (Mesh-Warp Seam Stitcher plan, section 12). The units
hold 3,680 cells, 389.0 um2 or 2.00% of the final cell area that sizes the
core, and every placed cell lies within 48.3 um of a group centre.

2. Base Layout with Spares (run 28)
===================================

``make final`` from an empty build took 9 minutes 42 seconds at 4 and 8
threads. The layout keeps the release 1.1 outline, and the whole sign-off
run with ``--record`` gave SIGNOFF PASS with 28 checks in 48.8 minutes.
The figures of both runs are listed in the following table.

=========================  ===============  ===============
Figure                     Run 23 (1.1)     Run 28 (spares)
=========================  ===============  ===============
Synthesized cells          100,102          100,155
Cell area (sign-off)       18,930.5 um2     19,518.2 um2
Utilization                61.6%            62.4%
Setup slack, SS            +11.5 ps         +17.6 ps
Hold slack, FF             +14.4 ps         +13.8 ps
Wire length                1,103,030 um     1,111,970 um
Sign-off power             116.6 mW         117.5 mW
Router violations          0                0
=========================  ===============  ===============

The structure, equivalence and LVS checks pass with the spares in and need
no entry for them. The gated-flop check counts the 184 unclocked spare
flops as ungated, which gives 98.6% with them and 99.5% without, against
the specification's 92%. The project's own checks on this layout
gave: four-state reset 0 unknown samples, power 58.64 mW full, half 56.1%,
idle 3.9%, SRAM idle 2.449 mW and half 54.8%, gated flops 98.6%, SLVT
0.2%, leakage 0.778 mW at SS, scan shift 16 of 16 chains, equivalence of
the final netlist proved, floorplan check 7 of 7. The hand-off SDC
read-back first failed on the tied clock pins of the spare flops, which it
now explains as pins of flops with a tied clock (184 in each mode), and
then passed, with its bad case still failing.

The clock and strip path reports, the spare report and the comparison of
the views with release 1.1 ran later on the same layout. ``make
clock-report`` gave core_clk registers at SS a mean arrival of 536.7 ps
with a spread of 51.4 ps (release 1.1: 529.8 and 44.1 ps), and cfg_clk
588.8 and 12.5 ps. ``make strip-paths`` found every bus between regions
with positive setup at SS, the least 36.1 ps (view B samples to the
blend). ``make spare-cost`` gave 3,680 spare cells of 389.0 um2 (1.99% of
19,518.2 um2) and a leakage of 0.0041 mW at SS and 0.0004 mW at TT.
``make compare-views`` against run 23 found the same size, pins, pin
edges, layers and sizes and the same arcs in all three timing models, but
a new order of the pins along the north, south and west edges, with slides
of up to 61.9, 32.5 and 9.0 um. ::

   same     size: (608.31, 123.39) -> (608.31, 123.39)
   same     pins: 614 -> 614, removed 0, added 0
   same     pin edge and layer: 0 of 614 pins changed
   DIFFERS  pin order on edge N: 334 pins; 333 slid along the edge, at most 61.920 um
   DIFFERS  pin order on edge S: 133 pins; 132 slid along the edge, at most 32.544 um
   DIFFERS  pin order on edge W: 145 pins; 109 slid along the edge, at most 9.024 um
   same     arcs: 1130 -> 1130, removed 0, added 0   (each of SS, TT, FF)
   compare_views: FAIL, 3 differences

The floorplan places the pins by region with ``place_pins`` and keeps no
pin positions from an earlier release, so the spares' new placement moved
them.

3. Trial ECO (runs 29 and 30)
=============================

The trial moves the revision to 0x03 and adds STATUS bit 11 ERROR_SEEN.
The derivation compared 324 points, found one changed register
(``s_axil_rdata[11]``) and one new one (``error_seen``), moved one load of
revision bit 0 and used 29 spares of group g02. The patched netlist copy
was proved equivalent to the resynthesized trial. The layout stage routed
the 59 changed nets with every other net held, and took 2 minutes.

The flow's timing of the trial layout (run 29) missed hold on one endpoint.

::

   Startpoint: u_event_stretch.events_held[3]$_SDFF_PP0_ (core_clk)
   Endpoint: u_regs.error_seen$_SDFF_PP0_ (cfg_clk)
     spare_g02_aoi21_0/Y ... u_regs.error_seen$_SDFF_PP0_/D
     -7.5 slack (VIOLATED), slow corner; -5.6 at the fast corner

The event register is clocked early in the core_clk tree and the spare flop
sits on a late cfg_clk leaf, while a single spare gate stands between them.
A copy of the connections with two spare BUFx2 in series on that input
(run 30) gave a worst hold slack of +13.8 ps, the base's own. The
derivation does not insert such delay yet, so the miss stands in the
pending list, and no whole sign-off of the trial layout has run.

4. Hold Chains and the Trial's Sign-off (runs 31 and 32)
========================================================

The ECO stage now lays the trial out twice. A timing pass in
``build/eco/timing`` takes the derived connections, and ``eco/eco_hold.tcl``
lists, one corner a session, each hold path under 10 ps that passes a cell
of the ECO. On the trial it listed one path at each corner.

::

   corner  slack  endpoint                         instance           pin  net
   slow    -7.5   u_regs.error_seen$_SDFF_PP0_/D   spare_g02_aoi21_0  A1   _000387_
   fast    -5.6   u_regs.error_seen$_SDFF_PP0_/D   spare_g02_aoi21_0  A1   _000387_

``eco/hold_fix.py`` put two spare BUFx2 of group g02 (``spare_g02_buf_1``
and ``spare_g02_buf_0``, 1.9 um apart) in front of that pin, which is the
count that the margin of 10 ps and 10 ps a buffer give for -7.5 ps, and
wrote ``connections_hold.tsv`` with 131 rows: 31 new nets, 99
connections and one rename. The final layout of the ECO uses 31 spare
cells of group g02 and changes 61 nets, one of them the clock leaf
``clknet_leaf_6_cfg_clk``, which gains the clock pin of the spare flop.
``make eco-final`` took 3 minutes 46 seconds for both passes, and the
patched netlist copy was proved equivalent to the trial netlist in 36
seconds. The flow's timing of the final ECO layout read setup +18.3 ps and
hold +13.8 ps, the base's own worst hold path. ``make eco-hold-bad`` fails
as required on a list with a path through no ECO cell and too few buffers.

Run 31 is the whole sign-off run of that layout, ``make eco-views`` and
``make eco-signoff-run SIGNOFF_JOBS=8`` (63.9 minutes, of it half a minute
for the views). Every check passed but two. Slack failed
only because the pending row of the hold miss was still listed (nothing
failed under it), and record failed because ``runs/signoff.csv`` held no
row for mws_top_eco yet. Its figures are given in the following table
beside the base's (run 28).

=========================  ===============  ===============
Figure                     Run 28 (base)    Run 31 (ECO)
=========================  ===============  ===============
cells_added                                 1
cells_removed                               1
cells_moved                                 0
cells_resized                               0
nets_rerouted                               61
Setup slack, SS            +17.6 ps         +18.2 ps
Hold slack, FF             +13.8 ps         +13.8 ps
Hold slack, TT and SS      +22.1, +38.8 ps  +22.1, +38.8 ps
Synthesized cells          100,155          99,341
Wire length                1,111,967 um     1,112,833 um
Sign-off power             117.52 mW        117.53 mW
Router violations          0                0
=========================  ===============  ===============

The added and removed cell are the one spare flop under its two names,
``spare_g02_dff_1`` and ``u_regs.error_seen$_SDFF_PP0_``, which the
frozen table's except list names. The frozen check passed every item with
0 changes: base layers, placement, pins, pin order, outline and clock
tree. The synthesized cell count is that of the trial's own netlist,
which sign-off's equivalence check compares with the ECO layout. The
picture below shows the changed area (34.5 x 31.6 um at the west edge,
around group g02) of the final ECO layout, with only the changed nets
drawn and the cells that the connections name highlighted, drawn by
``eco/eco_picture.tcl``.

.. image:: eco_trial_area.png
   :width: 600
   :alt: changed nets and used spare cells of the trial ECO

``make eco-frozen-bad`` shifted one filler and one inverter of the ECO
layout's DEF by a site, and the frozen check failed on them, as required::

   FAIL  frozen       5 of 7 items passed, 236 s
   failed base_layers: 4 changes: FILLER_0_10 (FILLER_ASAP7_75t_R gone from 1.62 1.08 R0), _112403_ (...)
   failed placement: 1 changes: _112403_ (was 388.368 100.98 R0, is 388.422 100.98 R0)

Run 32 repeated the whole sign-off run with the pending row removed and
``--record``, ``make eco-signoff-run SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``
on the same layout (54.8 minutes), and wrote the trial's rows of
``runs/signoff.csv``. It ended in SIGNOFF PASS with 29 checks, and every
figure equals run 31's. ::

   PASS  equiv        6 of 6 items passed, 421 s
   PASS  frozen       7 of 7 items passed, 464 s
   PASS  slack        36 of 36 items passed, 1552 s
   PASS  routing      6 of 6 items passed, 3188 s
   SIGNOFF PASS mws_top_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO's own stages were also built once more in a fresh checkout from
the base's final layout alone: the hold connections and the final ECO DEF
came out byte for byte equal to run 31's, in 5 minutes 29 seconds with the
views and the two bad cases.

