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
then passed, with its bad case still failing. The clock and strip path
reports did not run.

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
