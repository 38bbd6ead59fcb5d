.. ===========================================================================
.. outline_closed.rst  closure of mws_top in its 62% outline
.. ===========================================================================

=====================================
Closure in the Outline of mws_top
=====================================

1. Purpose
==========

Run 16 (commit 4cfccc3) closed and signed off mws_top in a core sized from
the synthesized cell area, so its final layout stood at 69.4% utilization
against the specification's 62%. A block is handed off in its outline, so
these runs size the core from the area that the final layout reaches, widen
the regions where run 16 was crowded, and close and sign off the layout in
that outline. The RTL is unchanged from the freeze at commit 5e3d3c6. Every
flow run below used the Makefile's thread counts, 4 up to placement and 8
from the clock trees on.

2. Outline
==========

The final layout of run 16 holds 19,430 um2 of standard cells (taps
included, fillers and decoupling cells not) and 26,039 um2 of macros, in
its own floorplan check. At 62%, these need a core of 73,337 um2. The
floorplan script now holds the final cell area as the figure that sizes the
core, and the Mesh-Warp Seam Stitcher plan, section 10, states it with its
derivation. In whole rows and sites at 5:1 the core is 606.15 x 121.23 um
(449 rows), and the die with its 1.08 um margin 608.31 x 123.39 um, or
75,059 um2, inside the locked die-area goal of 73,500 to 76,500 um2.

The floorplan check now holds the final layout to 62% within one point,
cells and macros over the core, where it allowed five. On the final layout
of run 16 it fails, as it must:

.. code-block:: text

   $ python3 scripts/check_floorplan.py <run 16>/final/mws_top.def --pending /dev/null
   FAIL  floorplan.utilization  69.4% (19430 um2 of cells and 26039 um2 of macros over a core of 65528 um2)
           69.4% is outside 62 +- 1%
   FAIL  floorplan.pins  612 signal pins against their planned edges and regions
           s_pix_b_tuser[1] at x = 421.3 um lies outside the view_b region (421.3 to 573.5 um)
   floorplan: 5 passed, 2 failed, 0 skipped

The pins item fails there only because the check already reads the new
region widths, against which one pin of run 16 lies 0.05 um out.

3. Floorplan from the Data Flow
===============================

``scripts/region_density.py`` tables the cell area in each region over the
region's free row area (core less macros and their keep-outs), and draws the
same as a map. On the final layout of run 16, with its region widths, it
read as follows.

=========  ========  =============  =============  =======
Region     Width     Free row area  Cell area      Density
=========  ========  =============  =============  =======
Control    41.1 um   4,617 um2      2,342 um2      50.7%
Solver     149.0 um  6,002 um2      4,328 um2      72.1%
View A     160.3 um  7,782 um2      4,753 um2      61.1%
Warp       61.7 um   6,889 um2      4,317 um2      62.7%
View B     160.3 um  7,830 um2      3,690 um2      47.1%
=========  ========  =============  =============  =======

.. image:: place_density_run16.png
   :width: 700
   :alt: placement density of run 16

The placement density map of run 16 (above, ``make picture`` on its placed
layout; dark blue empty, red full, macros gray, region bounds white) shows
the solver's logic filling its channels and spilling west into the control
region, the warp full, and the east end of view B and the strip's top edge
there empty. The new widths give each region free row area in proportion to
the cell area that run 16 placed in it, at one density (47%) in the taller
core, with the two views, equal in logic, given their mean: control 41,
solver 167, view A 161, warp 75.6 and view B 161 um. The solver and the
warp take 32 of the 34 um of growth. The region order, macro orientation,
halos and pin sides are unchanged, and the pins follow their regions.

The first placement in the new outline (run 17) kept the placement density
target of 0.65. The placer then packed the solver and the warp as tightly
as before and left the extra area empty: global routing had no overflow,
but found 9.9% of the die above what detailed routing can fill, and
detailed routing still had 257 violations after its seventh pass, when the
run was stopped. Run 18, side by side with it, set the target to 0.55,
about the final cells over the free area plus the margin that repair takes.
Its global route found 9.2% of the die above that level, and detailed
routing reached no violation in its own passes. The target is now 0.55 in
the Makefile.

.. image:: place_density_run18.png
   :width: 700
   :alt: placement density of run 18

On the placed layout of run 18 (above) the densities were 31% in the
control region, 46% in the solver, view A and the warp, and 34% in view B;
in its final layout 36%, 57%, 52%, 52% and 38%.

The strip's long buses were timed on each stage by ``make strip-paths``
(``scripts/strip_paths.tcl``: worst setup at SS of each bus between
regions; ideal clocks after placement, propagated after the tree, routed
parasitics on the final layout). Their worst slacks are given in the
following table.

======================================  ============  ============  ============  ============
Bus                                     Run 16 final  Run 18 place  Run 18 tree   Run 18 final
======================================  ============  ============  ============  ============
Match lists to the solver               +383.6 ps     +440.1 ps     +390.9 ps     +392.9 ps
Solution rows to the warp               +235.1 ps     +251.4 ps     +186.5 ps     +206.0 ps
Sample positions to view A              +50.8 ps      +110.4 ps     +35.4 ps      +112.6 ps
Sample positions to view B              +62.6 ps      +93.7 ps      +54.4 ps      +73.1 ps
View A pair channels to the sampler     +113.5 ps     +338.8 ps     +274.3 ps     +232.7 ps
View B pair channels to the sampler     +104.1 ps     +206.9 ps     +154.1 ps     +137.1 ps
View A samples to the blend             +15.2 ps      +64.2 ps      +31.3 ps      +40.4 ps
View B samples to the blend             +19.3 ps      +87.3 ps      +49.5 ps      +26.6 ps
======================================  ============  ============  ============  ============

The solution bus lost 29 ps to the wider solver but keeps 206 ps; every
other bus kept its margin or gained. The worst paths of the block after
placement and after the tree lie inside the solver's multipliers, not on a
bus:

.. code-block:: text

   after placement  +9.8 ps   u_solver.operand_gain_zero[5] -> u_solver.u_product_y.low_product[33]
   after the tree   +11.0 ps  u_solver.operand_gain[3][11] -> u_solver.g_slot[3].g_component[1].u_product.high_product[25]
   final (flow)     +6.4 ps   u_solver.operand_gain[3][2]  -> u_solver.g_slot[3].g_component[0].u_product.low_product[32]

The last path launches at 556 ps of clock latency and captures at 471 ps,
so 85 ps of the tree's skew stands against it; its logic (a 24-stage
product bit) is the same as in run 16.

4. Run 18 to the GDS
====================

Flow of commit 95dc97b (``make final gds``, 8.4 minutes from the floorplan,
beside run 17). Its figures were these.

==============================  ===============================================
Stage                           Result
==============================  ===============================================
Floorplan                       core 606.15 x 121.23 um, die 75,059 um2
Placement                       58.9% of the core after legalization; +9.8 ps
Clock tree                      setup +11.0 ps, hold +15.0 ps
Global route                    0 overflow; setup -66.8 ps before repair, +3.8
                                ps after, hold +12.1 ps
Detailed route                  0 violations, 0 antenna violations
ECO                             setup +5.3 to +6.4 ps, hold +10.2 to +13.2 ps,
                                43 endpoints under the margins to 0
Final, extracted                setup +6.4 ps, hold +13.1 ps, 62.2%
==============================  ===============================================

A second build of the same commit into another folder gave a final DEF and
netlist identical byte for byte.

5. Whole Sign-off of Run 18
===========================

``signoff run signoff/mws_top.toml -j 4 --record`` read the layout of run 18
on 2026-12-22 and took 85 minutes. It ended with:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mws_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its worst slack lines were these:

.. code-block:: text

   slack   setup/func/SS  0.015081 ns (at least 0), u_solver.operand_gain[3][2]$_DFF_P_/QN
                          to u_solver.g_slot[3].g_component[0].u_product.low_product[31]$_DFF_P_/D
   slack   setup/func/FF  0.18684 ns (at least 0), s_match_tvalid to u_match_intake.s_match_tready$_DFF_P_/D
   slack   hold/func/FF   0.012784 ns (at least 0), u_line_buffer_a.g_window[2].u_row_filter.tap_left[2][1][4]$_DFF_P_/QN
                          to u_line_buffer_a.g_window[2].u_row_filter.tap_left[0][1][8]$_DFF_P_/SI
   goals   die_area_um2/min  pass  75059 (at least 73500)
   goals   die_area_um2/max  pass  75059 (at most 76500)

The command's setup at SS is 8.7 ps better than the flow's final report on
the same path, where run 16's was 1.0 ps better. The cause of the
difference was not looked into.

6. Run 16 and Run 18
====================

The figures of the two final layouts are given in the following table. The
timing, wire length, cell count, IR drop and sign-off power are the sign-off
command's; overflow is the global router's, and the three loads are the own
power check's standard-cell power at TT.

===============================  =============================  =============================
Figure                           Run 16 (4cfccc3)               Run 18 (95dc97b)
===============================  =============================  =============================
Utilization, final               69.4%                          62.2%
Core                             572.40 x 114.48 um             606.15 x 121.23 um
Die area                         67,017 um2                     75,059 um2
Setup, func, SS                  +12.0 ps                       +15.1 ps
Setup, func, FF                  +197.0 ps                      +186.8 ps
Hold, func, SS                   +35.1 ps                       +38.3 ps
Hold, func, FF                   +10.1 ps                       +12.8 ps
Setup, shift, SS                 +1,825 ps                      +1,902 ps
Global-route overflow            0                              0
Router violations                0                              0
Wire length                      1,086,211 um                   1,120,237 um (+3.1%)
Vias                             1,353,855                      1,341,794
Placed cells                     135,630                        138,799
Standard-cell area               19,175 um2                     19,425 um2
Power, full load                 59.44 mW                       59.79 mW
Power, half load                 33.24 mW (55.9%)               33.58 mW (56.2%)
Power, idle                      2.37 mW (4.0%)                 2.32 mW (3.9%)
Sign-off power, TT               164.8 mW                       165.2 mW
Static IR drop                   0.76% (VSS)                    0.55% (VSS)
Port-register skew, core_clk     17.9 ps                        13.5 ps
===============================  =============================  =============================

The larger outline cost 3.1% of wire length and 3,169 placed cells. In the
flow's cell report, repair added 1,614 buffers and inverters and 2,450
multi-input cells where it rebuilt logic, against 947 fewer plain
inverters, and the taps grew by 691 with the rows. Setup at SS gained
3.1 ps and hold at FF 2.7 ps. The SRAMs have typical-only views, so the sign-off
power (106.5 mW of it the SRAMs' estimate) and the IR drop are estimates.

7. Own Checks on Run 18
=======================

``make own-checks scan-sim scan-sim-broken check-reset-x-netlist
signoff-floorplan equiv`` on the final layout of run 18 passed every check
(3.5 minutes):

============================  =========================================================
Check                         Result
============================  =========================================================
Floorplan                     7 of 7: utilization 62.2%, aspect 5.00, 19 macros, keep-outs,
                              612 pins in their regions, M1 to M7, 16 chains
Power                         idle 3.9%, half 56.2% of full load (59.79 mW)
Gated flops                   99.5% (19,110 of 19,197)
SLVT share                    0.2% (238 cells)
Four-state reset              0 unknown in 412 cycles, RTL and final netlist
Scan shift                    16 of 16 chains flushed on the final netlist after the ECO
Scan shift, broken chain      fails in chain 3 alone, as it must
Equivalence                   final netlist equal to the RTL (31 s)
============================  =========================================================

8. Open Items
=============

None of the specification's targets is missed in this layout, and
``signoff/pending`` lists no item. The weaknesses that remain are listed in
the README, section 2.
