.. ===========================================================================
.. route_detailed.rst  trial detailed route below the setup bar
.. ===========================================================================

=====================================
Trial Detailed Route of mws_top
=====================================

1. Run
======

The route stage stops at the global route while setup there is worse than
-50 ps (Global Route of mws_top). To learn what the detailed route and the
extraction give on this floorplan, one run lowered the bar
(``make final ROUTE_SETUP_BAR_PS=-200``, 2026-12-22). It entered detailed
routing with setup at -155.2 ps, hold at +10.1 ps and no global overflow.

2. Failure
==========

The router gave up after six rounds and 4 minutes 12 seconds, with 1,931
violations left. It ended with the following lines.

.. code-block:: text

   Viol/Layer          M1     M2     M3     M4     M5     V5     M6     V6     M7
   Short                0      9      0     25      7      0    851      0      8
   eolKeepOut           0      6      0     36      8      0    508      0      4
   EOL                  0      2      0     17      4      0    177      0      1
   Cut Spacing          0      0      0      0      0     84      0     52      0
   [WARNING DRT-9910] 1931 violations are left after 6 rounds; this call does not close the route.
   [INFO DRT-9984] Why: the count falls too slowly to reach 0 (3542 to 3149 in 16 passes). Cure: fewer
   wires over blocks (most over u_line_buffer_a.g_pair\[2\].g_macro\[1\].u_ram.u_macro)

Of the violations, 1,618 lie on M6 and another 144 on the vias to and
from it. The SRAMs block M1 to M4 over three quarters of the strip's
height, so every signal along the strip crosses them on M6, the only
horizontal layer left there, between the M6 straps of the power grid at a
5.4 um pitch and the SRAM grid's M5 straps and their vias. The worst spot
is the east SRAM of view A, where the traffic between the west half of the
strip and the warp region passes. The estimated congestion map of the
routed layout over view A and the warp region is hottest in the lower half
of the logic channels between the line-buffer SRAMs, where the fetch
windows sit. A time limit of 25 minutes for the router
gave the same count, a second router call on the saved route left 1,184
violations, and a reserve of 30% of M6 over the SRAMs only moved the
overflow to M6 beside them (1,893 tracks over, setup -321 ps).

3. Extracted Timing
===================

The unclean route was extracted with the platform's rules (connection
faults allowed) and timed at both corners. The figures are given in the
following table against those on the global routes.

==============================  ==============  ==============
Figure                          Global routes   Extracted
==============================  ==============  ==============
Setup WNS, SS                   -155.2 ps       -156.9 ps
Setup TNS                       -23,331 ps      -22,110 ps
Setup WNS, FF                   not reported    +180.9 ps
Hold WNS, SS                    +10.1 ps        +0.4 ps
Hold WNS, FF                    not reported    +3.5 ps
Port registers off the mean     not reported    19.4 ps (SS)
Mean arrival core_clk, SS       565.3 ps        533.1 ps
Mean arrival cfg_clk, SS        564.5 ps        564.0 ps
Worst setup, cfg_clk to core    not reported    -3.7 ps
Worst hold, core_clk to cfg     not reported    +3.5 ps
Cell area                       not reported    44,598 um2
Standard cells, taps aside      not reported    133,013
Routed wire                     1,366,398 um    1,144,742 um
==============================  ==============  ==============

The global routes foretold the extracted setup within 2 ps, so the bar of
-50 ps has no pessimism of the estimate to spend. The detailed route used
less wire than the global one, but the long nets of the worst paths kept
their length. The routed tree of core_clk came out 32 ps faster than its
placement estimate while the short tree of cfg_clk did not change, so the
delay chain of cfg_clk, matched on estimates, is now too long by about that
much. It should be matched again on routed clock nets.

4. What Remains
===============

The route does not close on this floorplan and power grid, and setup is
missed by about 157 ps at SS on paths from the line-buffer windows into
the samplers and within the warp address unit, all of them wire-bound.
Both need more horizontal room along the strip, which only the floorplan
(SRAM height and placement, channels) or the grid's M6 straps over the
SRAMs can give. No final database, GDS or hand-off view of the flow exists
yet. The GDS merge and the pictures were tried on the unclean route and
ran.

5. Pictures
===========

``runs/mws_top_layout.png`` shows the whole layout of this route and
``runs/route_trial_congestion.png`` the estimated routing congestion of the
150 um of the strip from x = 230 um, over the view A SRAMs. Both were drawn
by ``flow/final_picture.tcl`` and reduced with ImageMagick. The channels
between the SRAM pairs are the hot spots. ``runs/place_layout.png`` shows
the placement of run 1, before the scan chains, drawn by ``flow/picture.tcl``.

